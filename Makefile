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

# The frozen RTL, bench and cases with the change requests' patches, in the
# order in which they were made
CHANGES := irq_enable start_clear cfg_ack
PATCHES := $(foreach change,$(CHANGES),$(sort $(wildcard eco/$(change)/*.patch)))
SOURCES := $(RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv tests/cases/*))
SRC_DIR := $(FLOW_DIR)/src
SRC_RTL := $(RTL:%=$(SRC_DIR)/%)
FLOORPLAN_DEF := flow/floorplan.def

space := $(subst ,, )
comma := ,

# Inputs of the own checks: the final layout, with its spares, and the placed
# design for the floorplan and scan targets
CHECK_LAYOUT = $(FLOW_DIR)
CHECK_SPEF ?= $(FLOW_DIR)/$(FINAL_STAGE).spef
CHECK_PLACED_DB ?= $(FLOW_DIR)/$(FINAL_STAGE).odb
CHECK_FLOORPLAN_DB ?= $(FLOW_DIR)/3_pins.odb
CHECK_SDC ?= $(SDC_FUNC)
XCHECK_RTL ?= $(SRC_DIR)/rtl
CHECKS_DIR ?= build/checks
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains_final.txt
SCAN_NETLIST ?= $(CHECK_LAYOUT)/final.v
CHECK_DB ?= $(CHECK_LAYOUT)/final.def
OWN_CHECKS += spares-check

include tools/tools.mk
include tools/checks.mk
include flow/spares/check.mk

export FLOW_HOME FLOW_DIR SDC_FUNC SDC_SHIFT LANES THREADS

.PHONY: signoff bench all src synth floorplan place cts route spares gds ci-flow check equiv early picture clean FORCE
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

# Patched copy of the sources, and the design description that names it
# Stated here, since a stamp reached through the synthesis would take its
# values and make the copy again under a run that reads it
$(FLOW_DIR)/stamps/src.hash: HASH_INPUTS = $(SOURCES) $(PATCHES) design.json flow/eco_design.py
$(FLOW_DIR)/stamps/src.hash: HASH_VALUES = sources
$(SRC_DIR)/.applied: $(FLOW_DIR)/stamps/src.hash
	rm -rf $(SRC_DIR) && mkdir -p $(SRC_DIR)
	cp -r rtl tb tests $(SRC_DIR)/
	chmod -R u+w $(SRC_DIR)
	for patch in $(PATCHES); do patch -d $(SRC_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/eco_design.py design.json $(SRC_DIR) > $(FLOW_DIR)/design.json
	touch $@

$(SRC_RTL) $(FLOW_DIR)/design.json: $(SRC_DIR)/.applied
src: $(SRC_DIR)/.applied

# Synthesis
$(FLOW_DIR)/stamps/synth.hash: $(SRC_DIR)/.applied
$(FLOW_DIR)/stamps/synth.hash: HASH_INPUTS = $(SRC_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC)
$(FLOW_DIR)/stamps/synth.hash: HASH_VALUES = LANES=$(LANES) $(SYNTH_EFFORT) $(SLVT_PRICE) $(TOOL_VERSIONS)
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth.hash
	rm -rf $(FLOW_DIR)/synth_stages
	$(call logged,synth,env SYNTH_NETLIST=$@ SYNTH_STAGES=$(FLOW_DIR)/synth_stages \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) RTL_FILES="$(SRC_RTL)" $(SYNTH_RUN))
	@grep "FLOW-040" $(FLOW_DIR)/logs/synth.log

synth: $(FLOW_DIR)/synth.v

# Layout stages, each from the database of the one before
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/report.tcl flow/recovery/settings.tcl $(SDC_FUNC) $(SDC_SHIFT) \
  $(LAYOUT_HOOKS)

# $(1) database made, $(2) stage script, $(3) input files
define stage
$(FLOW_DIR)/stamps/$(1).hash: $(3)
$(FLOW_DIR)/stamps/$(1).hash: HASH_INPUTS = $(2) $(FLOW_COMMON) $(3)
$(FLOW_DIR)/stamps/$(1).hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(FLOW_DIR)/$(1).odb: $(3) $(FLOW_DIR)/stamps/$(1).hash
	$$(call logged,$(1),env NETLIST=$(FLOW_DIR)/synth.v FLOORPLAN_DEF=$(FLOORPLAN_DEF) $$(PNR_RUN) $(2))
endef

# The floorplan is the released one: die, rows, tracks, pins, macro places
# and the feature-bus fence are read from flow/floorplan.def.
$(eval $(call stage,3_pins,flow/recovery/floorplan.tcl,$(FLOW_DIR)/synth.v $(FLOORPLAN_DEF)))
$(eval $(call stage,4_power,flow/power.tcl,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/4_power.odb))
$(eval $(call stage,6_place_global,flow/place_global.tcl,$(FLOW_DIR)/5_scan_swap.odb))
$(eval $(call stage,7_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/6_place_global.odb))
$(eval $(call stage,8_place_detail,flow/place_detail.tcl,$(FLOW_DIR)/7_scan_stitch.odb))
$(eval $(call stage,9_tree,flow/recovery/tree_builder.tcl,$(FLOW_DIR)/8_place_detail.odb))

# Chains reordered by clock leaf, the chain table with them
$(FLOW_DIR)/stamps/9_scan_order.hash: $(FLOW_DIR)/9_tree.odb
$(FLOW_DIR)/stamps/9_scan_order.hash: HASH_INPUTS = flow/recovery/scan_order.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_tree.odb
$(FLOW_DIR)/stamps/9_scan_order.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(FLOW_DIR)/9_scan_order.odb: $(FLOW_DIR)/stamps/9_scan_order.hash
	$(call logged,9_scan_order,env SCAN_ORDER_IN=$(FLOW_DIR)/9_tree.odb SCAN_ORDER_OUT=$@ \
	  SCAN_CHAINS_IN=$(FLOW_DIR)/scan_chains.txt SCAN_CHAINS_OUT=$(FLOW_DIR)/scan_chains_ordered.txt \
	  $(PNR_RUN) flow/recovery/scan_order.tcl)

$(eval $(call stage,9_cts,flow/recovery/cts_repair.tcl,$(FLOW_DIR)/9_scan_order.odb))
$(eval $(call stage,10_route_global,flow/route_global.tcl,$(FLOW_DIR)/9_cts.odb))
$(eval $(call stage,11_route_detail,flow/route_detail.tcl,$(FLOW_DIR)/10_route_global.odb))
$(eval $(call stage,12_route_repair,flow/recovery/route_repair.tcl,$(FLOW_DIR)/11_route_detail.odb))
$(eval $(call stage,13_fill,flow/fill.tcl,$(FLOW_DIR)/12_route_repair.odb))

# The floorplan file, written again from release 1.4's final DEF, which is
# made at commit 5094ac3 (build/spares/final.def there)
.PHONY: floorplan-def
floorplan-def:
	@test -n "$(FLOORPLAN_FROM)" || { echo "floorplan-def: name release 1.4's final DEF in FLOORPLAN_FROM"; exit 1; }
	@mkdir -p $(FLOW_DIR)
	printf "%s\n" fakeram7_256x32 fakeram_256x64 fakeram7_64x256 > $(FLOW_DIR)/floorplan_macros.txt
	python3 flow/recovery/floorplan_def.py --def $(FLOORPLAN_FROM) --macros $(FLOW_DIR)/floorplan_macros.txt \
	  --out $(FLOW_DIR)/floorplan_body.def
	{ echo "# Floorplan of release 1.4: die, rows, tracks, pins, macro places and the"; \
	  echo "# feature-bus fence. Generated by flow/recovery/floorplan_def.py (make"; \
	  echo "# floorplan-def) from release 1.4's final DEF at commit 5094ac3; not edited."; \
	  cat $(FLOW_DIR)/floorplan_body.def; } > $(FLOORPLAN_DEF)

$(FLOW_DIR)/12_route_repair.spef: $(FLOW_DIR)/12_route_repair.odb
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/7_scan_stitch.odb
$(FLOW_DIR)/scan_chains_ordered.txt: $(FLOW_DIR)/9_scan_order.odb

# Spare clusters on the filled design: clusters, ties, leaves and chain hops,
# then the new nets and branches routed with every other wire held. Where the
# router leaves violations at spares, the placement is made again with those
# places free, up to three more times.
SPARES_DIR := $(FLOW_DIR)
SPARES_COMMON = $(FLOW_COMMON) flow/spares/settings.tcl flow/spares/common.tcl
SPARES_INSERT = env SPARES_DIR=$(SPARES_DIR) SPARES_AVOID=$(SPARES_DIR)/route_avoid.txt $(PNR_RUN) flow/spares/insert.tcl
SPARES_ROUTE = env SPARES_DIR=$(SPARES_DIR) ROUTE_DEF=$(SPARES_DIR)/14_insert.def \
  ROUTE_NETS=$(SPARES_DIR)/route_nets.txt ROUTE_BRANCHES=$(SPARES_DIR)/branch_nets.txt \
  ROUTE_OUT=$(SPARES_DIR)/15_route.def ROUTE_DRC=$(SPARES_DIR)/reports/15_route.drc.rpt \
  ROUTE_AVOID=$(SPARES_DIR)/route_avoid_new.txt ROUTE_WHOLE=$(SPARES_DIR)/route_whole.txt \
  $(PNR_RUN) flow/spares/route.tcl
SPARES_SPLICE = python3 flow/spares/splice.py --patched $(SPARES_DIR)/14_insert.def --routed $(SPARES_DIR)/15_route.def \
  --nets $(SPARES_DIR)/route_nets.txt --branches $(SPARES_DIR)/branch_nets.txt --whole $(SPARES_DIR)/route_whole.txt \
  --crowded $(SPARES_DIR)/route_crowded.txt --out $(SPARES_DIR)/15_spliced.def

$(SPARES_DIR)/stamps/15_route.hash: $(FLOW_DIR)/13_fill.odb $(FLOW_DIR)/12_route_repair.spef $(FLOW_DIR)/scan_chains_ordered.txt
$(SPARES_DIR)/stamps/15_route.hash: HASH_INPUTS = flow/spares/insert.tcl flow/spares/route.tcl flow/spares/splice.py \
  $(SPARES_COMMON) $(FLOW_DIR)/13_fill.odb $(FLOW_DIR)/12_route_repair.spef $(FLOW_DIR)/scan_chains_ordered.txt
$(SPARES_DIR)/stamps/15_route.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(SPARES_DIR)/15_route.def: $(SPARES_DIR)/stamps/15_route.hash
	@mkdir -p $(SPARES_DIR)/logs $(SPARES_DIR)/reports
	rm -f $(SPARES_DIR)/route_avoid.txt $(SPARES_DIR)/route_avoid_new.txt $(SPARES_DIR)/route_whole.txt
	@for attempt in 1 2 3 4; do \
	  echo "spares: placement and routing, try $$attempt"; \
	  rm -f $(SPARES_DIR)/route_whole.txt; touch $(SPARES_DIR)/route_whole.txt; \
	  $(SPARES_INSERT) > $(SPARES_DIR)/logs/14_insert.log 2>&1 || { tail -20 $(SPARES_DIR)/logs/14_insert.log; exit 1; }; \
	  for pass in 1 2 3; do \
	    if ! $(SPARES_ROUTE) > $(SPARES_DIR)/logs/15_route.log 2>&1; then \
	      if [ ! -s $(SPARES_DIR)/route_avoid_new.txt ]; then tail -20 $(SPARES_DIR)/logs/15_route.log; exit 1; fi; \
	      cat $(SPARES_DIR)/route_avoid_new.txt >> $(SPARES_DIR)/route_avoid.txt; rm $(SPARES_DIR)/route_avoid_new.txt; \
	      continue 2; \
	    fi; \
	    rm -f $(SPARES_DIR)/route_crowded.txt; \
	    if $(SPARES_SPLICE) > $(SPARES_DIR)/logs/15_splice.log 2>&1; then \
	      cat $(SPARES_DIR)/logs/15_splice.log; \
	      grep "^spares:" $(SPARES_DIR)/logs/14_insert.log $(SPARES_DIR)/logs/15_route.log | grep -v " leaf clknet" | tail -8; \
	      exit 0; \
	    fi; \
	    cat $(SPARES_DIR)/logs/15_splice.log; \
	    if [ ! -s $(SPARES_DIR)/route_crowded.txt ]; then exit 1; fi; \
	    cat $(SPARES_DIR)/route_crowded.txt >> $(SPARES_DIR)/route_whole.txt; \
	  done; \
	  echo "spares: branch vias still crowd held ones after three passes"; exit 1; \
	done; \
	echo "spares: routing violations at spares after four tries, see $(SPARES_DIR)/reports/15_route.drc.rpt"; exit 1

$(SPARES_DIR)/14_insert.def $(SPARES_DIR)/route_nets.txt $(SPARES_DIR)/branch_nets.txt $(SPARES_DIR)/scan_chains_final.txt \
  $(SPARES_DIR)/release_slacks.txt $(SPARES_DIR)/15_spliced.def: $(SPARES_DIR)/15_route.def

# Database, extraction and the losses against the filled design
$(SPARES_DIR)/stamps/14_spares.hash: $(SPARES_DIR)/15_spliced.def
$(SPARES_DIR)/stamps/14_spares.hash: HASH_INPUTS = flow/spares/finish.tcl $(SPARES_COMMON) $(SPARES_DIR)/15_spliced.def \
  $(SPARES_DIR)/release_slacks.txt
$(SPARES_DIR)/stamps/14_spares.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(SPARES_DIR)/14_spares.odb: $(SPARES_DIR)/stamps/14_spares.hash
	$(call logged,14_spares,env SPARES_DIR=$(SPARES_DIR) SPLICED_DEF=$(SPARES_DIR)/15_spliced.def \
	  $(PNR_RUN) flow/spares/finish.tcl)

$(SPARES_DIR)/14_spares.spef: $(SPARES_DIR)/14_spares.odb

# Clock leaves: free-running leaf buffers that the tree builder sized
# BUFx12f go to BUFx6f where their input wire lands on the new pin, and
# their output nets are routed again with every other wire held
# (flow/clock_leaves.tcl)
LEAVES_ROUTE = env SPARES_DIR=$(FLOW_DIR) ROUTE_DEF=$(FLOW_DIR)/16_leaves.def ROUTE_NETS=$(FLOW_DIR)/16_leaves_nets.txt \
  ROUTE_BRANCHES=$(FLOW_DIR)/16_no_branches.txt ROUTE_OUT=$(FLOW_DIR)/16_route.def \
  ROUTE_DRC=$(FLOW_DIR)/reports/16_route.drc.rpt ROUTE_AVOID=$(FLOW_DIR)/16_route_avoid.txt \
  $(PNR_RUN) flow/spares/route.tcl
LEAVES_SPLICE = python3 flow/spares/splice.py --patched $(FLOW_DIR)/16_leaves.def --routed $(FLOW_DIR)/16_route.def \
  --nets $(FLOW_DIR)/16_leaves_nets.txt --branches $(FLOW_DIR)/16_no_branches.txt --out $(FLOW_DIR)/16_spliced.def

$(FLOW_DIR)/stamps/16_clock_leaves.hash: $(FLOW_DIR)/14_spares.odb $(FLOW_DIR)/14_spares.spef
$(FLOW_DIR)/stamps/16_clock_leaves.hash: HASH_INPUTS = flow/clock_leaves.tcl flow/clock_leaves_finish.tcl \
  flow/spares/route.tcl flow/spares/splice.py $(SPARES_COMMON) $(FLOW_DIR)/14_spares.odb $(FLOW_DIR)/14_spares.spef
$(FLOW_DIR)/stamps/16_clock_leaves.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(FLOW_DIR)/16_clock_leaves.odb: $(FLOW_DIR)/stamps/16_clock_leaves.hash
	@mkdir -p $(FLOW_DIR)/reports
	: > $(FLOW_DIR)/16_no_branches.txt
	$(call logged,16_leaves,$(PNR_RUN) flow/clock_leaves.tcl)
	$(call logged,16_route,$(LEAVES_ROUTE))
	$(call logged,16_splice,$(LEAVES_SPLICE))
	$(call logged,16_clock_leaves,env SPLICED_DEF=$(FLOW_DIR)/16_spliced.def $(PNR_RUN) flow/clock_leaves_finish.tcl)

$(FLOW_DIR)/16_clock_leaves.spef: $(FLOW_DIR)/16_clock_leaves.odb

FINAL_STAGE := 16_clock_leaves
$(FLOW_DIR)/final.def: $(FLOW_DIR)/$(FINAL_STAGE).odb
	cp $(FLOW_DIR)/$(FINAL_STAGE).def $@
	cp $(FLOW_DIR)/$(FINAL_STAGE).v $(FLOW_DIR)/final.v

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def

floorplan: $(FLOW_DIR)/4_power.odb
place: $(FLOW_DIR)/8_place_detail.odb
cts: $(FLOW_DIR)/9_cts.odb
route: $(FLOW_DIR)/12_route_repair.odb
spares: $(FLOW_DIR)/final.def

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

# Floorplan and scan targets, on the floorplan and the final design, which
# holds the spare flops in its chains
check: $(CHECK_PLACED_DB) $(CHECK_FLOORPLAN_DB)
	env CHECK_MODE=floorplan CHECK_DB=$(CHECK_FLOORPLAN_DB) $(PNR_RUN) scripts/check_floorplan.tcl | grep "^check:"
	env CHECK_MODE=placed CHECK_DB=$(CHECK_PLACED_DB) $(PNR_RUN) scripts/check_floorplan.tcl | grep "^check:"

# Placed netlist for equivalence, without the scan outputs
$(FLOW_DIR)/8_place_detail.equiv.v: $(FLOW_DIR)/8_place_detail.odb flow/equiv_netlist.tcl
	$(call logged,equiv_netlist,env EQUIV_DB=$(FLOW_DIR)/8_place_detail.odb EQUIV_OUT=$@ $(PNR_RUN) flow/equiv_netlist.tcl)

equiv: EQUIV_NETLIST = $(FLOW_DIR)/8_place_detail.equiv.v
equiv: EQUIV_RTL = $(SRC_RTL)
equiv: $(FLOW_DIR)/8_place_detail.equiv.v
	$(equiv_run)

# Constraints and taps of the placed design
SIGNOFF_CONFIG := signoff/grus_swa_cfg_ack.toml
early: $(FLOW_DIR)/8_place_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_place_detail.def

# CI: sources to placement, the placed design's checks in both modes,
# floorplan and scan targets on the placed design, equivalence
ci-flow: $(FLOW_DIR)/8_place_detail.odb
	$(call logged,ci_func,env CI_DB=$(FLOW_DIR)/8_place_detail.odb CI_SDC=$(SDC_FUNC) $(PNR_RUN) flow/ci_checks.tcl)
	@grep "^ci:" $(FLOW_DIR)/logs/ci_func.log
	$(call logged,ci_shift,env CI_DB=$(FLOW_DIR)/8_place_detail.odb CI_SDC=$(SDC_SHIFT) $(PNR_RUN) flow/ci_checks.tcl)
	@grep "^ci:" $(FLOW_DIR)/logs/ci_shift.log
	$(MAKE) check equiv CHECK_PLACED_DB=$(FLOW_DIR)/8_place_detail.odb

clean:
	rm -rf $(FLOW_DIR)

# Sign-off: sources to GDS, then the sign-off command in every group and the
# own checks. SIGNOFF_FLAGS adds the release bars (--release) or writes the
# run's figures (--record).
SIGNOFF_FLAGS ?=
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Function alone: lock, design, bench and mutants on the patched RTL
bench: src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

include flow/handoff.mk
