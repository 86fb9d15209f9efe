ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/decoder/unit
SOURCES := $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/rtl/tjd_decoder_acs.sv $(ROOT)/rtl/tjd_decoder.sv $(ROOT)/tests/unit/decoder/tjd_decoder_tb.sv
SEED ?= 1
PASSES ?= 12

TRACES := $(ROOT)/build/decoder/trace
# Model jobs: the default job, a strong power ratio with more noise, and a noisy two-iteration job
TRACE_JOBS := default:--seed=1 ratio:--seed=2,--ratio=-8,--noise=20 noisy:--seed=3,--noise=40,--iterations=2

.PHONY: all verilator poppy trace lint clean

all: lint verilator poppy trace

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tjd_decoder $(filter $(ROOT)/rtl/%,$(SOURCES))

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTH --top-module tjd_decoder_tb -Mdir $(BUILD)/verilator -o tjd_decoder_tb $(SOURCES)
	$(BUILD)/verilator/tjd_decoder_tb +seed=$(SEED) +passes=$(PASSES) | tee $(BUILD)/verilator.log
	grep -q "^DECODER PASS" $(BUILD)/verilator.log

poppy:
	mkdir -p $(BUILD)
	cd $(BUILD) && poppy sim --timescale 1ns/1ps $(SOURCES) --top tjd_decoder_tb --seed $(SEED) +seed=$(SEED) +passes=$(PASSES) > $(BUILD)/poppy.log; \
	  status=$$?; tail -n 3 $(BUILD)/poppy.log; test $$status -eq 0
	grep -q "^DECODER PASS" $(BUILD)/poppy.log

trace: verilator
	set -e; for job in $(TRACE_JOBS); do \
	  name=$${job%%:*}; options=$$(echo $${job#*:} | tr ',' ' '); \
	  cd $(ROOT) && python3 -m model.trace $(TRACES)/$$name $$options; \
	  $(BUILD)/verilator/tjd_decoder_tb +trace=$(TRACES)/$$name | tee $(BUILD)/trace_$$name.log; \
	  grep -q "^DECODER PASS" $(BUILD)/trace_$$name.log; \
	  cd $(BUILD) && poppy sim --timescale 1ns/1ps $(SOURCES) --top tjd_decoder_tb +trace=$(TRACES)/$$name > $(BUILD)/trace_poppy_$$name.log; \
	  grep -q "^DECODER PASS" $(BUILD)/trace_poppy_$$name.log; \
	done

clean:
	rm -rf $(BUILD)
