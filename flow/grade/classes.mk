# Endpoints by class. grade-classes takes setup at SS under the grade's
# constraints: release 1.2, release 1.1 and the grade's layout, and release
# 1.2 under its own constraints as a reference. grade-classes-hold takes hold
# at FF in functional and shift mode, and setup at SS, of releases 1.2 and 1.3
# under their own constraints. The databases are read, never made here, so
# the targets name no layout as a prerequisite and run every time.
# The thread count is its own, since THREADS is hashed into every stage.

CLASSES_THREADS ?= 4
CLASSES_RUN = $(PNR) -exit -no_splash -threads $(CLASSES_THREADS)
CLASSES_DIR := build/grade_classes
CLASSES_HOLD_DIR := build/grade_classes_hold
CLASSES_SCRIPT := flow/grade/classes.tcl

# $(1) output folder, $(2) database, $(3) SPEF, $(4) functional SDC, $(5) shift SDC,
# $(6) check, setup or hold (setup if empty)
define classes_run
	@rm -rf $(1) && mkdir -p $(1)
	env FLOW_DIR=$(patsubst %/,%,$(dir $(1))) CLASSES_CHECK=$(6) SDC_FUNC=$(4) SDC_SHIFT=$(5) CLASSES_DB=$(2) \
	  CLASSES_SPEF=$(3) CLASSES_OUT=$(1) $(CLASSES_RUN) $(CLASSES_SCRIPT) > $(1)/run.log 2>&1 \
	  || { tail -20 $(1)/run.log; exit 1; }
	@grep "endpoints timed" $(1)/classes.log

endef

.PHONY: grade-classes
grade-classes:
	$(call classes_run,$(CLASSES_DIR)/1.2,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT))
	$(call classes_run,$(CLASSES_DIR)/1.1,$(ECO_DIR)/14_eco.odb,$(ECO_DIR)/14_eco.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT))
	$(call classes_run,$(CLASSES_DIR)/grade,$(GRADE_DIR)/12_route_repair.odb,$(GRADE_DIR)/12_route_repair.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT))
	$(call classes_run,$(CLASSES_DIR)/1.2_own_sdc,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(SDC_FUNC),$(SDC_SHIFT))

.PHONY: grade-classes-hold
grade-classes-hold:
	$(call classes_run,$(CLASSES_HOLD_DIR)/1.2,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(SDC_FUNC),$(SDC_SHIFT),hold)
	$(call classes_run,$(CLASSES_HOLD_DIR)/1.3,$(GRADE_DIR)/12_route_repair.odb,$(GRADE_DIR)/12_route_repair.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT),hold)
	$(call classes_run,$(CLASSES_HOLD_DIR)/1.2_setup,$(RECOVERY_DIR)/12_route_repair.odb,$(RECOVERY_DIR)/12_route_repair.spef,$(SDC_FUNC),$(SDC_SHIFT),setup)
	$(call classes_run,$(CLASSES_HOLD_DIR)/1.3_setup,$(GRADE_DIR)/12_route_repair.odb,$(GRADE_DIR)/12_route_repair.spef,$(GRADE_SDC_FUNC),$(GRADE_SDC_SHIFT),setup)
