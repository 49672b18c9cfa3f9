# Change requests on release 1.0. Each has its own build folder, with the
# patched sources, their synthesis, the ECO stage on release 1.0's filled
# database, and its final files. Release 1.0's build is read, never written.

ECO_NAME ?= irq_enable
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_RTL := $(RTL:%=$(ECO_SRC)/%)
ECO_SOURCES := $(RTL) $(sort $(wildcard tb/*.sv tb/*/*.sv tests/cases/*))

.PHONY: eco-src eco-synth eco-patch eco eco-gds

# Patched copy of the RTL, the bench and the cases
$(ECO_DIR)/stamps/src.hash: HASH_INPUTS = $(ECO_SOURCES) $(ECO_PATCHES) design.json flow/eco_design.py
$(ECO_DIR)/src/.applied: $(ECO_DIR)/stamps/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	chmod -R u+w $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/eco_design.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@

$(ECO_RTL) $(ECO_DIR)/design.json: $(ECO_DIR)/src/.applied
eco-src: $(ECO_DIR)/src/.applied

# Synthesis of the patched RTL, with release 1.0's script and settings
$(ECO_DIR)/stamps/synth.hash: $(ECO_DIR)/src/.applied
$(ECO_DIR)/stamps/synth.hash: HASH_INPUTS = $(ECO_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC)
$(ECO_DIR)/stamps/synth.hash: HASH_VALUES = LANES=$(LANES) $(SYNTH_EFFORT) $(SLVT_PRICE) $(TOOL_VERSIONS)
$(ECO_DIR)/synth.v: private LOG_DIR = $(ECO_DIR)/logs
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.hash
	rm -rf $(ECO_DIR)/synth_stages
	$(call logged,synth,env SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_DIR)/synth_stages \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) RTL_FILES="$(ECO_RTL)" $(SYNTH_RUN))
	@grep "FLOW-040" $(ECO_DIR)/logs/synth.log

eco-synth: $(ECO_DIR)/synth.v

# Endpoints that the patch changes, and the cells that drive them
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

$(ECO_DIR)/stamps/patch.hash: $(FLOW_DIR)/synth.v $(ECO_DIR)/synth.v
$(ECO_DIR)/stamps/patch.hash: HASH_INPUTS = $(FLOW_DIR)/synth.v $(ECO_DIR)/synth.v flow/eco_diff.py flow/eco_netlist.py
$(ECO_DIR)/patch.tcl: private LOG_DIR = $(ECO_DIR)/logs
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch.hash
	$(call logged,patch,python3 flow/eco_diff.py --released $(FLOW_DIR)/synth.v --patched $(ECO_DIR)/synth.v \
	  --liberty $(ECO_LIBERTY) --cache $(ECO_DIR)/cells.pickle --out $@ --report $(ECO_DIR)/patch.txt)
	@cat $(ECO_DIR)/patch.txt

# The change on release 1.0's filled database
$(ECO_DIR)/stamps/14_eco.hash: $(FLOW_DIR)/13_fill.odb $(FLOW_DIR)/12_route_repair.spef $(ECO_DIR)/patch.tcl
$(ECO_DIR)/stamps/14_eco.hash: HASH_INPUTS = flow/eco.tcl $(FLOW_COMMON) $(FLOW_DIR)/13_fill.odb \
  $(FLOW_DIR)/12_route_repair.spef $(FLOW_DIR)/scan_chains.txt $(ECO_DIR)/patch.tcl
$(ECO_DIR)/stamps/14_eco.hash: HASH_VALUES = THREADS=$(THREADS) $(TOOL_VERSIONS)
$(ECO_DIR)/14_eco.odb: private LOG_DIR = $(ECO_DIR)/logs
$(ECO_DIR)/14_eco.odb: $(ECO_DIR)/stamps/14_eco.hash
	$(call logged,14_eco,env ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl $(PNR_RUN) flow/eco.tcl)

$(ECO_DIR)/14_eco.spef $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/14_eco.odb
$(ECO_DIR)/final.def: $(ECO_DIR)/14_eco.odb
	cp $(ECO_DIR)/14_eco.def $@
	cp $(ECO_DIR)/14_eco.v $(ECO_DIR)/final.v

$(ECO_DIR)/final.gds $(ECO_DIR)/final.png: private LOG_DIR = $(ECO_DIR)/logs
eco-patch: $(ECO_DIR)/patch.tcl
eco: $(ECO_DIR)/14_eco.odb
eco-gds: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png
