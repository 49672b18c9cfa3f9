# Hand-off views for chip integration, from the flow's results. Every layout
# session of these rules loads one corner only, on HANDOFF_THREADS threads.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss ff
HANDOFF_DB = $(FLOW_DIR)/$(FINAL_STAGE).odb
HANDOFF_SPEF = $(FLOW_DIR)/$(if $(filter 14_eco,$(FINAL_STAGE)),14_eco,12_route_repair).spef
HANDOFF_SDC := $(HANDOFF_WORK)/grus_swa_func.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/grus_swa,.gds .lef .v .spef _func.sdc _shift.sdc $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_FLAT := $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_%.txt)
HANDOFF_CHECKS := $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/check_%.txt)
HANDOFF_FLOW_FILES = $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def $(HANDOFF_DB) $(HANDOFF_SPEF)
HANDOFF_SCRIPTS := flow/load.tcl flow/settings.tcl

.PHONY: handoff handoff-only

# $(1) step, then the command, logged in the work folder
define handoff_step
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_DIR)
	@echo "handoff $(1): started"
	@start=$$SECONDS; \
	if $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; then \
	  echo "handoff $(1): $$((SECONDS - start)) s"; \
	else \
	  tail -20 $(HANDOFF_WORK)/logs/$(1).log; echo "handoff $(1): failed, see $(HANDOFF_WORK)/logs/$(1).log"; exit 1; \
	fi
endef

# The route repair and ECO stages write their SPEF beside the database.
$(FLOW_DIR)/12_route_repair.spef: $(FLOW_DIR)/12_route_repair.odb
$(FLOW_DIR)/14_eco.spef: $(FLOW_DIR)/14_eco.odb

# Copies
$(HANDOFF_DIR)/grus_swa.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grus_swa.v: $(FLOW_DIR)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

$(HANDOFF_DIR)/grus_swa.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grus_swa_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grus_swa_shift.sdc: $(SDC_SHIFT)
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract
$(HANDOFF_DIR)/grus_swa.lef: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/grus_swa.lef: $(HANDOFF_DB) flow/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_step,lef,env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LEF=$@ \
	  $(PNR_RUN) flow/handoff_lef.tcl)

# Timing models, one corner a session. The functional constraints are taken
# without set_driving_cell, which the model would count into every arc,
# the clock's included.
$(HANDOFF_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_DIR)/grus_swa_%.lib $(HANDOFF_WORK)/flat_%.txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/grus_swa_%.lib $(HANDOFF_WORK)/flat_%.txt: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
    flow/handoff_timing.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_step,timing_$*,env HANDOFF_CORNER=$* HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_LIB=$(HANDOFF_DIR)/grus_swa_$*.lib HANDOFF_FLAT=$(HANDOFF_WORK)/flat_$*.txt \
	  $(PNR_RUN) flow/handoff_timing.tcl)

# LEF and Liberty read back, with figures against the flat design
$(HANDOFF_WORK)/check_%.txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/check_%.txt: $(HANDOFF_DIR)/grus_swa.lef $(HANDOFF_DIR)/grus_swa_%.lib $(HANDOFF_WORK)/flat_%.txt \
    rtl/grus_swa.sv flow/handoff_check.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_step,check_$*,env HANDOFF_CORNER=$* HANDOFF_LEF=$(HANDOFF_DIR)/grus_swa.lef \
	  HANDOFF_LIB=$(HANDOFF_DIR)/grus_swa_$*.lib HANDOFF_FLAT=$(HANDOFF_WORK)/flat_$*.txt HANDOFF_RTL=rtl/grus_swa.sv \
	  HANDOFF_REPORT=$@ $(PNR_RUN) flow/handoff_check.tcl)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_FLAT) $(HANDOFF_CHECKS)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@grep -q '^module grus_swa ' $(HANDOFF_DIR)/grus_swa.v || { echo "handoff: no module grus_swa in the netlist"; exit 1; }
	@grep -q '^\*DESIGN "grus_swa"' $(HANDOFF_DIR)/grus_swa.spef || { echo "handoff: the SPEF is not of grus_swa"; exit 1; }
	@grep -h '^handoff-check:' $(HANDOFF_CHECKS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# The views from the flow's results as they stand, without looking at the
# stages behind them, for use while another run reads those results
handoff-only:
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_FLOW_FILES)) handoff
