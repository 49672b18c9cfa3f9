# Hand-off views for chip integration, from the flow's results. Every layout
# session of these rules loads one corner only, on HANDOFF_THREADS threads.
# The figures, with the comparison against release 1.4, go beside the
# integration notes.
HANDOFF_RELEASE ?= 1.6
ifneq ($(HANDOFF_RELEASE),1.6)
$(error HANDOFF_RELEASE is 1.6, the release that this tree builds; earlier releases are built at commit 5094ac3)
endif

# Final results. The chains are reordered after the clock tree and the spare
# flops join them in the spare stage, so the table written at stitching no
# longer holds.
HANDOFF_LAYOUT_1.6 = $(FLOW_DIR)
HANDOFF_DB_1.6 = $(FLOW_DIR)/$(FINAL_STAGE).odb
HANDOFF_SPEF_1.6 = $(FLOW_DIR)/$(FINAL_STAGE).spef
HANDOFF_CHAINS_1.6 = $(FLOW_DIR)/scan_chains_final.txt
HANDOFF_SIGNOFF_1.6 = build/signoff/grus_swa_cfg_ack/report.json
HANDOFF_SDC_FUNC_1.6 = $(SDC_FUNC)
HANDOFF_SDC_SHIFT_1.6 = $(SDC_SHIFT)
HANDOFF_PREVIOUS_1.6 = 1.4
HANDOFF_SPARE_TABLE_1.6 = yes
# Flops of the change requests and spare flops of the new spare placement,
# which the chain comparison with release 1.4 lists instead of failing on
HANDOFF_CHANGED_FLOPS_1.6 = flow/handoff_changed_1.6.txt
HANDOFF_FIGURES_1.6 = doc/integration_figures_1.6.rst

# $(1) release
handoff_flow_files = $(HANDOFF_LAYOUT_$(1))/final.gds $(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_DB_$(1)) \
  $(HANDOFF_SPEF_$(1)) $(HANDOFF_CHAINS_$(1))

HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_$(HANDOFF_RELEASE))
HANDOFF_DB = $(HANDOFF_DB_$(HANDOFF_RELEASE))
HANDOFF_SPEF = $(HANDOFF_SPEF_$(HANDOFF_RELEASE))
HANDOFF_CHAINS = $(HANDOFF_CHAINS_$(HANDOFF_RELEASE))
HANDOFF_SIGNOFF_REPORTS ?= $(HANDOFF_SIGNOFF_$(HANDOFF_RELEASE))
HANDOFF_PREVIOUS := $(HANDOFF_PREVIOUS_$(HANDOFF_RELEASE))
HANDOFF_ADDED_FLOPS = $(HANDOFF_ADDED_FLOPS_$(HANDOFF_RELEASE))
HANDOFF_CHANGED_FLOPS = $(HANDOFF_CHANGED_FLOPS_$(HANDOFF_RELEASE))
HANDOFF_DIR := build/handoff/$(HANDOFF_RELEASE)
HANDOFF_WORK := build/handoff_work/$(HANDOFF_RELEASE)
HANDOFF_FIGURES ?= $(or $(HANDOFF_FIGURES_$(HANDOFF_RELEASE)),$(HANDOFF_WORK)/integration_figures.rst)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_RTL := rtl/grus_swa.sv
HANDOFF_TECH_LEF ?=

HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/grus_swa,.gds .lef .v _pg.v .spef _chains.txt \
  $(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_CASES:%=_%.lib))
HANDOFF_CHECKS := $(addprefix $(HANDOFF_WORK)/,check_lef.txt check_netlist.txt \
  $(HANDOFF_CASES:%=check_%.txt) $(HANDOFF_CASES:%=compare_%.txt))
HANDOFF_FLOW_FILES = $(call handoff_flow_files,$(HANDOFF_RELEASE))
HANDOFF_SCRIPTS := flow/load.tcl flow/settings.tcl flow/handoff_ports.tcl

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

# Copies
$(HANDOFF_DIR)/grus_swa.gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grus_swa.v: $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.v $@

