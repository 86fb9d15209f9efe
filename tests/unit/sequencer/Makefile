ROOT := $(abspath ../../..)
include $(ROOT)/tools/flow.mk
.DEFAULT_GOAL := all
BUILD := $(ROOT)/build/sequencer
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,512x64 512x16 64x64 256x64,$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
SOURCES := $(MACROS) $(addprefix $(ROOT)/,$(shell cat files.f))

# Stand-in pass lengths for the budget run: 8 bursts of 305 cycles, and 470 per decoder pass
RUNS := +test=basic +test=stress+seed=1 +test=stress+seed=2 +test=reset+seed=3 +test=mbist+seed=4 +test=backpressure+seed=5 \
  +test=budget+detector_cycles=2439+decoder_cycles=469+decoder_jitter=0

.PHONY: all two-state four-state
all: two-state

$(BUILD)/obj/tb_sequencer: $(SOURCES)
	mkdir -p $(BUILD)
	$(call build_two_state,sequencer,tb_sequencer,$(BUILD)/obj,$(SOURCES)) > $(BUILD)/two_state_build.log 2>&1 \
	  || (tail -30 $(BUILD)/two_state_build.log; exit 1)

two-state: $(BUILD)/obj/tb_sequencer
	@set -e; for run in $(RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  $(BUILD)/obj/tb_sequencer $$args > $(BUILD)/run.log 2>&1 || true; \
	  grep -q "^TEST PASS" $(BUILD)/run.log || { cat $(BUILD)/run.log | tail -20; echo "FAIL $$args"; exit 1; }; \
	  grep "FIGURE\|TEST" $(BUILD)/run.log; \
	done

four-state:
	@set -e; mkdir -p $(BUILD); for run in $(RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  $(call run_four_state,sequencer,tb_sequencer,$(SOURCES)) $$args > $(BUILD)/four_state.log 2>&1 || true; \
	  grep -q "^TEST PASS" $(BUILD)/four_state.log || { tail -20 $(BUILD)/four_state.log; echo "FAIL $$args"; exit 1; }; \
	  grep "FIGURE\|TEST" $(BUILD)/four_state.log; \
	done
