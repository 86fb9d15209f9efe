ROOT := $(abspath ../../..)
include $(ROOT)/tools/flow.mk
.DEFAULT_GOAL := all
BUILD := $(ROOT)/build/detector/unit
TRACES := $(ROOT)/build/detector/trace
SOURCES := $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/tests/unit/detector/detector_test_pkg.sv \
           $(ROOT)/tests/unit/detector/tjd_bmu_standin.sv $(ROOT)/tb/cells/sg13g2_slgcp_1.sv $(ROOT)/rtl/tjd_clock_gate.sv \
           $(ROOT)/rtl/tjd_acs.sv $(ROOT)/rtl/tjd_detector.sv \
           $(ROOT)/tests/unit/detector/detector_tb.sv
LINT_FILES := $(ROOT)/tests/unit/detector/lint.vlt $(filter-out %/detector_tb.sv,$(SOURCES))

# Model jobs as name:options of the trace command
JOBS := default:--seed=1 \
        strong:--seed=2,--ratio=-10,--shift=0,--noise=20 \
        coarse:--seed=3,--ratio=7,--shift=12,--iterations=3 \
        quiet:--seed=4,--ratio=3,--shift=8,--noise=2,--iterations=2
SIZES := 16 8

.PHONY: all lint traces two-state four-state clean

all: lint two-state four-state

lint:
	set -e; for units in $(SIZES); do \
	  $(call lint_rtl,detector,tjd_detector,$(LINT_FILES),UNITS=$$units); \
	done

traces:
	set -e; for job in $(JOBS); do \
	  name=$${job%%:*}; options=$$(echo $${job#*:} | tr ',' ' '); \
	  cd $(ROOT) && python3 -m model.trace $(TRACES)/$$name $$options; \
	done

two-state: traces
	set -e; for units in $(SIZES); do \
	  mkdir -p $(BUILD); \
	  $(call build_two_state,detector,detector_tb,$(BUILD)/two_state$$units,$(SOURCES),UNITS=$$units) \
	    > $(BUILD)/build$$units.log; \
	  $(BUILD)/two_state$$units/detector_tb | tee $(BUILD)/random$$units.log; \
	  grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/random$$units.log; \
	  for job in $(JOBS); do \
	    name=$${job%%:*}; \
	    $(BUILD)/two_state$$units/detector_tb +trace=$(TRACES)/$$name | tee $(BUILD)/$$name$$units.log; \
	    grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/$$name$$units.log; \
	  done; \
	done

four-state: traces
	set -e; mkdir -p $(BUILD); cd $(BUILD); for units in $(SIZES); do \
	  $(call run_four_state,detector,detector_tb,$(SOURCES),UNITS=$$units,1) | tee $(BUILD)/four_state_random$$units.log; \
	  grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/four_state_random$$units.log; \
	  $(call run_four_state,detector,detector_tb,$(SOURCES),UNITS=$$units,1) +trace=$(TRACES)/default \
	    | tee $(BUILD)/four_state_default$$units.log; \
	  grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/four_state_default$$units.log; \
	done

clean:
	rm -rf $(BUILD) $(TRACES)
