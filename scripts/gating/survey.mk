# CLOCK-GATING SURVEY
# Enable groups of the RTL's registers and their load shares in the workload run, priced with a sign-off run's
# power table: make gating-survey GATING_RUN=NAME GATING_SIGNOFF=DIR, where DIR holds the power/ folder of release 1.1's
# sign-off run (make signoff at commit ddc6482 writes it to build/signoff/marengo_tjd_eco1).
# The survey's files are remade only by removing GATING_DIR, since they follow a commit, not the working tree.
GATING_DIR := build/gating-survey
GATING_RUN ?= signoff-9
GATING_SIGNOFF ?= build/signoff/marengo_tjd_eco1
GATING_MODELS = $(filter-out tb/cells/%,$(BENCH_MODELS))
# The plan's survey is of release 1.1's RTL, as folded into the main sources
GATING_COMMIT ?= 4f3101d
GATING_SRC := $(GATING_DIR)/src
GATING_RTL = $(addprefix $(GATING_SRC)/,$(shell git show $(GATING_COMMIT):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))

.PHONY: gating-survey

$(GATING_DIR)/survey.json: scripts/gating/survey.ys.in flow/kit.tcl
	rm -rf $(GATING_SRC) && mkdir -p $(GATING_SRC)
	git archive $(GATING_COMMIT) rtl | tar -x -C $(GATING_SRC)
	sed -e "s|@STDLIB@|$(firstword $(SLOW_LIBS))|" \
	  -e "s|@SRAMLIBS@|$(foreach lib,$(wordlist 2,99,$(SLOW_LIBS)),read_liberty -lib $(lib)\n)|" \
	  -e "s|@RTL@|$(GATING_RTL)|" -e "s|@OUT@|$(GATING_DIR)|g" $< > $(GATING_DIR)/survey.ys
	TMPDIR=/tmp yosys -q -l $(GATING_DIR)/yosys.log $(GATING_DIR)/survey.ys > /dev/null

$(GATING_DIR)/workload.log: $(GATING_DIR)/survey.json scripts/gating/monitor.py scripts/gating/icg_count.sv tb/marengo_tjd_tb.sv
	python3 scripts/gating/monitor.py --survey $< --instances $(GATING_SIGNOFF)/power/instances.tsv --out $(GATING_DIR)/survey_top.sv
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module survey_top -Mdir $(GATING_DIR)/obj -o tb \
	  $(GATING_MODELS) $(GATING_SRC)/rtl/tjd_pkg.sv scripts/gating/icg_count.sv $(GATING_DIR)/survey.v tb/marengo_tjd_tb.sv \
	  $(GATING_DIR)/survey_top.sv > $(GATING_DIR)/verilate.log 2>&1 || { tail -20 $(GATING_DIR)/verilate.log; false; }
	$(GATING_DIR)/obj/tb +test=workload +period_ns=8.55 > $@.new 2>&1
	grep -q '^BENCH PASS' $@.new
	mv $@.new $@

gating-survey: $(GATING_DIR)/workload.log
	python3 scripts/gating/groups.py --survey $(GATING_DIR)/survey.json --counts $< \
	  --instances $(GATING_SIGNOFF)/power/instances.tsv --out $(GATING_DIR)/groups.tsv \
	  --registers $(GATING_DIR)/registers.tsv
	python3 scripts/gating/banks.py --groups $(GATING_DIR)/groups.tsv --registers $(GATING_DIR)/registers.tsv --loads $< --run $(GATING_RUN) \
	  --out doc/generated/gating_banks.rst --tsv doc/generated/gating_banks.tsv

# LOAD SHARE OF EACH GATE
# The design's own gates counted in the workload run: make gating-duty
GATING_DUTY_DIR := build/gating-duty

.PHONY: gating-duty

gating-duty:
	mkdir -p $(GATING_DUTY_DIR)
	verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module marengo_tjd_tb -Mdir $(GATING_DUTY_DIR)/obj \
	  -o tb $(GATING_MODELS) scripts/gating/icg_count.sv $(RTL_FILES) tb/marengo_tjd_tb.sv \
	  > $(GATING_DUTY_DIR)/verilate.log 2>&1 || { tail -20 $(GATING_DUTY_DIR)/verilate.log; false; }
	$(GATING_DUTY_DIR)/obj/tb +test=workload +period_ns=8.55 > $(GATING_DUTY_DIR)/workload.log 2>&1
	grep -q '^BENCH PASS' $(GATING_DUTY_DIR)/workload.log
	grep '^GATE_COUNT ' $(GATING_DUTY_DIR)/workload.log \
	  | awk '{sub(/.*\.dut\./, "", $$2); sub(/\.u_cell$$/, "", $$2); printf "%s\t%d\t%d\t%.4f\n", $$2, $$3, $$4, $$4 / $$3}' \
	  > $(GATING_DUTY_DIR)/duty.tsv
	wc -l < $(GATING_DUTY_DIR)/duty.tsv

# LAYOUT PICTURE
# The clock gates, the flops of gated banks and the spare cells over the routed layout: make gating-picture RUN=NAME
GATING_PICTURE := doc/images/gating_layout.png

.PHONY: gating-picture

gating-picture:
	@test -n "$(RUN)" || { echo "gating-picture: give RUN=NAME, the run that made $(BACKEND_DIR)/eco.def"; false; }
	$(PYTHON_EXE) scripts/gating/picture.py --def $(BACKEND_DIR)/eco.def --banks doc/generated/gating_banks.tsv \
	  --lef $(LEFS) --run $(RUN) --out $(GATING_PICTURE)

# ENABLE SLACK OF EACH GATE
# A report, not a check: sign-off's slack check judges the gating checks. It reads the clock check's extraction.
.PHONY: gate-enable-report

gate-enable-report: $(BACKEND_DIR)/eco.odb
	test -f $(BACKEND_DIR)/check_clocks.spef || { echo "gate-enable-report: run make check-clocks first"; false; }
	OUT_DIR=$(BACKEND_DIR) DB=$(BACKEND_DIR)/eco.odb SPEF=$(BACKEND_DIR)/check_clocks.spef \
	  $(call run_pnr,scripts/gating/enable_slack.tcl) > $(BACKEND_DIR)/logs/gate_enables.log 2>&1 \
	  || { tail -n 20 $(BACKEND_DIR)/logs/gate_enables.log; false; }
	grep '^enable_slack:' $(BACKEND_DIR)/logs/gate_enables.log

# MEASURED SAVING
# Power by component, unit and bank of two sign-off runs: make gating-measured BEFORE=DIR BEFORE_RUN=NAME AFTER=DIR AFTER_RUN=NAME,
# where each DIR holds a run's power/ folder
.PHONY: gating-measured

gating-measured:
	python3 scripts/gating/measured.py --before $(BEFORE)/power/instances.tsv --before-run $(BEFORE_RUN) \
	  --after $(AFTER)/power/instances.tsv --after-run $(AFTER_RUN) --banks doc/generated/gating_banks.tsv \
	  --out doc/generated/gating_measured.rst
