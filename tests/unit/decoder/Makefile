ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/decoder/unit
SOURCES := $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/rtl/tjd_decoder_acs.sv $(ROOT)/rtl/tjd_decoder.sv $(ROOT)/tests/unit/decoder/tjd_decoder_tb.sv
SEED ?= 1
PASSES ?= 12
# The four-state simulator of the team, behind its wrapper in tools/
SIMULATE := $(ROOT)/tools/simulate

TRACES := $(ROOT)/build/decoder/trace
# Model jobs: the default job, a strong power ratio with more noise, and a noisy two-iteration job
TRACE_JOBS := default:--seed=1 ratio:--seed=2,--ratio=-8,--noise=20 noisy:--seed=3,--noise=40,--iterations=2

.PHONY: all verilator four-state trace lint clean

all: lint verilator four-state trace

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tjd_decoder $(filter $(ROOT)/rtl/%,$(SOURCES))

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTH --top-module tjd_decoder_tb -Mdir $(BUILD)/verilator -o tjd_decoder_tb $(SOURCES)
	$(BUILD)/verilator/tjd_decoder_tb +seed=$(SEED) +passes=$(PASSES) | tee $(BUILD)/verilator.log
	grep -q "^DECODER PASS" $(BUILD)/verilator.log

four-state:
	mkdir -p $(BUILD)
	cd $(BUILD) && $(SIMULATE) tjd_decoder_tb - --timescale 1ns/1ps $(SOURCES) +seed=$(SEED) +passes=$(PASSES) > $(BUILD)/four_state.log; \
	  status=$$?; tail -n 3 $(BUILD)/four_state.log; test $$status -eq 0
	grep -q "^DECODER PASS" $(BUILD)/four_state.log

trace: verilator
	set -e; for job in $(TRACE_JOBS); do \
	  name=$${job%%:*}; options=$$(echo $${job#*:} | tr ',' ' '); \
	  cd $(ROOT) && python3 -m model.trace $(TRACES)/$$name $$options; \
	  $(BUILD)/verilator/tjd_decoder_tb +trace=$(TRACES)/$$name | tee $(BUILD)/trace_$$name.log; \
	  grep -q "^DECODER PASS" $(BUILD)/trace_$$name.log; \
	  cd $(BUILD) && $(SIMULATE) tjd_decoder_tb - --timescale 1ns/1ps $(SOURCES) +trace=$(TRACES)/$$name > $(BUILD)/trace_four_state_$$name.log; \
	  grep -q "^DECODER PASS" $(BUILD)/trace_four_state_$$name.log; \
	done

clean:
	rm -rf $(BUILD)
