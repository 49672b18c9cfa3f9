# Release 1.3 placed in release 1.0's floorplan, for CI

GRADE_CI_DIR := build/grade_ci

.PHONY: grade-ci

$(GRADE_CI_DIR)/macros.txt:
	@mkdir -p $(@D)
	printf "%s\n" fakeram7_256x32 fakeram_256x64 fakeram7_64x256 > $@

# Floorplan of release 1.0
# Taken before the power grid, which the grade's own stage lays again and
# the floorplan DEF leaves out anyway.
$(GRADE_CI_DIR)/stamps/release_floorplan.hash: $(FLOW_DIR)/3_pins.odb
$(GRADE_CI_DIR)/stamps/release_floorplan.hash: HASH_INPUTS = $(FLOW_DIR)/3_pins.odb flow/grade/ci_floorplan.tcl
$(GRADE_CI_DIR)/stamps/release_floorplan.hash: HASH_VALUES = $(TOOL_VERSIONS)
$(GRADE_CI_DIR)/release_floorplan.def: private LOG_DIR = $(GRADE_CI_DIR)/logs
$(GRADE_CI_DIR)/release_floorplan.def: $(GRADE_CI_DIR)/stamps/release_floorplan.hash
	$(call logged,release_floorplan,env RELEASE_FLOORPLAN_DB=$(FLOW_DIR)/3_pins.odb \
	  RELEASE_FLOORPLAN_DEF=$@ $(PNR_RUN) flow/grade/ci_floorplan.tcl)

$(GRADE_CI_DIR)/stamps/floorplan_def.hash: $(GRADE_CI_DIR)/release_floorplan.def
$(GRADE_CI_DIR)/stamps/floorplan_def.hash: HASH_INPUTS = $(GRADE_CI_DIR)/release_floorplan.def flow/recovery/floorplan_def.py
$(GRADE_CI_DIR)/stamps/floorplan_def.hash: HASH_VALUES =
$(GRADE_CI_DIR)/floorplan.def: $(GRADE_CI_DIR)/stamps/floorplan_def.hash $(GRADE_CI_DIR)/macros.txt
	python3 flow/recovery/floorplan_def.py --def $(GRADE_CI_DIR)/release_floorplan.def \
	  --macros $(GRADE_CI_DIR)/macros.txt --out $@

# Stages to placement, as the grade's
# $(1) database made, $(2) stage script, $(3) input file
define grade_ci_stage
$(GRADE_CI_DIR)/stamps/$(1).hash: $(3)
$(GRADE_CI_DIR)/stamps/$(1).hash: HASH_INPUTS = $(2) $$(GRADE_COMMON) $(3)
$(GRADE_CI_DIR)/stamps/$(1).hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(GRADE_CI_DIR)/$(1).odb: private LOG_DIR = $(GRADE_CI_DIR)/logs
$(GRADE_CI_DIR)/$(1).odb: $(3) $(GRADE_CI_DIR)/stamps/$(1).hash
	$$(call logged,$(1),env FLOW_DIR=$(GRADE_CI_DIR) NETLIST=$(GRADE_NETLIST) FLOORPLAN_DEF=$(GRADE_CI_DIR)/floorplan.def \
	  $(GRADE_ENV) GRADE_STAGE=$(2) $$(PNR_RUN) flow/grade/stage.tcl)
endef

$(eval $(call grade_ci_stage,3_pins,flow/recovery/floorplan.tcl,$(GRADE_NETLIST) $(GRADE_CI_DIR)/floorplan.def))
$(eval $(call grade_ci_stage,4_power,flow/power.tcl,$(GRADE_CI_DIR)/3_pins.odb))
$(eval $(call grade_ci_stage,5_scan_swap,flow/scan_swap.tcl,$(GRADE_CI_DIR)/4_power.odb))
$(eval $(call grade_ci_stage,6_place_global,flow/place_global.tcl,$(GRADE_CI_DIR)/5_scan_swap.odb))
$(eval $(call grade_ci_stage,7_scan_stitch,flow/scan_stitch.tcl,$(GRADE_CI_DIR)/6_place_global.odb))
$(eval $(call grade_ci_stage,8_place_detail,flow/place_detail.tcl,$(GRADE_CI_DIR)/7_scan_stitch.odb))

$(GRADE_CI_DIR)/8_place_detail.def: $(GRADE_CI_DIR)/8_place_detail.odb

# Equivalence of the placed netlist and the patched RTL
$(GRADE_CI_DIR)/8_place_detail.equiv.v: private LOG_DIR = $(GRADE_CI_DIR)/logs
$(GRADE_CI_DIR)/8_place_detail.equiv.v: $(GRADE_CI_DIR)/8_place_detail.odb flow/equiv_netlist.tcl
	$(call logged,equiv_netlist,env FLOW_DIR=$(GRADE_CI_DIR) EQUIV_DB=$(GRADE_CI_DIR)/8_place_detail.odb \
	  EQUIV_OUT=$@ $(PNR_RUN) flow/equiv_netlist.tcl)

# The synthesis must come before the design file. A stamp without values of
# its own, as the patched sources' is, takes those of the first target that
# reaches it, and the synthesis' are the ones it was made with.
grade-ci: private EQUIV_NETLIST = $(GRADE_CI_DIR)/8_place_detail.equiv.v
grade-ci: private EQUIV_RTL = $(ECO_RTL)
grade-ci: private EQUIV_STAGES = $(GRADE_DIR)/synth_stages
grade-ci: private EQUIV_DIR = $(GRADE_CI_DIR)/equiv
grade-ci: $(GRADE_NETLIST) $(GRADE_DIR)/design.json $(GRADE_CI_DIR)/8_place_detail.def $(GRADE_CI_DIR)/8_place_detail.equiv.v
	$(equiv_run)