$(HANDOFF_DIR)/grus_swa.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grus_swa_chains.txt: $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# Constraints that stand alone: the sign-off SDC with the project's own
# mean-arrival procedure in place of the line that sources the sign-off
# installation's, and every other file it sources written in. The models are
# written without set_driving_cell, which the model would count into every
# arc, the clock's included.
HANDOFF_SDC_func = $(HANDOFF_SDC_FUNC_$(HANDOFF_RELEASE))
HANDOFF_SDC_shift = $(HANDOFF_SDC_SHIFT_$(HANDOFF_RELEASE))
HANDOFF_SDC_INLINE = $(HANDOFF_SDC_INLINE_$(HANDOFF_RELEASE))

define handoff_constraints
$(HANDOFF_DIR)/grus_swa_$(1).sdc: $(HANDOFF_SDC_$(1)) flow/handoff_arrival.tcl $(HANDOFF_SDC_INLINE) flow/handoff_sdc.py
	@mkdir -p $$(@D)
	python3 flow/handoff_sdc.py --sdc $$< --replace /opt/signoff/sdc.tcl flow/handoff_arrival.tcl \
	  $(addprefix --inline ,$(HANDOFF_SDC_INLINE)) --out $$@

$(HANDOFF_WORK)/view_$(1).sdc: $(HANDOFF_DIR)/grus_swa_$(1).sdc
	@mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(mode))))

# LEF abstract
$(HANDOFF_DIR)/grus_swa.lef: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/grus_swa.lef: $(HANDOFF_DB) flow/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_step,lef,env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LEF=$@ \
	  $(PNR_RUN) flow/handoff_lef.tcl)

# Netlist with supply connections
$(HANDOFF_DIR)/grus_swa_pg.v: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/grus_swa_pg.v: $(HANDOFF_DB) flow/handoff_netlist.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_step,netlist,env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$@ $(PNR_RUN) flow/handoff_netlist.tcl)

# Timing models and their flat figures, one mode and corner a session.
# $(1) mode, $(2) corner
define handoff_timing
$(HANDOFF_DIR)/grus_swa_$(1)_$(2).lib $(HANDOFF_WORK)/flat_$(1)_$(2).txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/grus_swa_$(1)_$(2).lib $(HANDOFF_WORK)/flat_$(1)_$(2).txt &: $(HANDOFF_DB) $(HANDOFF_SPEF) \
    $(HANDOFF_WORK)/view_$(1).sdc flow/handoff_timing.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_step,timing_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_WORK)/view_$(1).sdc \
	  HANDOFF_LIB=$(HANDOFF_DIR)/grus_swa_$(1)_$(2).lib HANDOFF_FLAT=$(HANDOFF_WORK)/flat_$(1)_$(2).txt \
	  $$(PNR_RUN) flow/handoff_timing.tcl)

# Model read back, with figures against the flat design
$(HANDOFF_WORK)/check_$(1)_$(2).txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/check_$(1)_$(2).txt: $(HANDOFF_DIR)/grus_swa_$(1)_$(2).lib $(HANDOFF_WORK)/flat_$(1)_$(2).txt \
    $(HANDOFF_RTL) flow/handoff_check.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_step,check_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIB=$(HANDOFF_DIR)/grus_swa_$(1)_$(2).lib HANDOFF_FLAT=$(HANDOFF_WORK)/flat_$(1)_$(2).txt \
	  HANDOFF_RTL=$(HANDOFF_RTL) HANDOFF_REPORT=$$@ $$(PNR_RUN) flow/handoff_check.tcl)

# Worst slack under the sign-off SDC, and the same under the handed-off one,
# which must agree within 0.5 ps
$(HANDOFF_WORK)/slack_signoff_$(1)_$(2).txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/slack_signoff_$(1)_$(2).txt: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC_$(1)) \
    flow/handoff_compare.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_step,slack_signoff_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_TABLE=$$@ \
	  $$(PNR_RUN) flow/handoff_compare.tcl)

$(HANDOFF_WORK)/compare_$(1)_$(2).txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/compare_$(1)_$(2).txt: $(HANDOFF_WORK)/slack_signoff_$(1)_$(2).txt $(HANDOFF_DIR)/grus_swa_$(1).sdc \
    $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff_compare.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_step,compare_$(1)_$(2),env HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_DIR)/grus_swa_$(1).sdc \
	  HANDOFF_TABLE=$(HANDOFF_WORK)/slack_handoff_$(1)_$(2).txt HANDOFF_REFERENCE=$$< HANDOFF_REPORT=$$@ \
	  $$(PNR_RUN) flow/handoff_compare.tcl)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# LEF read back
