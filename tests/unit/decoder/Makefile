ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/decoder/unit
SOURCES := $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/rtl/tjd_decoder_acs.sv $(ROOT)/rtl/tjd_decoder.sv $(ROOT)/tests/unit/decoder/tjd_decoder_tb.sv
SEED ?= 1
PASSES ?= 12

.PHONY: all verilator poppy lint clean

all: lint verilator poppy

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module tjd_decoder $(filter $(ROOT)/rtl/%,$(SOURCES))

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module tjd_decoder_tb -Mdir $(BUILD)/verilator -o tjd_decoder_tb $(SOURCES)
	$(BUILD)/verilator/tjd_decoder_tb +seed=$(SEED) +passes=$(PASSES) | tee $(BUILD)/verilator.log
	grep -q "^DECODER PASS" $(BUILD)/verilator.log

poppy:
	mkdir -p $(BUILD)
	cd $(BUILD) && poppy sim $(SOURCES) --top tjd_decoder_tb --seed $(SEED) +seed=$(SEED) +passes=$(PASSES) | tee $(BUILD)/poppy.log
	grep -q "^DECODER PASS" $(BUILD)/poppy.log

clean:
	rm -rf $(BUILD)
