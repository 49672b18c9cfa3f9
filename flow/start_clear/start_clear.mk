# Release 1.5: the change request start_clear, made in metal only on release
# 1.4's spare cells. Its sources are release 1.1's (the irq_enable patches)
# with the start_clear patches on top. Release 1.4's build is read, never
# written.

START_CLEAR_DIR := build/start_clear
START_CLEAR_SRC := $(START_CLEAR_DIR)/src
START_CLEAR_PATCHES := $(sort $(wildcard eco/irq_enable/*.patch)) $(sort $(wildcard eco/start_clear/*.patch))
START_CLEAR_RTL := $(RTL:%=$(START_CLEAR_SRC)/%)

.PHONY: start-clear-src start-clear-synth

# Patched copy of the RTL, the bench and the cases
$(START_CLEAR_DIR)/stamps/src.hash: HASH_INPUTS = $(ECO_SOURCES) $(START_CLEAR_PATCHES) design.json flow/eco_design.py
$(START_CLEAR_SRC)/.applied: $(START_CLEAR_DIR)/stamps/src.hash
	rm -rf $(START_CLEAR_SRC) && mkdir -p $(START_CLEAR_SRC)
	cp -r rtl tb tests $(START_CLEAR_SRC)/
	chmod -R u+w $(START_CLEAR_SRC)
	for patch in $(START_CLEAR_PATCHES); do patch -d $(START_CLEAR_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/eco_design.py design.json $(START_CLEAR_SRC) > $(START_CLEAR_DIR)/design.json
	touch $@

$(START_CLEAR_RTL) $(START_CLEAR_DIR)/design.json: $(START_CLEAR_SRC)/.applied
start-clear-src: $(START_CLEAR_SRC)/.applied

# Synthesis of the patched RTL with release 1.0's script and settings. This
# netlist is what sign-off's equivalence check proves the final one against.
$(START_CLEAR_DIR)/stamps/synth.hash: $(START_CLEAR_SRC)/.applied
$(START_CLEAR_DIR)/stamps/synth.hash: HASH_INPUTS = $(START_CLEAR_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC)
$(START_CLEAR_DIR)/stamps/synth.hash: HASH_VALUES = LANES=$(LANES) $(SYNTH_EFFORT) $(SLVT_PRICE) $(TOOL_VERSIONS)
$(START_CLEAR_DIR)/synth.v: private LOG_DIR = $(START_CLEAR_DIR)/logs
$(START_CLEAR_DIR)/synth.v: $(START_CLEAR_DIR)/stamps/synth.hash
	rm -rf $(START_CLEAR_DIR)/synth_stages
	$(call logged,synth,env SYNTH_NETLIST=$@ SYNTH_STAGES=$(START_CLEAR_DIR)/synth_stages \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) RTL_FILES="$(START_CLEAR_RTL)" $(SYNTH_RUN))
	@grep "FLOW-040" $(START_CLEAR_DIR)/logs/synth.log

start-clear-synth: $(START_CLEAR_DIR)/synth.v

# The change on release 1.4's filled database, in metal only: the claim of
# spares and the netlist check, the connections, the trimmed held wires, the
# new wiring, and the database with the losses against release 1.4
START_CLEAR_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(SPARE_LEFS)
START_CLEAR_LIBRARY := $(START_CLEAR_DIR)/cells.pickle
START_CLEAR_REGISTER := u_regs.irq_en[3]$$_DFF_P_
START_CLEAR_TRIM = python3 flow/start_clear/trim.py trim --def $(START_CLEAR_DIR)/16_edit.def \
  $(addprefix --lef ,$(START_CLEAR_LEFS)) --lost $(START_CLEAR_DIR)/pins_lost.txt \
  --gained $(START_CLEAR_DIR)/pins_gained.txt --new $(START_CLEAR_DIR)/nets_new.txt \
  --avoid $(START_CLEAR_DIR)/anchors_avoided.txt --out $(START_CLEAR_DIR)/17_trim.def \
  --route $(START_CLEAR_DIR)/route_nets.txt --branches $(START_CLEAR_DIR)/branch_nets.txt \
  --trimmed $(START_CLEAR_DIR)/trimmed_nets.txt --whole $(START_CLEAR_DIR)/route_whole.txt \
  --report $(START_CLEAR_DIR)/reports/17_trim.txt
START_CLEAR_ROUTE = env SPARES_DIR=$(START_CLEAR_DIR) ROUTE_DEF=$(START_CLEAR_DIR)/17_trim.def \
  ROUTE_NETS=$(START_CLEAR_DIR)/route_nets.txt ROUTE_BRANCHES=$(START_CLEAR_DIR)/branch_nets.txt \
  ROUTE_OUT=$(START_CLEAR_DIR)/18_route.def ROUTE_DRC=$(START_CLEAR_DIR)/reports/18_route.drc.rpt \
  ROUTE_AVOID=$(START_CLEAR_DIR)/route_avoid_new.txt ROUTE_WHOLE=$(START_CLEAR_DIR)/route_whole.txt \
  ROUTE_TRIMMED=$(START_CLEAR_DIR)/trimmed_nets.txt $(PNR_RUN) flow/spares/route.tcl
START_CLEAR_SPLICE = python3 flow/spares/splice.py --patched $(START_CLEAR_DIR)/17_trim.def \
  --routed $(START_CLEAR_DIR)/18_route.def --nets $(START_CLEAR_DIR)/route_nets.txt \
  --branches $(START_CLEAR_DIR)/branch_nets.txt --whole $(START_CLEAR_DIR)/route_whole.txt \
  --crowded $(START_CLEAR_DIR)/route_crowded.txt --out $(START_CLEAR_DIR)/18_spliced.def

.PHONY: start-clear start-clear-gds

$(START_CLEAR_LIBRARY): $(START_CLEAR_DIR)/stamps/synth.hash
	python3 -c "import pickle, sys; sys.path.insert(0, 'flow'); from eco_netlist import Library; \
	  pickle.dump(Library(sys.argv[2:]).cells, open(sys.argv[1], 'wb'))" $@ $(ECO_LIBERTY)

# Leaf and arrival of each spare flop of release 1.4, for the flop's choice
$(START_CLEAR_DIR)/stamps/clocks.hash: $(SPARES_DIR)/14_spares.odb $(SPARES_DIR)/final.def
$(START_CLEAR_DIR)/stamps/clocks.hash: HASH_INPUTS = scripts/spare_clocks.tcl $(SPARES_DIR)/final.def $(SPARES_DIR)/14_spares.spef $(SDC_FUNC)
$(START_CLEAR_DIR)/stamps/clocks.hash: HASH_VALUES = $(TOOL_VERSIONS)
$(START_CLEAR_DIR)/release_clocks_SS.txt: private LOG_DIR = $(START_CLEAR_DIR)/logs
$(START_CLEAR_DIR)/release_clocks_SS.txt: $(START_CLEAR_DIR)/stamps/clocks.hash
	$(call logged,release_clocks,env CHECK_DB=$(SPARES_DIR)/final.def CHECK_SPEF=$(SPARES_DIR)/14_spares.spef \
	  CHECK_SDC=$(SDC_FUNC) CHECK_CORNER=SS CHECK_REPORT=$@ $(PNR_RUN) scripts/spare_clocks.tcl)

# Claim and netlist check
$(START_CLEAR_DIR)/stamps/change.hash: $(START_CLEAR_DIR)/synth.v $(START_CLEAR_DIR)/release_clocks_SS.txt $(START_CLEAR_LIBRARY) \
  $(SPARES_DIR)/final.def
$(START_CLEAR_DIR)/stamps/change.hash: HASH_INPUTS = flow/start_clear/change.py flow/start_clear/change.txt \
  flow/start_clear/claimed.txt scripts/spares.py flow/eco_netlist.py $(SPARES_DIR)/final.v $(SPARES_DIR)/final.def \
  $(START_CLEAR_DIR)/synth.v $(START_CLEAR_DIR)/release_clocks_SS.txt
$(START_CLEAR_DIR)/edits.tcl: private LOG_DIR = $(START_CLEAR_DIR)/logs
$(START_CLEAR_DIR)/edits.tcl: $(START_CLEAR_DIR)/stamps/change.hash
	$(call logged,change,python3 flow/start_clear/change.py --change flow/start_clear/change.txt \
	  --netlist $(SPARES_DIR)/final.v --def $(SPARES_DIR)/final.def $(addprefix --lef ,$(SPARE_LEFS)) \
	  --clocks $(START_CLEAR_DIR)/release_clocks_SS.txt --patched $(START_CLEAR_DIR)/synth.v \
	  --library $(START_CLEAR_LIBRARY) --register '$(START_CLEAR_REGISTER)' --claimed flow/start_clear/claimed.txt \
	  --edits $@ --report $(START_CLEAR_DIR)/change.txt)
	@grep '^endpoints compared' $(START_CLEAR_DIR)/change.txt

# Connections, trim and routing. Where the router finds no access to an
# anchor, leaves a violation at a branch, or a branch's new via crowds a held
# one, the branch starts from another pin of its net on the next try.
$(START_CLEAR_DIR)/stamps/route.hash: $(START_CLEAR_DIR)/edits.tcl $(SPARES_DIR)/14_spares.odb
$(START_CLEAR_DIR)/stamps/route.hash: HASH_INPUTS = flow/start_clear/edit.tcl flow/start_clear/trim.py \
  flow/spares/route.tcl flow/spares/splice.py $(START_CLEAR_DIR)/edits.tcl $(SPARES_DIR)/14_spares.odb $(SPARES_COMMON)
$(START_CLEAR_DIR)/stamps/route.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(START_CLEAR_DIR)/18_spliced.def: $(START_CLEAR_DIR)/stamps/route.hash
	@mkdir -p $(START_CLEAR_DIR)/logs $(START_CLEAR_DIR)/reports
	env CHANGE_DIR=$(START_CLEAR_DIR) CHANGE_EDITS=$(START_CLEAR_DIR)/edits.tcl RELEASE_DB=$(SPARES_DIR)/14_spares.odb \
	  $(PNR_RUN) flow/start_clear/edit.tcl > $(START_CLEAR_DIR)/logs/16_edit.log 2>&1 \
	  || { tail -20 $(START_CLEAR_DIR)/logs/16_edit.log; exit 1; }
	rm -f $(START_CLEAR_DIR)/anchors_avoided.txt
	touch $(START_CLEAR_DIR)/anchors_avoided.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "start_clear: trim and routing, try $$attempt"; \
	  $(START_CLEAR_TRIM) > $(START_CLEAR_DIR)/logs/17_trim.log 2>&1 || { cat $(START_CLEAR_DIR)/logs/17_trim.log; exit 1; }; \
	  if ! $(START_CLEAR_ROUTE) > $(START_CLEAR_DIR)/logs/18_route.log 2>&1; then \
	    pin=$$(grep -o 'ERROR DRT-0073\] No access point for [^ ]*' $(START_CLEAR_DIR)/logs/18_route.log | awk '{print $$NF}'); \
	    if [ -n "$$pin" ]; then echo "start_clear: no access at anchor $$pin"; echo "$$pin" >> $(START_CLEAR_DIR)/anchors_avoided.txt; continue; fi; \
	    grep '^spares:' $(START_CLEAR_DIR)/logs/18_route.log | tail -1; \
	    python3 flow/start_clear/trim.py anchors --report $(START_CLEAR_DIR)/reports/18_route.drc.rpt \
	      --branches $(START_CLEAR_DIR)/branch_nets.txt --avoid $(START_CLEAR_DIR)/anchors_avoided.txt || exit 1; \
	    continue; \
	  fi; \
	  grep '^spares:' $(START_CLEAR_DIR)/logs/18_route.log | tail -1; \
	  rm -f $(START_CLEAR_DIR)/route_crowded.txt; \
	  if $(START_CLEAR_SPLICE) > $(START_CLEAR_DIR)/logs/18_splice.log 2>&1; then \
	    cat $(START_CLEAR_DIR)/logs/18_splice.log; grep '^trim:' $(START_CLEAR_DIR)/reports/17_trim.txt; \
	    echo "start_clear: $$(cut -f1 $(START_CLEAR_DIR)/route_nets.txt $(START_CLEAR_DIR)/branch_nets.txt \
	      $(START_CLEAR_DIR)/trimmed_nets.txt | sort -u | wc -l) nets routed, branched or trimmed"; exit 0; \
	  fi; \
	  cat $(START_CLEAR_DIR)/logs/18_splice.log; \
	  if [ ! -s $(START_CLEAR_DIR)/route_crowded.txt ]; then exit 1; fi; \
	  python3 flow/start_clear/trim.py anchors --crowded $(START_CLEAR_DIR)/route_crowded.txt \
	    --branches $(START_CLEAR_DIR)/branch_nets.txt --avoid $(START_CLEAR_DIR)/anchors_avoided.txt || exit 1; \
	done; \
	echo "start_clear: no clean routing after eight tries"; exit 1

$(START_CLEAR_DIR)/17_trim.def $(START_CLEAR_DIR)/route_nets.txt $(START_CLEAR_DIR)/branch_nets.txt \
  $(START_CLEAR_DIR)/trimmed_nets.txt: $(START_CLEAR_DIR)/18_spliced.def

# New vias against held ones, and the database with extraction and losses
$(START_CLEAR_DIR)/stamps/16_start_clear.hash: $(START_CLEAR_DIR)/18_spliced.def
$(START_CLEAR_DIR)/stamps/16_start_clear.hash: HASH_INPUTS = flow/start_clear/finish.tcl flow/start_clear/trim.py \
  $(SPARES_COMMON) $(START_CLEAR_DIR)/18_spliced.def flow/start_clear/claimed.txt $(SPARES_DIR)/spares_slacks.txt
$(START_CLEAR_DIR)/stamps/16_start_clear.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(START_CLEAR_DIR)/16_start_clear.odb: private LOG_DIR = $(START_CLEAR_DIR)/logs
$(START_CLEAR_DIR)/16_start_clear.odb: $(START_CLEAR_DIR)/stamps/16_start_clear.hash
	python3 flow/start_clear/trim.py vias --spliced $(START_CLEAR_DIR)/18_spliced.def \
	  --trimmed-def $(START_CLEAR_DIR)/17_trim.def $(addprefix --lef ,$(START_CLEAR_LEFS)) \
	  --route $(START_CLEAR_DIR)/route_nets.txt --branches $(START_CLEAR_DIR)/branch_nets.txt \
	  --trimmed $(START_CLEAR_DIR)/trimmed_nets.txt | tee $(START_CLEAR_DIR)/reports/18_vias.txt
	python3 flow/start_clear/trim.py cells --release $(SPARES_DIR)/final.def --changed $(START_CLEAR_DIR)/18_spliced.def \
	  | tee $(START_CLEAR_DIR)/reports/18_cells.txt
	$(call logged,16_start_clear,env CHANGE_DIR=$(START_CLEAR_DIR) SPLICED_DEF=$(START_CLEAR_DIR)/18_spliced.def \
	  CHANGE_CLAIMED=flow/start_clear/claimed.txt RELEASE_SLACKS=$(SPARES_DIR)/spares_slacks.txt \
	  CHANGE_TAPPED=$(START_CLEAR_DIR)/pins_gained.txt \
	  $(PNR_RUN) flow/start_clear/finish.tcl)
	@grep -E '^start_clear: (largest|[0-9]+ (endpoint|cone)|tapped|end:)' $(START_CLEAR_DIR)/logs/16_start_clear.log

$(START_CLEAR_DIR)/16_start_clear.spef: $(START_CLEAR_DIR)/16_start_clear.odb
$(START_CLEAR_DIR)/final.def: $(START_CLEAR_DIR)/16_start_clear.odb
	cp $(START_CLEAR_DIR)/16_start_clear.def $@
	cp $(START_CLEAR_DIR)/16_start_clear.v $(START_CLEAR_DIR)/final.v

$(START_CLEAR_DIR)/final.gds $(START_CLEAR_DIR)/final.png: private LOG_DIR = $(START_CLEAR_DIR)/logs

start-clear: $(START_CLEAR_DIR)/final.def
start-clear-gds: $(START_CLEAR_DIR)/final.gds $(START_CLEAR_DIR)/final.png

# Endpoints by class of release 1.5 beside release 1.4, hold at FF in both
# modes and setup at SS, each under the same constraints
START_CLEAR_CLASSES_DIR := build/start_clear_classes
.PHONY: start-clear-classes
start-clear-classes:
	$(call classes_run,$(START_CLEAR_CLASSES_DIR)/1.4,$(SPARES_DIR)/14_spares.odb,$(SPARES_DIR)/14_spares.spef,$(SDC_FUNC),$(SDC_SHIFT),hold)
	$(call classes_run,$(START_CLEAR_CLASSES_DIR)/1.5,$(START_CLEAR_DIR)/16_start_clear.odb,$(START_CLEAR_DIR)/16_start_clear.spef,$(SDC_FUNC),$(SDC_SHIFT),hold)
	$(call classes_run,$(START_CLEAR_CLASSES_DIR)/1.4_setup,$(SPARES_DIR)/14_spares.odb,$(SPARES_DIR)/14_spares.spef,$(SDC_FUNC),$(SDC_SHIFT),setup)
	$(call classes_run,$(START_CLEAR_CLASSES_DIR)/1.5_setup,$(START_CLEAR_DIR)/16_start_clear.odb,$(START_CLEAR_DIR)/16_start_clear.spef,$(SDC_FUNC),$(SDC_SHIFT),setup)
