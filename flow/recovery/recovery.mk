# Release 1.2: a new layout of release 1.1's function, in the floorplan read
# from release 1.1's final layout, with its own clock tree. Release 1.0's and
# 1.1's builds are read, never written.

RECOVERY_DIR := build/recovery
RECOVERY_NETLIST := $(ECO_DIR)/synth.v
# The tree builder's tree with early memory taps, or with RECOVERY_TREE=tree
# the placed-trunk tree of the run record, which missed the released latency
RECOVERY_TREE ?= tree_builder
RECOVERY_COMMON = $(FLOW_COMMON) flow/recovery/settings.tcl

.PHONY: recovery recovery-place recovery-tree recovery-cts recovery-route-global recovery-gds causes

$(RECOVERY_DIR)/macros.txt:
	@mkdir -p $(@D)
	printf "%s\n" fakeram7_256x32 fakeram_256x64 fakeram7_64x256 > $@

$(RECOVERY_DIR)/stamps/floorplan_def.hash: $(ECO_DIR)/final.def
$(RECOVERY_DIR)/stamps/floorplan_def.hash: HASH_INPUTS = $(ECO_DIR)/final.def flow/recovery/floorplan_def.py
# Stated here, since a stamp reached through another target would take that
# target's values and redo the layout
$(RECOVERY_DIR)/stamps/floorplan_def.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(RECOVERY_DIR)/floorplan.def: $(RECOVERY_DIR)/stamps/floorplan_def.hash $(RECOVERY_DIR)/macros.txt
	python3 flow/recovery/floorplan_def.py --def $(ECO_DIR)/final.def --macros $(RECOVERY_DIR)/macros.txt --out $@

# $(1) database made, $(2) stage script, $(3) input file
define recovery_stage
$(RECOVERY_DIR)/stamps/$(1).hash: $(3)
$(RECOVERY_DIR)/stamps/$(1).hash: HASH_INPUTS = $(2) $$(RECOVERY_COMMON) $(3)
$(RECOVERY_DIR)/stamps/$(1).hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(RECOVERY_DIR)/$(1).odb: private LOG_DIR = $(RECOVERY_DIR)/logs
$(RECOVERY_DIR)/$(1).odb: $(3) $(RECOVERY_DIR)/stamps/$(1).hash
	$$(call logged,$(1),env FLOW_DIR=$(RECOVERY_DIR) NETLIST=$(RECOVERY_NETLIST) FLOORPLAN_DEF=$(RECOVERY_DIR)/floorplan.def \
	  $$(PNR_RUN) $(2))
endef

$(eval $(call recovery_stage,3_pins,flow/recovery/floorplan.tcl,$(RECOVERY_NETLIST) $(RECOVERY_DIR)/floorplan.def))
$(eval $(call recovery_stage,4_power,flow/power.tcl,$(RECOVERY_DIR)/3_pins.odb))
$(eval $(call recovery_stage,5_scan_swap,flow/scan_swap.tcl,$(RECOVERY_DIR)/4_power.odb))
$(eval $(call recovery_stage,6_place_global,flow/place_global.tcl,$(RECOVERY_DIR)/5_scan_swap.odb))
$(eval $(call recovery_stage,7_scan_stitch,flow/scan_stitch.tcl,$(RECOVERY_DIR)/6_place_global.odb))
$(eval $(call recovery_stage,8_place_detail,flow/place_detail.tcl,$(RECOVERY_DIR)/7_scan_stitch.odb))
$(eval $(call recovery_stage,9_tree,flow/recovery/$(RECOVERY_TREE).tcl,$(RECOVERY_DIR)/8_place_detail.odb))

# Chains reordered by clock leaf, the chain table with them
$(RECOVERY_DIR)/9_scan_order.odb: private SCAN_ORDER_ENV = SCAN_ORDER_IN=$(RECOVERY_DIR)/9_tree.odb \
  SCAN_ORDER_OUT=$(RECOVERY_DIR)/9_scan_order.odb SCAN_CHAINS_IN=$(RECOVERY_DIR)/scan_chains.txt \
  SCAN_CHAINS_OUT=$(RECOVERY_DIR)/scan_chains_ordered.txt