$(HANDOFF_WORK)/check_lef.txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/check_lef.txt: $(HANDOFF_DIR)/grus_swa.lef $(HANDOFF_RTL) flow/handoff_check_lef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_step,check_lef,env HANDOFF_LEF=$(HANDOFF_DIR)/grus_swa.lef HANDOFF_RTL=$(HANDOFF_RTL) \
	  $(if $(HANDOFF_TECH_LEF),HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF)) HANDOFF_REPORT=$@ \
	  $(PNR_RUN) flow/handoff_check_lef.tcl)

# Supplied netlist read back against the plain one
$(HANDOFF_WORK)/check_netlist.txt: $(HANDOFF_DIR)/grus_swa_pg.v $(HANDOFF_DIR)/grus_swa.v flow/handoff_netlist.py
	$(call handoff_step,check_netlist,python3 flow/handoff_netlist.py --supplied $(HANDOFF_DIR)/grus_swa_pg.v \
	  --plain $(HANDOFF_DIR)/grus_swa.v --report $@)

# Comparison with the previous release
# Release 1.4's views are made at commit 5094ac3 with make handoff
# HANDOFF_RELEASE=1.4, and their folders named here. The LEF pins must match
# exactly, and every pin, arc and chain must exist in both releases. Moves of
# the arcs, changes of chain length and the clock arrival are reported for
# the integration notes.
ifneq ($(HANDOFF_PREVIOUS),)
HANDOFF_PREVIOUS_DIR ?= build/handoff/$(HANDOFF_PREVIOUS)
HANDOFF_PREVIOUS_WORK ?= build/handoff_work/$(HANDOFF_PREVIOUS)
HANDOFF_PREVIOUS_VIEWS := $(addprefix $(HANDOFF_PREVIOUS_DIR)/grus_swa,.lef _chains.txt $(HANDOFF_CASES:%=_%.lib)) \
  $(HANDOFF_CORNERS:%=$(HANDOFF_PREVIOUS_WORK)/flat_func_%.txt)
HANDOFF_RELEASE_STEPS := lef chains arrival $(HANDOFF_CASES:%=arcs_%)
HANDOFF_RELEASE_CHECKS := $(HANDOFF_RELEASE_STEPS:%=$(HANDOFF_WORK)/release_%.txt)
HANDOFF_CHECKS += $(HANDOFF_RELEASE_CHECKS)

$(HANDOFF_PREVIOUS_VIEWS):
	@echo "handoff: $@ is missing; make release $(HANDOFF_PREVIOUS)'s views at commit 5094ac3 and name their folders in HANDOFF_PREVIOUS_DIR and HANDOFF_PREVIOUS_WORK"
	@exit 1

# $(1) report, $(2) check, $(3) earlier and $(4) later view, $(5) files read if not these
define handoff_release
$(HANDOFF_WORK)/release_$(1).txt $(HANDOFF_WORK)/release_$(1).json &: $(or $(5),$(3) $(4)) flow/handoff_release_compare.py
	$$(call handoff_step,release_$(1),python3 flow/handoff_release_compare.py \
	  --releases $(HANDOFF_PREVIOUS) $(HANDOFF_RELEASE) $(2) $(3) $(4) \
	  --report $(HANDOFF_WORK)/release_$(1).txt --json $(HANDOFF_WORK)/release_$(1).json)
endef

$(eval $(call handoff_release,lef,lef,$(HANDOFF_PREVIOUS_DIR)/grus_swa.lef,$(HANDOFF_DIR)/grus_swa.lef))
$(eval $(call handoff_release,chains,$(if $(HANDOFF_ADDED_FLOPS),--added '$(HANDOFF_ADDED_FLOPS)' )$(if \
  $(HANDOFF_CHANGED_FLOPS),--changed $(HANDOFF_CHANGED_FLOPS) )chains, \
  $(HANDOFF_PREVIOUS_DIR)/grus_swa_chains.txt,$(HANDOFF_DIR)/grus_swa_chains.txt, \
  $(HANDOFF_PREVIOUS_DIR)/grus_swa_chains.txt $(HANDOFF_DIR)/grus_swa_chains.txt $(HANDOFF_CHANGED_FLOPS)))
$(eval $(call handoff_release,arrival,arrival,$(HANDOFF_PREVIOUS_WORK),$(HANDOFF_WORK), \
  $(HANDOFF_CORNERS:%=$(HANDOFF_PREVIOUS_WORK)/flat_func_%.txt) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_func_%.txt)))
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_release,arcs_$(case),arcs, \
  $(HANDOFF_PREVIOUS_DIR)/grus_swa_$(case).lib,$(HANDOFF_DIR)/grus_swa_$(case).lib)))
