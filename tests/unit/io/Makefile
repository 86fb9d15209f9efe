# Unit tests of the job input, result output and memory BIST

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/io/unit
RTL := $(ROOT)/rtl
PYTHON ?= python3
SEED ?= 1
THREADS ?= 4

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  -j $(THREADS) --Mdir

JOB_INPUT_FILES := $(RTL)/tjd_pkg.sv $(RTL)/tjd_job_input.sv tb_job_input.sv
RESULT_OUTPUT_FILES := $(RTL)/tjd_pkg.sv $(RTL)/tjd_result_output.sv tb_result_output.sv
MBIST_FILES := $(RTL)/tjd_sync.sv $(RTL)/tjd_mbist.sv tb_mbist.sv

.PHONY: all job_input result_output mbist poppy clean

all: job_input result_output mbist

$(BUILD)/vectors-$(SEED)/input_count.hex: input_cases.py $(ROOT)/model/tjd_model.py
	$(PYTHON) input_cases.py $(BUILD)/vectors-$(SEED) --seed $(SEED)

$(BUILD)/vectors-$(SEED)/result_count.hex: result_cases.py $(ROOT)/model/tjd_model.py
	$(PYTHON) result_cases.py $(BUILD)/vectors-$(SEED) --seed $(SEED)

job_input: $(BUILD)/vectors-$(SEED)/input_count.hex
	verilator $(VERILATOR_FLAGS) $(BUILD)/job_input --top-module tb_job_input $(JOB_INPUT_FILES)
	$(BUILD)/job_input/Vtb_job_input +vectors=$(BUILD)/vectors-$(SEED) +verilator+seed+$(SEED)

result_output: $(BUILD)/vectors-$(SEED)/result_count.hex
	verilator $(VERILATOR_FLAGS) $(BUILD)/result_output --top-module tb_result_output $(RESULT_OUTPUT_FILES)
	$(BUILD)/result_output/Vtb_result_output +vectors=$(BUILD)/vectors-$(SEED) +verilator+seed+$(SEED)

mbist:
	verilator $(VERILATOR_FLAGS) $(BUILD)/mbist --top-module tb_mbist $(MBIST_FILES)
	$(BUILD)/mbist/Vtb_mbist +verilator+seed+$(SEED)

# Four-state runs of the same benches
poppy: $(BUILD)/vectors-$(SEED)/input_count.hex $(BUILD)/vectors-$(SEED)/result_count.hex
	poppy sim --timescale 1ns/1ps --top tb_job_input --seed $(SEED) $(JOB_INPUT_FILES) +vectors=$(BUILD)/vectors-$(SEED)
	poppy sim --timescale 1ns/1ps --top tb_result_output --seed $(SEED) $(RESULT_OUTPUT_FILES) +vectors=$(BUILD)/vectors-$(SEED)
	poppy sim --timescale 1ns/1ps --top tb_mbist --seed $(SEED) $(MBIST_FILES)

clean:
	rm -rf $(BUILD)
