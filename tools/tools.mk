# Tools of each step, included by the Makefile

# Synthesis: gatesyn runs tools/synth.tcl on the RTL at the slow corner
SYNTHESIS := gatesyn
synthesize = $(SYNTHESIS) tools/synth.tcl

# Layout stages and their checks: laypnr runs each Tcl script to its end, at the fixed
# thread count of the layout stages. A stage that tries several builds and takes them back
# finds laypnr's trial commands behind the procedures of FLOW_TRIAL_PROCS.
LAYOUT := laypnr
layout = env FLOW_TRIAL_PROCS=tools/trial.tcl $(LAYOUT) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Equivalence: eqcheck proves a netlist equal to the RTL, with the SRAMs compared at their
# pins. The reference reads the sequential LVT library too, for the clock gate cell that
# the RTL instantiates. It refuses paths through a link and inputs in its working folder, so it runs in
# the real folder with its inputs one level below. Scan is held off by scan_en, the run
# starts from the three resets, and an x of the RTL may take either value, as in the
# sign-off RTL check. The stitched chains drive scan_out, which the RTL ties low, so that
# port is taken off the reference and off a copy of the netlist, where it stays a wire.
# Arguments: work folder, netlist, and optionally the RTL files and the synthesis folder
# whose stages guide the proof (the release's by default).
EQUIVALENCE := eqcheck
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(KIT_LIBS),$(if $(findstring _SEQ_LVT_SS_,$(lib)),--lib $(lib))) --lib $(SRAM_LIB) -G CDC_FIFO_DEPTH=$(CDC_FIFO_DEPTH) --remove-port scan_out \
	    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(or $(3),$(RTL)) > $(1)/reference.log 2>&1
	sed -e '1,/;/{/^ *scan_out,$$/d;s/, scan_out);$$/);/}' -e 's/^ *output \[19:0\] scan_out;$$/ wire [19:0] scan_out;/' $(2) > $(1)/in/netlist.v
	sed -n '1,/;/p' $(1)/in/netlist.v | grep -qw scan_out && { echo "scan_out is still a port of the netlist copy" >&2; exit 1; }; \
	    grep -q '^ wire \[19:0\] scan_out;$$' $(1)/in/netlist.v || { echo "scan_out is not declared in the netlist copy" >&2; exit 1; }
	cp -r $(or $(4),$(SYNTH_DIR))/stages $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {core_rst_n: 0, lnk0_rst_n: 0, lnk1_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'lnk0_clk', 'lnk1_clk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['$(TAP_CELL)']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE) --config job.yaml
endef

# Simulation: poppy runs in four states. Netlists run with the kit's cell models without
# their specify blocks.
SIMULATOR := poppy
simulate_rtl = $(SIMULATOR) sim --threads $(THREADS)
simulate_netlist = $(SIMULATOR) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps

# The design tools that CI needs on the machine
tools-present:
	@for tool in signoff $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR) verilator; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