endif

# Spare table, from the spare check's targets with their inputs and folder
# set to the hand-off's. The check runs first and stops the table on a
# failure.
HANDOFF_SPARES := $(if $(HANDOFF_SPARE_TABLE_$(HANDOFF_RELEASE)),$(HANDOFF_WORK)/spares.tsv $(HANDOFF_WORK)/spares.rst)
ifneq ($(HANDOFF_SPARES),)
$(HANDOFF_SPARES) &: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_CHAINS) $(HANDOFF_SDC_func) \
    scripts/spares.py scripts/spare_clocks.tcl flow/spares/check.mk $(HANDOFF_SPARE_CLAIMED_$(HANDOFF_RELEASE))
	$(call handoff_step,spares,$(MAKE) --no-print-directory spares-table CHECKS_DIR=$(HANDOFF_WORK)/checks \
	  SPARE_DEF=$(HANDOFF_LAYOUT)/final.def CHECK_DB=$(HANDOFF_DB) CHECK_SPEF=$(HANDOFF_SPEF) \
	  CHECK_SDC=$(HANDOFF_SDC_func) SCAN_CHAINS=$(HANDOFF_CHAINS) CHECK_THREADS=$(HANDOFF_THREADS) \
	  SPARE_TABLE_TSV=$(HANDOFF_WORK)/spares.tsv SPARE_TABLE_RST=$(HANDOFF_WORK)/spares.rst \
	  SPARE_CLAIMED=$(HANDOFF_SPARE_CLAIMED_$(HANDOFF_RELEASE)))
endif

# Figures of the integration notes
$(HANDOFF_FIGURES): $(HANDOFF_CASES:%=$(HANDOFF_WORK)/flat_%.txt) \
    $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/slack_signoff_func_%.txt) $(HANDOFF_CHAINS) $(HANDOFF_LAYOUT)/final.def \
    $(HANDOFF_RELEASE_CHECKS:.txt=.json) $(HANDOFF_SPARES) $(wildcard $(HANDOFF_SIGNOFF_REPORTS)) \
    flow/handoff_figures.py
	$(call handoff_step,figures,python3 flow/handoff_figures.py --work $(HANDOFF_WORK) --chains $(HANDOFF_CHAINS) \
	  --layout $(HANDOFF_LAYOUT)/final.def --database $(HANDOFF_DB) --spef $(HANDOFF_SPEF) \
	  --reports $(HANDOFF_SIGNOFF_REPORTS) \
	  $(if $(HANDOFF_RELEASE_CHECKS),--comparison $(HANDOFF_RELEASE_CHECKS:.txt=.json)) \
	  $(if $(HANDOFF_SPARES),--spares $(HANDOFF_SPARES)) --out $@)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_FIGURES)
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	@grep -q '^module grus_swa ' $(HANDOFF_DIR)/grus_swa.v || { echo "handoff: no module grus_swa in the netlist"; exit 1; }
	@grep -q '^\*DESIGN "grus_swa"' $(HANDOFF_DIR)/grus_swa.spef || { echo "handoff: the SPEF is not of grus_swa"; exit 1; }
	@! grep -l '/opt/signoff' $(HANDOFF_MODES:%=$(HANDOFF_DIR)/grus_swa_%.sdc) || \
	  { echo "handoff: the constraints above still name the sign-off installation"; exit 1; }
	@! grep -H '^[[:space:]]*source[[:space:]]' $(HANDOFF_MODES:%=$(HANDOFF_DIR)/grus_swa_%.sdc) || \
	  { echo "handoff: the constraints above still source another file"; exit 1; }
	@grep -h -e '^handoff-check:' -e '^handoff-compare:' -e '^handoff-netlist:' -e '^handoff-release:' $(HANDOFF_CHECKS)
	$(if $(HANDOFF_SPARES),@grep -h '^spares: PASS' $(HANDOFF_WORK)/logs/spares.log)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), figures in $(HANDOFF_FIGURES)"

# The views from the flow's results as they stand, without looking at the
# stages behind them, for use while another run reads those results
handoff-only:
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_FLOW_FILES)) HANDOFF_AS_IS=1 handoff
