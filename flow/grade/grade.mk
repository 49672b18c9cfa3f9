# Release 1.3: the 1.2 GHz speed grade of release 1.2, in release 1.2's
# outline and pins. Release 1.1's function, synthesized again at the grade's
# period, laid out from the floorplan read from release 1.2's final layout.
# The grade's constraints reach only the recipes below, in their own
# environment, and only the grade's stamps hash them. Releases 1.0 to 1.2 are
# read, never written.

GRADE_DIR := build/grade
GRADE_SDC_FUNC := constraints/grus_swa_1200_func.sdc
GRADE_SDC_SHIFT := constraints/grus_swa_1200_shift.sdc
GRADE_BUDGETS := constraints/grus_swa_1200_budgets.tcl
GRADE_SDCS := $(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) $(GRADE_BUDGETS)
GRADE_ENV := SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT)
GRADE_NETLIST := $(GRADE_DIR)/synth.v

# Every stage reads the flow's common files but the 1.125 GHz constraints
GRADE_COMMON = $(filter-out $(SDC_FUNC) $(SDC_SHIFT),$(FLOW_COMMON)) $(GRADE_SDCS) \
  flow/recovery/settings.tcl flow/grade/settings.tcl flow/grade/stage.tcl

.PHONY: grade grade-synth grade-design grade-place grade-cts grade-route-global grade-gds

# Design file: clk_core at the grade's period, for the bench, the workload
# and the power check
$(GRADE_DIR)/stamps/design.hash: $(ECO_DIR)/design.json
$(GRADE_DIR)/stamps/design.hash: HASH_INPUTS = $(ECO_DIR)/design.json $(GRADE_BUDGETS) flow/grade/design.py
$(GRADE_DIR)/stamps/design.hash: HASH_VALUES =
$(GRADE_DIR)/design.json: $(GRADE_DIR)/stamps/design.hash
	python3 flow/grade/design.py $(ECO_DIR)/design.json $(GRADE_BUDGETS) $(GRADE_SDC_FUNC) > $@

grade-design: $(GRADE_DIR)/design.json

# Synthesis of the patched RTL at the grade's period, with the flow's script
$(GRADE_DIR)/stamps/synth.hash: $(ECO_DIR)/src/.applied
$(GRADE_DIR)/stamps/synth.hash: HASH_INPUTS = $(ECO_RTL) $(SYNTH_SCRIPT) $(GRADE_SDCS)
$(GRADE_DIR)/stamps/synth.hash: HASH_VALUES = LANES=$(LANES) $(SYNTH_EFFORT) $(SLVT_PRICE) $(TOOL_VERSIONS)
$(GRADE_DIR)/synth.v: private LOG_DIR = $(GRADE_DIR)/logs
$(GRADE_DIR)/synth.v: $(GRADE_DIR)/stamps/synth.hash
	rm -rf $(GRADE_DIR)/synth_stages
	$(call logged,synth,env $(GRADE_ENV) SYNTH_NETLIST=$@ SYNTH_STAGES=$(GRADE_DIR)/synth_stages \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN))
	@grep "FLOW-040" $(GRADE_DIR)/logs/synth.log

grade-synth: $(GRADE_DIR)/synth.v

# Floorplan of release 1.2's final layout
$(GRADE_DIR)/macros.txt:
	@mkdir -p $(@D)
	printf "%s\n" fakeram7_256x32 fakeram_256x64 fakeram7_64x256 > $@

$(GRADE_DIR)/stamps/floorplan_def.hash: $(RECOVERY_DIR)/final.def
$(GRADE_DIR)/stamps/floorplan_def.hash: HASH_INPUTS = $(RECOVERY_DIR)/final.def flow/recovery/floorplan_def.py
# Stated here, since a stamp reached through another target would take that
# target's values and redo the layout
$(GRADE_DIR)/stamps/floorplan_def.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(GRADE_DIR)/floorplan.def: $(GRADE_DIR)/stamps/floorplan_def.hash $(GRADE_DIR)/macros.txt
	python3 flow/recovery/floorplan_def.py --def $(RECOVERY_DIR)/final.def --macros $(GRADE_DIR)/macros.txt --out $@

# $(1) database made, $(2) stage script, $(3) input file
define grade_stage
$(GRADE_DIR)/stamps/$(1).hash: $(3)
$(GRADE_DIR)/stamps/$(1).hash: HASH_INPUTS = $(2) $$(GRADE_COMMON) $(3)
$(GRADE_DIR)/stamps/$(1).hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(GRADE_DIR)/$(1).odb: private LOG_DIR = $(GRADE_DIR)/logs
$(GRADE_DIR)/$(1).odb: $(3) $(GRADE_DIR)/stamps/$(1).hash
	$$(call logged,$(1),env FLOW_DIR=$(GRADE_DIR) NETLIST=$(GRADE_NETLIST) FLOORPLAN_DEF=$(GRADE_DIR)/floorplan.def \
	  $(GRADE_ENV) GRADE_STAGE=$(2) $$(PNR_RUN) flow/grade/stage.tcl)
endef

