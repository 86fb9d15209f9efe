# Top-level testbench on the RTL in the two-state simulator: make -C tb [RUNS="+test=workload ..."] [SOURCE_ROOT=DIR]
ROOT := $(abspath ..)
include $(ROOT)/tools/flow.mk
.DEFAULT_GOAL := all
BUILD := $(ROOT)/build/verif
# Another checkout's RTL, such as an export of a commit, can stand in for the working tree
SOURCE_ROOT ?= $(ROOT)
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# A macro model of the project's own in tb/models takes the place of the kit's
MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,512x64 512x16 64x64 256x64,$(firstword $(wildcard $(ROOT)/tb/models/RM_IHPSG13_1P_$(size)_c2_bm_bist.sv) \
    $(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v))
DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('$(SOURCE_ROOT)/design.json'))['files']))")
SOURCES := $(MACROS) $(ROOT)/tb/cells/sg13g2_slgcp_1.sv $(wildcard $(addprefix $(SOURCE_ROOT)/,$(DESIGN))) $(ROOT)/tb/marengo_tjd_tb.sv
RUNS ?= $(shell python3 -c "import json; print(' '.join(a.replace(' ', '') for a in json.load(open('$(ROOT)/design.json'))['bench']['plusargs']))")
PERIOD := +period_ns=8.55

.PHONY: all two-state cases
all: two-state

$(BUILD)/obj/marengo_tjd_tb: $(SOURCES)
	mkdir -p $(BUILD)
	$(call build_two_state,top,marengo_tjd_tb,$(BUILD)/obj,$(SOURCES)) > $(BUILD)/two_state_build.log 2>&1 \
	  || (tail -30 $(BUILD)/two_state_build.log; exit 1)

# Runs from the project root, as the case files are read from tests/cases
two-state: $(BUILD)/obj/marengo_tjd_tb
	@cd $(ROOT); status=0; for run in $(RUNS); do \
	  log=$(BUILD)/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
	  /usr/bin/time -f "%e s" -o $$log.time $(BUILD)/obj/marengo_tjd_tb $$run $(PERIOD) > $$log 2>&1 || true; \
	  if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS'; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$run $$(cat $$log.time) $$(grep -h FIGURE $$log | tr '\n' ' ')"; \
	done; exit $$status

cases:
	cd $(ROOT) && python3 -m model.gen_cases
