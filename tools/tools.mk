# Tools of each step, included by the Makefile

# Synthesis: gatesyn runs tools/synth.tcl on the RTL at the slow corner
SYNTHESIS := gatesyn
synthesize = $(SYNTHESIS) tools/synth.tcl

# Layout stages and their checks: laypnr runs each Tcl script to its end
LAYOUT := laypnr
layout = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence: eqcheck proves a netlist equal to the RTL, with the SRAMs compared at their
# pins. It refuses paths through a link and inputs in its working folder, so it runs in
# the real folder with its inputs one level below. Scan is held off by scan_en, the run
# starts from the three resets, and an x of the RTL may take either value, as in the
# sign-off RTL check.
EQUIVALENCE := eqcheck
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(TOP) --lib $(SRAM_LIB) -G CDC_FIFO_DEPTH=$(CDC_FIFO_DEPTH) \
	    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL) > $(1)/reference.log 2>&1
	cp $(2) $(1)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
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

# The design tools that CI needs on the machine
tools-present:
	@for tool in signoff $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) verilator; do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