$(eval $(call grade_stage,3_pins,flow/recovery/floorplan.tcl,$(GRADE_NETLIST) $(GRADE_DIR)/floorplan.def))
$(eval $(call grade_stage,4_power,flow/power.tcl,$(GRADE_DIR)/3_pins.odb))
$(eval $(call grade_stage,5_scan_swap,flow/scan_swap.tcl,$(GRADE_DIR)/4_power.odb))
$(eval $(call grade_stage,6_place_global,flow/place_global.tcl,$(GRADE_DIR)/5_scan_swap.odb))
$(eval $(call grade_stage,7_scan_stitch,flow/scan_stitch.tcl,$(GRADE_DIR)/6_place_global.odb))
$(eval $(call grade_stage,8_place_detail,flow/place_detail.tcl,$(GRADE_DIR)/7_scan_stitch.odb))
$(eval $(call grade_stage,9_tree,flow/recovery/tree_builder.tcl,$(GRADE_DIR)/8_place_detail.odb))

# Chains reordered by clock leaf, the chain table with them
$(GRADE_DIR)/stamps/9_scan_order.hash: $(GRADE_DIR)/9_tree.odb
$(GRADE_DIR)/stamps/9_scan_order.hash: HASH_INPUTS = flow/recovery/scan_order.tcl $(GRADE_COMMON) $(GRADE_DIR)/9_tree.odb
$(GRADE_DIR)/stamps/9_scan_order.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(GRADE_DIR)/9_scan_order.odb: private LOG_DIR = $(GRADE_DIR)/logs
$(GRADE_DIR)/9_scan_order.odb: $(GRADE_DIR)/stamps/9_scan_order.hash
	$(call logged,9_scan_order,env FLOW_DIR=$(GRADE_DIR) $(GRADE_ENV) GRADE_STAGE=flow/recovery/scan_order.tcl \
	  SCAN_ORDER_IN=$(GRADE_DIR)/9_tree.odb SCAN_ORDER_OUT=$(GRADE_DIR)/9_scan_order.odb \
	  SCAN_CHAINS_IN=$(GRADE_DIR)/scan_chains.txt SCAN_CHAINS_OUT=$(GRADE_DIR)/scan_chains_ordered.txt \
	  $(PNR_RUN) flow/grade/stage.tcl)

$(eval $(call grade_stage,9_cts,flow/recovery/cts_repair.tcl,$(GRADE_DIR)/9_scan_order.odb))
$(eval $(call grade_stage,10_route_global,flow/route_global.tcl,$(GRADE_DIR)/9_cts.odb))
$(eval $(call grade_stage,11_route_detail,flow/route_detail.tcl,$(GRADE_DIR)/10_route_global.odb))
$(eval $(call grade_stage,12_route_repair,flow/recovery/route_repair.tcl,$(GRADE_DIR)/11_route_detail.odb))
$(eval $(call grade_stage,13_fill,flow/fill.tcl,$(GRADE_DIR)/12_route_repair.odb))

$(GRADE_DIR)/12_route_repair.spef: $(GRADE_DIR)/12_route_repair.odb
$(GRADE_DIR)/final.def: $(GRADE_DIR)/13_fill.odb
	cp $(GRADE_DIR)/13_fill.def $@
	cp $(GRADE_DIR)/13_fill.v $(GRADE_DIR)/final.v
	cp $(GRADE_DIR)/scan_chains_ordered.txt $(GRADE_DIR)/scan_chains_final.txt

$(GRADE_DIR)/final.gds $(GRADE_DIR)/final.png: private LOG_DIR = $(GRADE_DIR)/logs

grade: $(GRADE_DIR)/final.def $(GRADE_DIR)/design.json
grade-gds: $(GRADE_DIR)/final.gds $(GRADE_DIR)/final.png $(GRADE_DIR)/design.json
grade-place: $(GRADE_DIR)/8_place_detail.odb
grade-cts: $(GRADE_DIR)/9_cts.odb
grade-route-global: $(GRADE_DIR)/10_route_global.odb

# Hold cells and repair buffers by cause on the grade's routed database, with
# the grade's constraints, beside release 1.2's (make causes)
build/causes/1.3/causes.txt: $(GRADE_DIR)/12_route_repair.odb $(GRADE_DIR)/12_route_repair.spef $(CAUSES_SCRIPTS) $(GRADE_SDCS)
	@mkdir -p $(@D)
	env FLOW_DIR=build/causes $(GRADE_ENV) CAUSES_DB=$(GRADE_DIR)/12_route_repair.odb CAUSES_SPEF=$(GRADE_DIR)/12_route_repair.spef \
	  CAUSES_OUT=$(@D) $(CAUSES_RUN) flow/recovery/causes.tcl > $(@D)/causes.log 2>&1 || { tail -20 $(@D)/causes.log; exit 1; }

grade-causes: build/causes/1.2/causes.txt build/causes/1.3/causes.txt
.PHONY: grade-causes

# The acc_loop cone of release 1.1's synthesis and of the grade's, both timed
# at the grade's period with ideal clocks and no wires
define grade_cone
build/grade_cone/$(1)/cone.txt: $(2) flow/grade/cone.tcl flow/load.tcl flow/settings.tcl $(GRADE_SDCS)
	@mkdir -p $$(@D)
	env FLOW_DIR=$$(@D) $(GRADE_ENV) CONE_NETLIST=$(2) CONE_REPORT=$$@ $$(CAUSES_RUN) flow/grade/cone.tcl > $$(@D)/cone.log 2>&1 \
	  || { tail -20 $$(@D)/cone.log; exit 1; }
endef
$(eval $(call grade_cone,1.1,$(ECO_DIR)/synth.v))
$(eval $(call grade_cone,1.3,$(GRADE_DIR)/synth.v))

grade-cone: build/grade_cone/1.1/cone.txt build/grade_cone/1.3/cone.txt
	@cat $^
.PHONY: grade-cone
