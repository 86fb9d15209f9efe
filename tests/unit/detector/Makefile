ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/detector/unit
TRACES := $(ROOT)/build/detector/trace
SOURCES := $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/tests/unit/detector/detector_test_pkg.sv \
           $(ROOT)/tests/unit/detector/tjd_bmu_standin.sv $(ROOT)/rtl/tjd_acs.sv $(ROOT)/rtl/tjd_detector.sv \
           $(ROOT)/tests/unit/detector/detector_tb.sv

# Model jobs as name:options of the trace command
JOBS := default:--seed=1 \
        strong:--seed=2,--ratio=-10,--shift=0,--noise=20 \
        coarse:--seed=3,--ratio=7,--shift=12,--iterations=3 \
        quiet:--seed=4,--ratio=3,--shift=8,--noise=2,--iterations=2
SIZES := 16 8

.PHONY: all lint traces verilator poppy clean

all: lint verilator poppy

lint:
	set -e; for units in $(SIZES); do \
	  verilator --lint-only -Wall -GUNITS=$$units --top-module tjd_detector $(ROOT)/tests/unit/detector/lint.vlt \
	    $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/tests/unit/detector/detector_test_pkg.sv \
	    $(ROOT)/tests/unit/detector/tjd_bmu_standin.sv $(ROOT)/rtl/tjd_acs.sv $(ROOT)/rtl/tjd_detector.sv; \
	done

traces:
	set -e; for job in $(JOBS); do \
	  name=$${job%%:*}; options=$$(echo $${job#*:} | tr ',' ' '); \
	  cd $(ROOT) && python3 -m model.trace $(TRACES)/$$name $$options; \
	done

# Loops are not unrolled, because the reference recursions would unroll into tens of megabytes of C++
verilator: traces
	set -e; for units in $(SIZES); do \
	  mkdir -p $(BUILD); \
	  verilator --binary --timing -j 4 --unroll-count 1 -Wno-fatal -Wno-lint -Wno-style -GUNITS=$$units --top-module detector_tb \
	    -Mdir $(BUILD)/verilator$$units -o detector_tb $(SOURCES) > $(BUILD)/build$$units.log; \
	  $(BUILD)/verilator$$units/detector_tb | tee $(BUILD)/random$$units.log; \
	  grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/random$$units.log; \
	  for job in $(JOBS); do \
	    name=$${job%%:*}; \
	    $(BUILD)/verilator$$units/detector_tb +trace=$(TRACES)/$$name | tee $(BUILD)/$$name$$units.log; \
	    grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/$$name$$units.log; \
	  done; \
	done

poppy: traces
	set -e; mkdir -p $(BUILD); cd $(BUILD); for units in $(SIZES); do \
	  poppy sim $(SOURCES) --top detector_tb -G UNITS=$$units --threads 4 --seed 1 | tee $(BUILD)/poppy_random$$units.log; \
	  grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/poppy_random$$units.log; \
	  poppy sim $(SOURCES) --top detector_tb -G UNITS=$$units --threads 4 --seed 1 +trace=$(TRACES)/default \
	    | tee $(BUILD)/poppy_default$$units.log; \
	  grep -q "^DETECTOR UNIT TEST PASS" $(BUILD)/poppy_default$$units.log; \
	done

clean:
	rm -rf $(BUILD) $(TRACES)
