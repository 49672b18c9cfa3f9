# Tools of the team's machine and the command line of each step.
# The Makefile names only the variables below.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version)

# Synthesis: a Tcl script of the synthesis tool, settings in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout: one stage script a run, on a fixed number of threads, so that a
# run repeats exactly
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Options that only this layout tool takes, read by flow/settings.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Equivalence of a netlist (EQUIV_NETLIST) against the RTL (EQUIV_RTL), with
# the stages of its synthesis as hints. The defaults are release 1.0's.
# The reference is the RTL as word-level cells, without scan_out, and the
# netlist copy is written without scan_out too. scan_en is held at 0. The
# checker refuses symbolic links and inputs beside the job, so it runs in the
# real folder with its inputs one level down.
EQUIV_RTL = $(RTL)
EQUIV_STAGES = $(FLOW_DIR)/synth_stages
EQUIV_DIR = $(FLOW_DIR)/equiv
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram7_64x256,$(EQUIV_LIB_DIR)/$(macro).lib)

define equiv_run
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH) ref --top grus_swa -G LANES=$(LANES) --remove-port scan_out $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(EQUIV_DIR)/inputs/ref.findings -o $(EQUIV_DIR)/inputs/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/net.v
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: grus_swa"; \
	  echo "verilog_design2_top: grus_swa"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_cfg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml
endef

# The tool commands, for a check that they are installed
.PHONY: print-tools
print-tools:
	@echo $(SYNTH) $(PNR) $(SIM) $(EQUIV)