$(RECOVERY_DIR)/stamps/9_scan_order.hash: $(RECOVERY_DIR)/9_tree.odb
$(RECOVERY_DIR)/stamps/9_scan_order.hash: HASH_INPUTS = flow/recovery/scan_order.tcl $(RECOVERY_COMMON) $(RECOVERY_DIR)/9_tree.odb
$(RECOVERY_DIR)/stamps/9_scan_order.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(RECOVERY_DIR)/9_scan_order.odb: private LOG_DIR = $(RECOVERY_DIR)/logs
$(RECOVERY_DIR)/9_scan_order.odb: $(RECOVERY_DIR)/stamps/9_scan_order.hash
	$(call logged,9_scan_order,env FLOW_DIR=$(RECOVERY_DIR) $(SCAN_ORDER_ENV) $(PNR_RUN) flow/recovery/scan_order.tcl)

$(eval $(call recovery_stage,9_cts,flow/recovery/cts_repair.tcl,$(RECOVERY_DIR)/9_scan_order.odb))

$(eval $(call recovery_stage,10_route_global,flow/route_global.tcl,$(RECOVERY_DIR)/9_cts.odb))
$(eval $(call recovery_stage,11_route_detail,flow/route_detail.tcl,$(RECOVERY_DIR)/10_route_global.odb))
$(eval $(call recovery_stage,12_route_repair,flow/recovery/route_repair.tcl,$(RECOVERY_DIR)/11_route_detail.odb))
$(eval $(call recovery_stage,13_fill,flow/fill.tcl,$(RECOVERY_DIR)/12_route_repair.odb))

$(RECOVERY_DIR)/12_route_repair.spef: $(RECOVERY_DIR)/12_route_repair.odb
$(RECOVERY_DIR)/final.def: $(RECOVERY_DIR)/13_fill.odb
	cp $(RECOVERY_DIR)/13_fill.def $@
	cp $(RECOVERY_DIR)/13_fill.v $(RECOVERY_DIR)/final.v
	cp $(RECOVERY_DIR)/scan_chains_ordered.txt $(RECOVERY_DIR)/scan_chains_final.txt

$(RECOVERY_DIR)/final.gds $(RECOVERY_DIR)/final.png: private LOG_DIR = $(RECOVERY_DIR)/logs

recovery: $(RECOVERY_DIR)/final.def
recovery-gds: $(RECOVERY_DIR)/final.gds $(RECOVERY_DIR)/final.png
recovery-route-global: $(RECOVERY_DIR)/10_route_global.odb
recovery-place: $(RECOVERY_DIR)/8_place_detail.odb
recovery-tree: $(RECOVERY_DIR)/9_tree.odb
recovery-cts: $(RECOVERY_DIR)/9_cts.odb

# Hold cells and repair buffers by cause, on release 1.1's routed database
# and on release 1.2's
# The thread count is its own, since THREADS is hashed into every stage.
CAUSES_THREADS ?= 4
CAUSES_RUN = $(PNR) -exit -no_splash -threads $(CAUSES_THREADS)
CAUSES_SCRIPTS := flow/recovery/causes.tcl flow/recovery/causes.py flow/load.tcl flow/report.tcl flow/settings.tcl

build/causes/1.1/causes.txt: $(ECO_DIR)/14_eco.odb $(ECO_DIR)/14_eco.spef $(CAUSES_SCRIPTS)
	@mkdir -p $(@D)
	env FLOW_DIR=build/causes CAUSES_DB=$(ECO_DIR)/14_eco.odb CAUSES_SPEF=$(ECO_DIR)/14_eco.spef CAUSES_OUT=$(@D) \
	  $(CAUSES_RUN) flow/recovery/causes.tcl > $(@D)/causes.log 2>&1 || { tail -20 $(@D)/causes.log; exit 1; }

build/causes/1.2/causes.txt: $(RECOVERY_DIR)/12_route_repair.odb $(RECOVERY_DIR)/12_route_repair.spef $(CAUSES_SCRIPTS)
	@mkdir -p $(@D)
	env FLOW_DIR=build/causes CAUSES_DB=$(RECOVERY_DIR)/12_route_repair.odb CAUSES_SPEF=$(RECOVERY_DIR)/12_route_repair.spef \
	  CAUSES_OUT=$(@D) $(CAUSES_RUN) flow/recovery/causes.tcl > $(@D)/causes.log 2>&1 || { tail -20 $(@D)/causes.log; exit 1; }

causes: build/causes/1.1/causes.txt build/causes/1.2/causes.txt
