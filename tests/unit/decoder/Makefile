ROOT := $(abspath ../../..)
include $(ROOT)/tools/flow.mk
.DEFAULT_GOAL := all
BUILD := $(ROOT)/build/decoder/unit
SOURCES := $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/tb/cells/sg13g2_slgcp_1.sv $(ROOT)/rtl/tjd_clock_gate.sv $(ROOT)/rtl/tjd_decoder_acs.sv \
           $(ROOT)/rtl/tjd_decoder.sv $(ROOT)/tests/unit/decoder/tjd_decoder_tb.sv
SEED ?= 1
PASSES ?= 12

TRACES := $(ROOT)/build/decoder/trace
# Model jobs: the default job, a strong power ratio with more noise, and a noisy two-iteration job
TRACE_JOBS := default:--seed=1 ratio:--seed=2,--ratio=-8,--noise=20 noisy:--seed=3,--noise=40,--iterations=2

.PHONY: all two-state four-state trace lint clean

all: lint two-state four-state trace

lint:
	$(call lint_rtl,decoder,tjd_decoder,$(filter $(ROOT)/rtl/% $(ROOT)/tb/cells/%,$(SOURCES)))

two-state:
	mkdir -p $(BUILD)
	$(call build_two_state,decoder,tjd_decoder_tb,$(BUILD)/two_state,$(SOURCES))
	$(BUILD)/two_state/tjd_decoder_tb +seed=$(SEED) +passes=$(PASSES) | tee $(BUILD)/two_state.log
	grep -q "^DECODER PASS" $(BUILD)/two_state.log

four-state:
	mkdir -p $(BUILD)
	cd $(BUILD) && $(call run_four_state,decoder,tjd_decoder_tb,$(SOURCES),,1) +seed=$(SEED) +passes=$(PASSES) \
	  > $(BUILD)/four_state.log; \
	  status=$$?; tail -n 3 $(BUILD)/four_state.log; test $$status -eq 0
	grep -q "^DECODER PASS" $(BUILD)/four_state.log

trace: two-state
	set -e; for job in $(TRACE_JOBS); do \
	  name=$${job%%:*}; options=$$(echo $${job#*:} | tr ',' ' '); \
	  cd $(ROOT) && python3 -m model.trace $(TRACES)/$$name $$options; \
	  $(BUILD)/two_state/tjd_decoder_tb +trace=$(TRACES)/$$name | tee $(BUILD)/trace_$$name.log; \
	  grep -q "^DECODER PASS" $(BUILD)/trace_$$name.log; \
	  cd $(BUILD) && $(call run_four_state,decoder,tjd_decoder_tb,$(SOURCES),,1) +trace=$(TRACES)/$$name \
	    > $(BUILD)/trace_four_state_$$name.log; \
	  grep -q "^DECODER PASS" $(BUILD)/trace_four_state_$$name.log; \
	done

clean:
	rm -rf $(BUILD)
