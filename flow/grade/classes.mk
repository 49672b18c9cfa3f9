# Setup endpoints by class at SS under the grade's constraints: release 1.2,
# release 1.1 and the grade's layout, and release 1.2 under its own
# constraints as a reference. The databases are read, never made here, so the
# target names no layout as a prerequisite and runs every time.
# The thread count is its own, since THREADS is hashed into every stage.

CLASSES_THREADS ?= 4
CLASSES_RUN = $(PNR) -exit -no_splash -threads $(CLASSES_THREADS)
CLASSES_DIR := build/grade_classes
CLASSES_SCRIPT := flow/grade/classes.tcl

# $(1) output folder, $(2) database, $(3) SPEF, $(4) functional SDC, $(5) shift SDC
define classes_run
	@rm -rf $(CLASSES_DIR)/$(1) && mkdir -p $(CLASSES_DIR)/$(1)
	env FLOW_DIR=$(CLASSES_DIR) SDC_FUNC=$(4) SDC_SHIFT=$(5) CLASSES_DB=$(2) CLASSES_SPEF=$(3) \
	  CLASSES_OUT=$(CLASSES_DIR)/$(1) $(CLASSES_RUN) $(CLASSES_SCRIPT) > $(CLASSES_DIR)/$(1)/run.log 2>&1 \
	  || { tail -20 $(CLASSES_DIR)/$(1)/run.log; exit 1; }
	@grep "endpoints timed" $(CLASSES_DIR)/$(1)/classes.log

endef

.PHONY: grade-classes
grade-classes:
	$(call classes_run,1.2,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT))
	$(call classes_run,1.1,$(ECO_DIR)/14_eco.odb,$(ECO_DIR)/14_eco.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT))
	$(call classes_run,grade,$(GRADE_DIR)/12_route_repair.odb,$(GRADE_DIR)/12_route_repair.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT))
	$(call classes_run,1.2_own_sdc,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(SDC_FUNC),$(SDC_SHIFT))
