RESET_SHIFT_DIR ?= $(BACKEND_DIR)
# --off-chain NAME,... for reset flops that no chain reaches, such as spare flops used in a metal-only change
RESET_SHIFT_ARGS ?=

.PHONY: reset-shift-sim reset-shift-sim-bad

# RESET IN SCAN SHIFT
# The final netlist with zero delays and with each corner's delays
reset-shift-sim: $(BACKEND_DIR)/eco.odb
	scripts/reset_shift_sim --netlist $(BACKEND_DIR)/eco.v $(RESET_SHIFT_ARGS) --out $(RESET_SHIFT_DIR)/reset_shift
	scripts/reset_shift_sim --netlist $(BACKEND_DIR)/eco.v $(RESET_SHIFT_ARGS) --sdf $(BACKEND_DIR)/eco_slow.sdf \
	  --out $(RESET_SHIFT_DIR)/reset_shift_slow
	scripts/reset_shift_sim --netlist $(BACKEND_DIR)/eco.v $(RESET_SHIFT_ARGS) --sdf $(BACKEND_DIR)/eco_fast.sdf \
	  --out $(RESET_SHIFT_DIR)/reset_shift_fast

# The copy with the bypass select tied must fail on the release, which then waits for the synchronizer
reset-shift-sim-bad: $(BACKEND_DIR)/eco.odb
	mkdir -p $(RESET_SHIFT_DIR)
	scripts/reset_shift_sim --netlist $(BACKEND_DIR)/eco.v $(RESET_SHIFT_ARGS) --plant tests/cases/reset_shift/bypass_select_tied.txt \
	  --out $(RESET_SHIFT_DIR)/reset_shift_bad > $(RESET_SHIFT_DIR)/reset_shift_bad.txt 2>&1; test $$? -eq 1
	grep -q 'planted S = .* at the bypass' $(RESET_SHIFT_DIR)/reset_shift_bad.txt
	grep -q 'part 1: the reset pins of [0-9]* flops were still low .* after rst_n rose' $(RESET_SHIFT_DIR)/reset_shift_bad.txt
	grep -q 'part 1 FAIL' $(RESET_SHIFT_DIR)/reset_shift_bad.txt
	@echo "reset_shift: part 3 PASS: the copy with the bypass select tied fails, its reset pins held low after rst_n rose"
