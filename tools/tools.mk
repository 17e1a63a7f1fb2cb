# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# LAYOUT
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# HAND-OFF PARASITICS
# laypnr's extraction reads 8% more capacitance than the sign-off extraction on
# the same layout, so the hand-off SPEF is extracted by OpenROAD as sign-off's is.
EXTRACT_RUN = openroad -exit -no_splash -threads $(THREADS)

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
picture_shrink = magick $(1) -resize 75% -colors 8 -define png:exclude-chunks=date,time $(2)

# EQUIVALENCE
# The reference and the netlist copy lose the scan outputs, scan_en is held
# low, and the checker runs in a real folder with its inputs one level down.
EQCHECK := eqcheck
EQCHECK_BUDGET_S := 3600

# The netlist copy loses the scan outputs, as the reference does, so that the
# two have the same ports.
strip_scan_out = sed -e 's/\bscan_out, *//; s/, *scan_out\b//' \
  -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/'

define equivalence_run
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(if $(STREAM_COUNT),-G STREAM_COUNT=$(STREAM_COUNT)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	$(strip_scan_out) $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/st
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml
endef

# RTL AGAINST A RELEASE
# The release's reference is proven against a synthesis of the current RTL,
# with registers free, from all three resets held low for three cycles. The
# argument is the check's real folder, which holds the list of released
# sources and the synthesis. A reference or job that cannot be written exits
# 9, apart from the checker's own codes, and a run past the budget is ended.
HISTORY_EQ_BUDGET_S ?= 1200

define history_proof
( cd $(1) && mkdir -p proof/in && \
  $(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
    --remove-port scan_out --findings proof/in/findings.txt -o proof/in/ref.v $$(cat released_sources.txt) && \
  $(strip_scan_out) synth/$(DESIGN_TOP).v > proof/in/net.v && \
  cp -r synth/stages proof/in/st && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
    echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(EQ_LIBS))]"; \
    echo "mode: reset"; \
    echo "registers: free"; \
    echo "reset: {rst_n: 0, pf_rst_n: 0, cfg_rst_n: 0}"; \
    echo "reset_cycles: 3"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "constants: {scan_en: 0}"; \
    echo "hints: ['in/st']"; \
    echo "threads: $(THREADS)"; \
    echo "budget_wall_s: $(HISTORY_EQ_BUDGET_S)"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; } > proof/job.yaml || exit 9; \
  cd proof && timeout $$(($(HISTORY_EQ_BUDGET_S) + 600)) $(EQCHECK) --config job.yaml )
endef

# SIMULATION
# The project's checks run generated benches on gate-level netlists in four
# states. The bench's top module is the argument, and the file list is
# appended to the command.
SIM := poppy
gate_sim = $(SIM) sim --top $(1) --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -f

# The RTL comparison runs its seeds side by side, one thread each.
history_sim = $(SIM) sim --top $(1) --threads 1 --build-threads 1 --timescale 1ns/1ps -f

# TOOLS ON THE MACHINE
REQUIRED_TOOLS := make python3 signoff verilator openroad klayout $(SYNTH) $(PNR) $(EQCHECK)

.PHONY: tools-present
tools-present:
	@missing=0; \
	for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	test $$missing -eq 0
