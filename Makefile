# grus_swa: synthesis, layout and checks. The tools of each step are named in tools/tools.mk.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LANES ?= 16
THREADS ?= 8
SYNTH_EFFORT ?= medium
SLVT_PRICE ?= 0.04
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := build/flow
SDC_FUNC ?= constraints/grus_swa_func.sdc
SDC_SHIFT ?= constraints/grus_swa_shift.sdc
RTL := $(sort $(wildcard rtl/*.sv))

space := $(subst ,, )
comma := ,

# Layout that the own checks read, by release: 1.0, the change request's 1.1,
# 1.2 in its new layout, 1.3, the 1.2 GHz grade in 1.2's outline, 1.4,
# release 1.2 with spare cells, which adds the spare check, and 1.5, the
# change start_clear on release 1.4's spares, whose check reads its claim. Releases
# 1.2 and 1.3 reorder their chains after the clock tree, and their floorplan
# is read from the layout before them into 3_pins.odb. The grade's directory
# and constraints come from flow/grade/grade.mk, included below, so these
# assignments must stay recursive.
CHECK_RELEASE ?= 1.0
ifeq ($(CHECK_RELEASE),1.0)
CHECK_LAYOUT = $(FLOW_DIR)
CHECK_SPEF ?= $(FLOW_DIR)/12_route_repair.spef
CHECK_PLACED_DB ?= $(FLOW_DIR)/8_place_detail.odb
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/1_floorplan.odb
CHECK_SDC ?= $(SDC_FUNC)
XCHECK_RTL ?= rtl
CHECKS_DIR ?= build/checks
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
else ifeq ($(CHECK_RELEASE),1.1)
CHECK_LAYOUT = $(ECO_DIR)
CHECK_SPEF ?= $(ECO_DIR)/14_eco.spef
CHECK_PLACED_DB ?= $(ECO_DIR)/14_eco.odb
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/1_floorplan.odb
CHECK_SDC ?= $(SDC_FUNC)
XCHECK_RTL ?= $(ECO_SRC)/rtl
CHECKS_DIR ?= build/checks_$(CHECK_RELEASE)
SCAN_CHAINS ?= $(CHECK_LAYOUT)/scan_chains.txt
else ifeq ($(CHECK_RELEASE),1.2)
CHECK_LAYOUT = $(RECOVERY_DIR)
CHECK_SPEF ?= $(RECOVERY_DIR)/12_route_repair.spef
CHECK_PLACED_DB ?= $(RECOVERY_DIR)/13_fill.odb
CHECK_FLOORPLAN_DB ?= $(RECOVERY_DIR)/3_pins.odb
CHECK_SDC ?= $(SDC_FUNC)
XCHECK_RTL ?= $(ECO_SRC)/rtl
CHECKS_DIR ?= build/checks_$(CHECK_RELEASE)
SCAN_CHAINS ?= $(RECOVERY_DIR)/scan_chains_ordered.txt
else ifeq ($(CHECK_RELEASE),1.3)
CHECK_LAYOUT = $(GRADE_DIR)
CHECK_SPEF ?= $(GRADE_DIR)/12_route_repair.spef
CHECK_PLACED_DB ?= $(GRADE_DIR)/13_fill.odb
CHECK_FLOORPLAN_DB ?= $(GRADE_DIR)/3_pins.odb
CHECK_SDC ?= $(GRADE_SDC_FUNC)
XCHECK_RTL ?= $(ECO_SRC)/rtl
CHECKS_DIR ?= build/checks_$(CHECK_RELEASE)
SCAN_CHAINS ?= $(GRADE_DIR)/scan_chains_ordered.txt
else ifeq ($(CHECK_RELEASE),1.4)
CHECK_LAYOUT = $(SPARES_DIR)
CHECK_SPEF ?= $(SPARES_DIR)/14_spares.spef
CHECK_PLACED_DB ?= $(SPARES_DIR)/14_spares.odb
CHECK_FLOORPLAN_DB ?= $(RECOVERY_DIR)/3_pins.odb
CHECK_SDC ?= $(SDC_FUNC)
XCHECK_RTL ?= $(ECO_SRC)/rtl
CHECKS_DIR ?= build/checks_$(CHECK_RELEASE)
SCAN_CHAINS ?= $(SPARES_DIR)/scan_chains_final.txt
OWN_CHECKS += spares-check
else ifeq ($(CHECK_RELEASE),1.5)
CHECK_LAYOUT = $(START_CLEAR_DIR)
CHECK_SPEF ?= $(START_CLEAR_DIR)/16_start_clear.spef
CHECK_PLACED_DB ?= $(START_CLEAR_DIR)/16_start_clear.odb
CHECK_FLOORPLAN_DB ?= $(RECOVERY_DIR)/3_pins.odb
CHECK_SDC ?= $(SDC_FUNC)
XCHECK_RTL ?= $(START_CLEAR_SRC)/rtl
CHECKS_DIR ?= build/checks_$(CHECK_RELEASE)
SCAN_CHAINS ?= $(SPARES_DIR)/scan_chains_final.txt
SPARE_CLAIMED ?= flow/start_clear/claimed.txt
OWN_CHECKS += spares-check
else
$(error CHECK_RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5, not '$(CHECK_RELEASE)')
endif
SCAN_NETLIST ?= $(CHECK_LAYOUT)/final.v
CHECK_DB ?= $(CHECK_LAYOUT)/final.def

include tools/tools.mk
include tools/checks.mk
include flow/spares/check.mk
include flow/eco.mk
include flow/recovery/recovery.mk
include flow/spares/spares.mk
include flow/start_clear/start_clear.mk
include flow/grade/grade.mk
include flow/grade/classes.mk
include flow/grade/ci.mk

export FLOW_HOME FLOW_DIR SDC_FUNC SDC_SHIFT LANES THREADS

.PHONY: signoff bench all synth floorplan place cts route gds ci-flow check equiv early picture clean FORCE
all: gds

# Content stamps
# A stage is redone when the hash of its inputs changes. The stamp is
# rewritten only then, so make's dates follow the content. Each stamp also
# depends on the file made before it, so that this is up to date when hashed.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(HASH_VALUES)"; sha256sum $(HASH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one step with its log and time. $(1) name, then the command.
LOG_DIR = $(FLOW_DIR)/logs
define logged
	@mkdir -p $(LOG_DIR)
	@echo "$(1): started"
	@start=$$SECONDS; \
	if $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  echo "$(1): $$((SECONDS - start)) s" | tee -a $(LOG_DIR)/times.txt; \
	else \
	  tail -40 $(LOG_DIR)/$(1).log; echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; \
	fi
endef

# Synthesis
$(FLOW_DIR)/stamps/synth.hash: HASH_INPUTS = $(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC)
$(FLOW_DIR)/stamps/synth.hash: HASH_VALUES = LANES=$(LANES) $(SYNTH_EFFORT) $(SLVT_PRICE) $(TOOL_VERSIONS)
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth.hash
	rm -rf $(FLOW_DIR)/synth_stages
	$(call logged,synth,env SYNTH_NETLIST=$@ SYNTH_STAGES=$(FLOW_DIR)/synth_stages \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) RTL_FILES="$(RTL)" $(SYNTH_RUN))
	@grep "FLOW-040" $(FLOW_DIR)/logs/synth.log

synth: $(FLOW_DIR)/synth.v

# Layout stages, each from the database of the one before
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_HOOKS)

# $(1) database made, $(2) stage script, $(3) input file
define stage
$(FLOW_DIR)/stamps/$(1).hash: $(3)
$(FLOW_DIR)/stamps/$(1).hash: HASH_INPUTS = flow/$(2).tcl $(FLOW_COMMON) $(3)
$(FLOW_DIR)/stamps/$(1).hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(FLOW_DIR)/$(1).odb: $(3) $(FLOW_DIR)/stamps/$(1).hash
	$$(call logged,$(1),env NETLIST=$(FLOW_DIR)/synth.v $$(PNR_RUN) flow/$(2).tcl)
endef

$(eval $(call stage,1_floorplan,floorplan,$(FLOW_DIR)/synth.v))
$(eval $(call stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_macros.odb))
$(eval $(call stage,4_power,power,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_scan_swap,scan_swap,$(FLOW_DIR)/4_power.odb))
$(eval $(call stage,6_place_global,place_global,$(FLOW_DIR)/5_scan_swap.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_place_global.odb))
$(eval $(call stage,8_place_detail,place_detail,$(FLOW_DIR)/7_scan_stitch.odb))

$(eval $(call stage,9_cts,cts,$(FLOW_DIR)/8_place_detail.odb))
$(eval $(call stage,10_route_global,route_global,$(FLOW_DIR)/9_cts.odb))
$(eval $(call stage,11_route_detail,route_detail,$(FLOW_DIR)/10_route_global.odb))
$(eval $(call stage,12_route_repair,route_repair,$(FLOW_DIR)/11_route_detail.odb))
$(eval $(call stage,13_fill,fill,$(FLOW_DIR)/12_route_repair.odb))

FINAL_STAGE := 13_fill
$(FLOW_DIR)/final.def: $(FLOW_DIR)/$(FINAL_STAGE).odb
	cp $(FLOW_DIR)/$(FINAL_STAGE).def $@
	cp $(FLOW_DIR)/$(FINAL_STAGE).v $(FLOW_DIR)/final.v

floorplan: $(FLOW_DIR)/4_power.odb
place: $(FLOW_DIR)/8_place_detail.odb
cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/12_route_repair.odb

# GDS merge by KLayout, with the platform's layer map
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram7_64x256,$(PLATFORM)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/%/final.gds: build/%/final.def flow/gds.py
	$(call logged,gds,klayout -zz -r flow/gds.py -rd layout_def=$< -rd out=$@ \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" -rd top=grus_swa)

gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

# Pictures of the placed and the routed design, by OpenROAD from DEF
build/%.png: build/%.def flow/picture.tcl
	$(call logged,picture_$(subst /,_,$*),env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< \
	  PICTURE_PNG=$@ PICTURE_SCALE=0.1 openroad -no_init -exit flow/picture.tcl)

$(FLOW_DIR)/8_place_detail.def: $(FLOW_DIR)/8_place_detail.odb

picture: $(FLOW_DIR)/8_place_detail.png

# Floorplan and scan targets, on the floorplan and the placed design (the
# change request's final database, which holds its new scan flops)
check: $(CHECK_PLACED_DB) $(CHECK_FLOORPLAN_DB)
	env CHECK_MODE=floorplan CHECK_DB=$(CHECK_FLOORPLAN_DB) $(PNR_RUN) scripts/check_floorplan.tcl | grep "^check:"
	env CHECK_MODE=placed CHECK_DB=$(CHECK_PLACED_DB) $(PNR_RUN) scripts/check_floorplan.tcl | grep "^check:"

# Placed netlist for equivalence, without the scan outputs
$(FLOW_DIR)/8_place_detail.equiv.v: $(FLOW_DIR)/8_place_detail.odb flow/equiv_netlist.tcl
	$(call logged,equiv_netlist,env EQUIV_DB=$(FLOW_DIR)/8_place_detail.odb EQUIV_OUT=$@ $(PNR_RUN) flow/equiv_netlist.tcl)

equiv: EQUIV_NETLIST = $(FLOW_DIR)/8_place_detail.equiv.v
equiv: $(FLOW_DIR)/8_place_detail.equiv.v
	$(equiv_run)

# Constraints and taps of the placed design
early: $(FLOW_DIR)/8_place_detail.odb
	signoff run signoff/grus_swa.toml --early $(FLOW_DIR)/8_place_detail.def

# CI: synthesis to placement, the placed design's checks in both modes,
# floorplan and scan targets, equivalence
ci-flow: $(FLOW_DIR)/8_place_detail.odb
	$(call logged,ci_func,env CI_DB=$(FLOW_DIR)/8_place_detail.odb CI_SDC=$(SDC_FUNC) $(PNR_RUN) flow/ci_checks.tcl)
	@grep "^ci:" $(FLOW_DIR)/logs/ci_func.log
	$(call logged,ci_shift,env CI_DB=$(FLOW_DIR)/8_place_detail.odb CI_SDC=$(SDC_SHIFT) $(PNR_RUN) flow/ci_checks.tcl)
	@grep "^ci:" $(FLOW_DIR)/logs/ci_shift.log
	$(MAKE) check equiv

clean:
	rm -rf $(FLOW_DIR)

# Sign-off: release 1.0 from synthesis to GDS, the change request on it,
# release 1.2 in its floorplan, the 1.2 GHz grade in release 1.2's, release
# 1.2 with spare cells and the metal-only change on those spares, then
# for each the sign-off command in every group and the own checks. One
# sign-off runs at a time: two side by side ran out of memory.
signoff: gds eco-gds recovery-gds grade-gds spares-gds start-clear-gds
	status=0; \
	signoff run signoff/grus_swa.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/grus_swa_irq_enable.toml || status=1; \
	$(MAKE) own-checks CHECK_RELEASE=1.1 || status=1; \
	signoff run signoff/grus_swa_recovery.toml || status=1; \
	$(MAKE) own-checks CHECK_RELEASE=1.2 || status=1; \
	signoff run signoff/grus_swa_1200.toml || status=1; \
	$(MAKE) own-checks CHECK_RELEASE=1.3 || status=1; \
	signoff run signoff/grus_swa_spares.toml || status=1; \
	$(MAKE) own-checks CHECK_RELEASE=1.4 || status=1; \
	signoff run signoff/grus_swa_start_clear.toml || status=1; \
	$(MAKE) own-checks CHECK_RELEASE=1.5 || status=1; \
	exit $$status

# Function alone: lock, design, bench and mutants on the RTL
bench:
	signoff run signoff/grus_swa.toml --only lock,design,bench --out build/signoff/bench

include flow/handoff.mk
