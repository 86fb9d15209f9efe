# LOCKSTEP AGAINST RELEASE 2.0
# make lockstep [LOCKSTEP_RTL=DIR] runs the RTL of DIR beside release 2.0's in every bench run
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RTL ?= rtl
# Release 2.0 is this commit's export
LOCKSTEP_COMMIT ?= ed31fe0
# Each run is repeated from random register and memory contents with these seeds
LOCKSTEP_SEEDS ?= 1 2
LOCKSTEP_RUN = VERILATOR_OPTIONS='$(TWO_STATE_OPTIONS_top)' scripts/lockstep/run.sh --commit $(LOCKSTEP_COMMIT)
LOCKSTEP_CASES := tests/cases/lockstep

.PHONY: lockstep lockstep-bad

lockstep:
	$(LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL) --seeds '$(LOCKSTEP_SEEDS)' --out $(LOCKSTEP_DIR)

# PLANTED FAULTS
# The ECO patch on the folded tree, where it is applied already, must stop the check as one that cannot run.
# Each patched copy of the RTL must fail, naming the pin and, on m_axis_tdata, the beat and the bits.
# The open SRAM gate and the idle LLR store address change no data, so the bench itself passes on them.
lockstep-bad:
	VERILATOR_OPTIONS='$(TWO_STATE_OPTIONS_top)' scripts/lockstep/run.sh --commit 8c00002 \
	  --eco-patch 4b42220:eco/marengo_tjd_eco2.patch --out $(LOCKSTEP_DIR)-bad-reference \
	  > $(LOCKSTEP_DIR)-bad-reference.log 2>&1; test $$? -eq 2
	grep -m 1 'does not apply' $(LOCKSTEP_DIR)-bad-reference.log
	$(LOCKSTEP_RUN) --patch $(LOCKSTEP_CASES)/capture_always.patch --runs +test=workload --seeds 1 \
	  --out $(LOCKSTEP_DIR)-bad-capture; test $$? -eq 1
	grep -m 1 'LOCKSTEP DIFF u_fwd_lo.A_ADDR ' $(LOCKSTEP_DIR)-bad-capture/test_workload.log
	grep -m 1 'LOCKSTEP DIFF u_fwd_lo.A_ADDR ' $(LOCKSTEP_DIR)-bad-capture/test_workload_seed1.log
	$(LOCKSTEP_RUN) --patch $(LOCKSTEP_CASES)/sram_gate_open.patch --runs +test=workload \
	  --out $(LOCKSTEP_DIR)-bad-gate; test $$? -eq 1
	grep -m 1 'LOCKSTEP DIFF u_bb0.A_CLK edges ' $(LOCKSTEP_DIR)-bad-gate/test_workload.log
	grep -q '^BENCH PASS' $(LOCKSTEP_DIR)-bad-gate/test_workload.log
	$(LOCKSTEP_RUN) --patch $(LOCKSTEP_CASES)/taps_held_data_beat.patch --runs +test=workload \
	  --out $(LOCKSTEP_DIR)-bad-data-beat; test $$? -eq 1
	grep -m 1 -E 'LOCKSTEP DIFF m_axis_tdata beat (3|13) bits 40000000 ' $(LOCKSTEP_DIR)-bad-data-beat/test_workload.log
	$(LOCKSTEP_RUN) --patch $(LOCKSTEP_CASES)/taps_held_bit29.patch --runs +test=workload \
	  --out $(LOCKSTEP_DIR)-bad-bit29; test $$? -eq 1
	grep -m 1 'LOCKSTEP DIFF m_axis_tdata beat 2 bits 20000000 ' $(LOCKSTEP_DIR)-bad-bit29/test_workload.log
	$(LOCKSTEP_RUN) --patch $(LOCKSTEP_CASES)/taps_held_read_enable.patch --runs +test=workload \
	  --out $(LOCKSTEP_DIR)-bad-read-enable; test $$? -eq 1
	grep -m 1 -E 'LOCKSTEP DIFF u_bb[01].A_MEN ' $(LOCKSTEP_DIR)-bad-read-enable/test_workload.log
	$(LOCKSTEP_RUN) --patch $(LOCKSTEP_CASES)/sram_idle_address.patch --runs +test=workload \
	  --out $(LOCKSTEP_DIR)-bad-idle-address; test $$? -eq 1
	grep -m 1 -E 'LOCKSTEP DIFF u_llr_(apr|det)[01].A_ADDR ' $(LOCKSTEP_DIR)-bad-idle-address/test_workload.log
	grep -q '^BENCH PASS' $(LOCKSTEP_DIR)-bad-idle-address/test_workload.log
