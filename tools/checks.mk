# Own checks on the flow's results, and the tool that runs each. Included by
# the Makefile after tools.mk, whose SIM and PNR they use.

FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
SDC_FUNC ?= constraints/grus_swa_func.sdc
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900

# Inputs, each replaceable to try a changed copy
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
XCHECK_RTL ?= rtl
CHECK_DB ?= $(FLOW_DIR)/final.def
CHECK_SPEF ?= $(FLOW_DIR)/12_route_repair.spef
CHECK_SDC ?= $(SDC_FUNC)

CHECK_PNR = $(PNR) -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: own-checks scan-shift xcheck vt-share clock-report clock-report-SS clock-report-FF

# $(1) check, $(2) log, $(3) command. A check passes on exit 0 with its own
# PASS line and no error of the tool in the log.
define own_check
	@mkdir -p $(dir $(2))
	@echo "$(1): started"
	@start=$$SECONDS; status=0; \
	timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	grep -v -e '^read ' -e '^generated-by' -e '^wrote ' -e '^\[INFO' $(2); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, out of its $(CHECK_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL, exit code $$status, see $(2)"; exit 1; fi; \
	if grep -q '^\[ERROR' $(2); then echo "$(1): FAIL, the tool reported an error, see $(2)"; exit 1; fi; \
	if ! grep -q '^$(1): PASS' $(2); then echo "$(1): FAIL, no verdict in $(2)"; exit 1; fi; \
	echo "$(1): passed in $$((SECONDS - start)) s"
endef

# Scan shift through every chain of the routed netlist: four-state, cell
# models without their timing
scan-shift:
	$(call own_check,scan-shift,$(CHECKS_DIR)/scan_shift/check.log,python3 scripts/scan_shift/scan_shift.py \
	  --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --platform $(FLOW_HOME)/platforms/asap7 \
	  --macros tb/macros --out $(CHECKS_DIR)/scan_shift --timeout 600 -- \
	  $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --top scan_shift_tb \
	  -f $(CHECKS_DIR)/scan_shift/run.f)

# No control output unknown after reset: RTL in four states
xcheck:
	$(call own_check,xcheck,$(CHECKS_DIR)/xcheck/check.log,python3 scripts/xcheck.py \
	  --rtl-dir $(XCHECK_RTL) --out $(CHECKS_DIR)/xcheck --timeout 300 -- \
	  $(SIM) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top xcheck_tb -f $(CHECKS_DIR)/xcheck/run.f)

# SLVT share and the acc_loop group, on the routed database
vt-share:
	$(call own_check,vt-share,$(CHECKS_DIR)/vt_share/check.log,env CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC=$(CHECK_SDC) CHECK_REPORT=$(CHECKS_DIR)/vt_share/report.txt $(CHECK_PNR) scripts/vt_share.tcl)

# Clock arrival at both corners, one session each
clock-report:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k clock-report-SS clock-report-FF

clock-report-SS clock-report-FF: clock-report-%:
	$(call own_check,clock-report,$(CHECKS_DIR)/clock_report/$*.log,env CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=$* CHECK_REPORT=$(CHECKS_DIR)/clock_report/$*.txt $(CHECK_PNR) \
	  scripts/clock_report.tcl)

# All of them, each run whatever the others gave. The floorplan and scan
# targets come from the Makefile, which adds the spare check for release 1.4.
OWN_CHECKS += scan-shift xcheck vt-share clock-report check
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks on $(CHECK_DB) failed:$$failed"; exit 1; fi; \
	echo "own checks on $(CHECK_DB): $(words $(OWN_CHECKS)) passed"
