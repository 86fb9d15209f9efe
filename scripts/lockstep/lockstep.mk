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

# LOCKSTEP OF RELEASE 1.3 AGAINST RELEASE 1.2
# make lockstep-eco2 [LOCKSTEP_ECO2_RTL=DIR] runs release 1.3's copy beside release 1.2 with its own testbench, cases
# and runs from the tree around DIR. Bit 30 of the quality beats is set aside and its changes counted per user.
LOCKSTEP_ECO2_DIR := build/lockstep-eco2
LOCKSTEP_ECO2_RTL ?= build/eco2/src/rtl
LOCKSTEP_ECO2_COMMIT ?= f5a04a1
LOCKSTEP_ECO2_RUN = VERILATOR_OPTIONS='$(TWO_STATE_OPTIONS_top)' scripts/lockstep/run.sh --taps-held \
  --commit $(LOCKSTEP_ECO2_COMMIT) --rtl $(LOCKSTEP_ECO2_RTL)

# The ECO's copy is made only when it is the one compared
LOCKSTEP_ECO2_SOURCE := $(if $(filter build/eco2/src/rtl build/eco2/src/rtl/,$(LOCKSTEP_ECO2_RTL)),eco2-src)

.PHONY: lockstep-eco2 lockstep-eco2-bad

lockstep-eco2: $(LOCKSTEP_ECO2_SOURCE)
	$(LOCKSTEP_ECO2_RUN) --seeds '$(LOCKSTEP_SEEDS)' --out $(LOCKSTEP_ECO2_DIR)

# Each patched copy must fail, naming the pin and, on m_axis_tdata, the beat and the bits that differ.
# The idle LLR store address changes no data, so the bench itself passes on it.
lockstep-eco2-bad: $(LOCKSTEP_ECO2_SOURCE)
	$(LOCKSTEP_ECO2_RUN) --patch tests/cases/lockstep/taps_held_data_beat.patch --runs +test=workload \
	  --out $(LOCKSTEP_ECO2_DIR)-bad-data-beat; test $$? -eq 1
	grep -Eq 'LOCKSTEP DIFF m_axis_tdata beat (3|13) bits 40000000 ' $(LOCKSTEP_ECO2_DIR)-bad-data-beat/test_workload.log
	$(LOCKSTEP_ECO2_RUN) --patch tests/cases/lockstep/taps_held_bit29.patch --runs +test=workload \
	  --out $(LOCKSTEP_ECO2_DIR)-bad-bit29; test $$? -eq 1
	grep -q 'LOCKSTEP DIFF m_axis_tdata beat 2 bits 20000000 ' $(LOCKSTEP_ECO2_DIR)-bad-bit29/test_workload.log
	$(LOCKSTEP_ECO2_RUN) --patch tests/cases/lockstep/taps_held_read_enable.patch --runs +test=workload \
	  --out $(LOCKSTEP_ECO2_DIR)-bad-read-enable; test $$? -eq 1
	grep -Eq 'LOCKSTEP DIFF u_bb[01].A_MEN ' $(LOCKSTEP_ECO2_DIR)-bad-read-enable/test_workload.log
	$(LOCKSTEP_ECO2_RUN) --patch tests/cases/lockstep/sram_idle_address.patch --runs +test=workload \
	  --out $(LOCKSTEP_ECO2_DIR)-bad-idle-address; test $$? -eq 1
	grep -Eq 'LOCKSTEP DIFF u_llr_(apr|det)[01].A_ADDR ' $(LOCKSTEP_ECO2_DIR)-bad-idle-address/test_workload.log
	grep -q '^BENCH PASS' $(LOCKSTEP_ECO2_DIR)-bad-idle-address/test_workload.log
