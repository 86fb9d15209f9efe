# A failing simulator must fail its recipe even where its output goes through tee
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(abspath ../../..)
include $(ROOT)/tools/flow.mk
.DEFAULT_GOAL := all
BUILD := $(ROOT)/build/bmu/unit
TRACES := $(ROOT)/build/bmu/trace
RTL := $(ROOT)/rtl/tjd_pkg.sv $(ROOT)/rtl/tjd_clock_gate.sv $(ROOT)/rtl/tjd_burst_position.sv \
  $(ROOT)/rtl/tjd_reestimator.sv $(ROOT)/rtl/tjd_bmu.sv
# The clock gates' library cell, from the top bench's behavioral model
CELLS := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv
SOURCES := $(CELLS) $(RTL) $(ROOT)/tests/unit/bmu/tjd_bmu_tb.sv

# Model jobs as name:options of the trace command, and runs as job:plusargs
JOBS := default:--seed=1 \
        strong:--seed=2,--ratio=-10,--shift=0,--noise=20 \
        coarse:--seed=3,--ratio=7,--shift=12,--iterations=3 \
        middle:--seed=4,--ratio=3,--shift=8,--noise=40,--iterations=2 \
        fine:--seed=5,--ratio=-4,--shift=2,--iterations=2 \
        odd:--seed=6,--ratio=10,--shift=11,--noise=30,--iterations=2
RUNS := default:+lag=6,+burst_budget=305 \
        strong:+ratio=-10,+shift=0,+lag=3,+stall=30 \
        coarse:+ratio=7,+shift=12,+iterations=3,+lag=7,+pace=2 \
        middle:+ratio=3,+shift=8,+iterations=2,+lag=5,+stall=10 \
        fine:+ratio=-4,+shift=2,+iterations=2,+lag=6,+reset_iteration=2,+reset_cycle=1500 \
        odd:+ratio=10,+shift=11,+iterations=2,+lag=6,+reset_iteration=1,+reset_cycle=2000
# The half-rate build, as at eight detector units, with the detector's pace of a step every second cycle
HALF_RUNS := default:+lag=4,+pace=2,+burst_budget=601 \
             strong:+ratio=-10,+shift=0,+lag=3,+pace=2,+stall=20 \
             coarse:+ratio=7,+shift=12,+iterations=3,+lag=5 \
             odd:+ratio=10,+shift=11,+iterations=2,+lag=4,+pace=2,+reset_iteration=1,+reset_cycle=3000

.PHONY: all lint traces two-state four-state clean

all: lint two-state four-state

lint:
	$(call lint_rtl,bmu,tjd_bmu,$(CELLS) $(RTL))
	$(call lint_rtl,bmu,tjd_bmu,$(CELLS) $(RTL),HALF_RATE=1)
	$(call lint_synthesis,tjd_bmu,$(CELLS) $(RTL))

traces:
	set -e; for job in $(JOBS); do \
	  name=$${job%%:*}; options=$$(echo $${job#*:} | tr ',' ' '); \
	  cd $(ROOT) && python3 -m model.trace $(TRACES)/$$name $$options; \
	done

two-state: traces
	mkdir -p $(BUILD)
	$(call build_two_state,bmu,tjd_bmu_tb,$(BUILD)/two_state,$(SOURCES),HALF_RATE=0)
	$(call build_two_state,bmu,tjd_bmu_tb,$(BUILD)/two_state_half,$(SOURCES),HALF_RATE=1)
	set -e; for run in $(RUNS); do \
	  name=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); \
	  $(BUILD)/two_state/tjd_bmu_tb +trace=$(TRACES)/$$name $$plusargs | tee $(BUILD)/two_state_$$name.log; \
	  grep -q "^BMU PASS" $(BUILD)/two_state_$$name.log; \
	done
	set -e; for run in $(HALF_RUNS); do \
	  name=$${run%%:*}; plusargs=$$(echo $${run#*:} | tr ',' ' '); \
	  $(BUILD)/two_state_half/tjd_bmu_tb +trace=$(TRACES)/$$name $$plusargs | tee $(BUILD)/two_state_half_$$name.log; \
	  grep -q "^BMU PASS" $(BUILD)/two_state_half_$$name.log; \
	done

four-state: traces
	mkdir -p $(BUILD)
	cd $(BUILD) && $(call run_four_state,bmu,tjd_bmu_tb,$(SOURCES),HALF_RATE=0,1) +trace=$(TRACES)/default +lag=6 \
	  | tee $(BUILD)/four_state.log
	grep -q "^BMU PASS" $(BUILD)/four_state.log
	cd $(BUILD) && $(call run_four_state,bmu,tjd_bmu_tb,$(SOURCES),HALF_RATE=1,1) +trace=$(TRACES)/strong +ratio=-10 \
	  +shift=0 +lag=3 +pace=2 | tee $(BUILD)/four_state_half.log
	grep -q "^BMU PASS" $(BUILD)/four_state_half.log

clean:
	rm -rf $(BUILD) $(TRACES)
