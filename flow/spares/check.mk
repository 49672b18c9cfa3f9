# Spare cell check and table. Included by the Makefile after tools/checks.mk,
# whose own_check, CHECK_PNR and inputs it uses.

SPARE_CHECK_DIR = $(CHECKS_DIR)/spares
SPARE_DEF ?= $(CHECK_DB)
SPARE_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS = $(foreach vt,R L SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram7_64x256,$(SPARE_LEF_DIR)/$(macro).lef)
SPARE_TABLE_TSV ?= $(SPARE_CHECK_DIR)/spares.tsv
SPARE_TABLE_RST ?= $(SPARE_CHECK_DIR)/spares.rst
SPARE_BAD_DEF ?= $(FLOW_DIR)/8_place_detail.def

# Release 1.4 has claimed no spare; a later release names its own list
SPARE_CLAIMED ?=
SPARE_LAYOUT = --def $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) $(if $(SPARE_CLAIMED),--claimed $(SPARE_CLAIMED))
SPARE_TIMING = --clocks-ss $(SPARE_CHECK_DIR)/clocks_SS.txt --clocks-ff $(SPARE_CHECK_DIR)/clocks_FF.txt --chains $(SCAN_CHAINS)

.PHONY: spares-check spares-table spares-check-bad spare-clocks-SS spare-clocks-FF

# Leaf and arrival of each spare flop, one session a corner. The old report
# goes first, so that a failed session leaves none behind.
spare-clocks-SS spare-clocks-FF: spare-clocks-%:
	@rm -f $(SPARE_CHECK_DIR)/clocks_$*.txt
	$(call own_check,spare-clocks,$(SPARE_CHECK_DIR)/clocks_$*.log,env CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=$* CHECK_REPORT=$(SPARE_CHECK_DIR)/clocks_$*.txt $(CHECK_PNR) \
	  scripts/spare_clocks.tcl)

spares-check:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-clocks-SS spare-clocks-FF
	$(call own_check,spares,$(SPARE_CHECK_DIR)/check.log,python3 scripts/spares.py check $(SPARE_LAYOUT) $(SPARE_TIMING))

# Hand-off table, of a layout that passed
spares-table: spares-check
	python3 scripts/spares.py table $(SPARE_LAYOUT) $(SPARE_TIMING) --tsv $(SPARE_TABLE_TSV) --rst $(SPARE_TABLE_RST)

# The check must refuse a layout without spares for its lack of clusters,
# and not for an input it cannot read.
spares-check-bad:
	@mkdir -p $(CHECKS_DIR)/spares_bad
	@status=0; python3 scripts/spares.py check --def $(SPARE_BAD_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  > $(CHECKS_DIR)/spares_bad/check.log 2>&1 || status=$$?; \
	cat $(CHECKS_DIR)/spares_bad/check.log; \
	if [ $$status -eq 1 ] && grep -q '^failed: no cluster' $(CHECKS_DIR)/spares_bad/check.log \
	  && grep -q '^spares: FAIL' $(CHECKS_DIR)/spares_bad/check.log; then \
	  echo "spares-check-bad: PASS, $(SPARE_BAD_DEF) is refused for having no cluster"; \
	else \
	  echo "spares-check-bad: FAIL, exit code $$status and no 'no cluster' failure on $(SPARE_BAD_DEF)"; exit 1; \
	fi
