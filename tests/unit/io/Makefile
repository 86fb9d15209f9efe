# Unit tests of the job input, result output and memory BIST

ROOT := $(abspath ../../..)
include $(ROOT)/tools/flow.mk
.DEFAULT_GOAL := all
BUILD := $(ROOT)/build/io/unit
RTL := $(ROOT)/rtl
PYTHON ?= python3
SEED ?= 1

GATE_FILES := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv $(RTL)/tjd_clock_gate.sv
JOB_INPUT_FILES := $(GATE_FILES) $(RTL)/tjd_pkg.sv $(RTL)/tjd_job_input.sv tb_job_input.sv
RESULT_OUTPUT_FILES := $(GATE_FILES) $(RTL)/tjd_pkg.sv $(RTL)/tjd_result_output.sv tb_result_output.sv
MBIST_FILES := $(GATE_FILES) $(RTL)/tjd_sync.sv $(RTL)/tjd_mbist.sv tb_mbist.sv

.PHONY: all job_input result_output mbist four-state clean

all: job_input result_output mbist

$(BUILD)/vectors-$(SEED)/input_count.hex: input_cases.py $(ROOT)/model/tjd_model.py
	$(PYTHON) input_cases.py $(BUILD)/vectors-$(SEED) --seed $(SEED)

$(BUILD)/vectors-$(SEED)/result_count.hex: result_cases.py $(ROOT)/model/tjd_model.py
	$(PYTHON) result_cases.py $(BUILD)/vectors-$(SEED) --seed $(SEED)

job_input: $(BUILD)/vectors-$(SEED)/input_count.hex
	$(call build_two_state,io,tb_job_input,$(BUILD)/job_input,$(JOB_INPUT_FILES))
	$(BUILD)/job_input/tb_job_input +vectors=$(BUILD)/vectors-$(SEED) $(call two_state_seed,$(SEED))

result_output: $(BUILD)/vectors-$(SEED)/result_count.hex
	$(call build_two_state,io,tb_result_output,$(BUILD)/result_output,$(RESULT_OUTPUT_FILES))
	$(BUILD)/result_output/tb_result_output +vectors=$(BUILD)/vectors-$(SEED) $(call two_state_seed,$(SEED))

mbist:
	@mkdir -p $(BUILD)
	$(call build_two_state,io,tb_mbist,$(BUILD)/mbist,$(MBIST_FILES))
	$(BUILD)/mbist/tb_mbist $(call two_state_seed,$(SEED))

# Four-state runs of the same benches
four-state: $(BUILD)/vectors-$(SEED)/input_count.hex $(BUILD)/vectors-$(SEED)/result_count.hex
	$(call run_four_state,io,tb_job_input,$(JOB_INPUT_FILES),,$(SEED)) +vectors=$(BUILD)/vectors-$(SEED)
	$(call run_four_state,io,tb_result_output,$(RESULT_OUTPUT_FILES),,$(SEED)) +vectors=$(BUILD)/vectors-$(SEED)
	$(call run_four_state,io,tb_mbist,$(MBIST_FILES),,$(SEED))

clean:
	rm -rf $(BUILD)
