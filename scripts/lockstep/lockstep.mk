# LOCKSTEP AGAINST RELEASE 1.1
# Every bench run drives the working tree's RTL and release 1.1's together, and every port and SRAM macro pin is
# compared in every cycle: make lockstep [LOCKSTEP_RTL=DIR], where DIR is the rtl/ folder of another checkout
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RTL ?= rtl
# Release 1.1 as folded into the main sources
LOCKSTEP_COMMIT ?= 4f3101d
# Each run is repeated from random register and memory contents with these seeds
LOCKSTEP_SEEDS ?= 1 2
LOCKSTEP_RUN = VERILATOR_OPTIONS='$(TWO_STATE_OPTIONS_top)' scripts/lockstep/run.sh --commit $(LOCKSTEP_COMMIT)

.PHONY: lockstep lockstep-bad

lockstep:
	$(LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL) --seeds '$(LOCKSTEP_SEEDS)' --out $(LOCKSTEP_DIR)

# Each patched copy of the RTL must fail, naming a pin that it changes.
# The open SRAM gate changes no data, so the bench itself passes on it.
lockstep-bad:
	$(LOCKSTEP_RUN) --patch tests/cases/lockstep/capture_always.patch --runs +test=workload \
	  --out $(LOCKSTEP_DIR)-bad-capture; test $$? -eq 1
	grep -q 'LOCKSTEP DIFF u_fwd_lo.A_ADDR' $(LOCKSTEP_DIR)-bad-capture/test_workload.log
	$(LOCKSTEP_RUN) --patch tests/cases/lockstep/sram_gate_open.patch --runs +test=workload \
	  --out $(LOCKSTEP_DIR)-bad-gate; test $$? -eq 1
	grep -q 'LOCKSTEP DIFF u_bb0.A_CLK edges' $(LOCKSTEP_DIR)-bad-gate/test_workload.log
	grep -q '^BENCH PASS' $(LOCKSTEP_DIR)-bad-gate/test_workload.log
