# TOOLS
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# FOUR-STATE SIMULATION
XSIM := poppy sim --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 -nospecify

# STAGE COMMANDS
# synthesis: output folder, SDC, then the RTL files in order
run_synth = $(SYNTH) tools/synth.tcl $(1) $(2) $(3)
run_pnr = $(PNR) -exit $(1)
PLACE_HOOK := tools/hooks/place.tcl

# Warnings of the timer that mean a constraint named nothing or did nothing
SDC_MISS := STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-047[0-9]

# EQUIVALENCE
# The job runs in its own real folder with every input one level below, as the checker asks
EQUIV_DIR := $(FLOW_DIR)/equiv
EQUIV_BUDGET_S := 900

define run_equiv
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
$(SYNTH) ref --top marengo_tjd $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
python3 tools/equiv_netlist.py $(1) $(EQUIV_DIR)/in/netlist.v scan_out
cp -r $(FLOW_DIR)/synth_stages $(EQUIV_DIR)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: marengo_tjd" \
  "verilog_design2_top: marengo_tjd" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, fe_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "threads: 4" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml
endef

# Overflow of the final global route, the last figure of its congestion table
route_overflow = awk '/GRT-0096/ {table = 1} table && /^Total/ {print $$NF; exit}' $(1)

# TESTBENCH IN THE FOUR-STATE SIMULATOR
# Every run of the bench, from the project root, with the kit's SRAM models and the bench's clock-gate stand-in
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,512x64 512x16 64x64 256x64,$(firstword $(wildcard tb/models/RM_IHPSG13_1P_$(size)_c2_bm_bist.sv) \
    $(BENCH_SRAM)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)) tb/cells/sg13g2_slgcp_1.sv
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.replace(' ', '') for a in json.load(open('design.json'))['bench']['plusargs']))")
# clk's period from design.json, as sign-off gives it; PERIOD_NS=8.55 runs the bench at release 1.3's clock
PERIOD_NS ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

.PHONY: bench-xsim
bench-xsim:
	mkdir -p build/bench-xsim
	@status=0; for run in $(BENCH_RUNS); do \
	  log=build/bench-xsim/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
	  poppy sim --top marengo_tjd_tb --seed 1 --threads 4 +notimingchecks $(BENCH_MODELS) $(RTL_FILES) tb/marengo_tjd_tb.sv \
	    $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

# UNIT AND TOP BENCHES
# Lint and two-state builds in Verilator, four-state runs in the simulator, each with the bench's own options below.
# Parameters are given as NAME=VALUE.

# Lint: bench, top, files, parameters
lint_rtl = verilator --lint-only -Wall $(LINT_OPTIONS_$(1)) --top-module $(2) $(addprefix -G,$(4)) $(3)
lint_synthesis = $(SYNTH) lint --top $(1) --rules chip $(2)

# Two-state build: bench, top, build folder, files, parameters; the binary is FOLDER/TOP
build_two_state = verilator --binary --timing $(TWO_STATE_OPTIONS_$(1)) --top-module $(2) -Mdir $(3) $(addprefix -G,$(5)) \
  -o $(2) $(4)
two_state_seed = +verilator+seed+$(1)

# Four-state run: bench, top, files, parameters, seed
run_four_state = poppy sim $(FOUR_STATE_OPTIONS_$(1)) --top $(2) $(if $(5),--seed $(5)) $(addprefix -G,$(4)) $(3)

# Unused bits of the branch-metric unit are the low sum bits that the metric shift and the soft symbols drop by
# definition, and the reset that the assertions read beside the registers
LINT_OPTIONS_bmu := -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET
LINT_OPTIONS_decoder := -Wno-UNUSEDPARAM

TWO_STATE_OPTIONS_bmu := --assert -j 4 -Wno-fatal -Wno-WIDTH
TWO_STATE_OPTIONS_decoder := --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTH
# Loops are not unrolled, because the detector bench's reference recursions would unroll into tens of megabytes of C++
TWO_STATE_OPTIONS_detector := -j 4 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style
TWO_STATE_OPTIONS_io := --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique -j 4
TWO_STATE_OPTIONS_sequencer := --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
TWO_STATE_OPTIONS_top := -j 4 -Wno-fatal -Wno-lint -Wno-style

FOUR_STATE_OPTIONS_bmu := --threads 4 +notimingchecks -nospecify
FOUR_STATE_OPTIONS_decoder := --threads 4 +notimingchecks -nospecify --timescale 1ns/1ps
FOUR_STATE_OPTIONS_detector := --threads 4
FOUR_STATE_OPTIONS_io := --timescale 1ns/1ps
FOUR_STATE_OPTIONS_sequencer := -DFUNCTIONAL
