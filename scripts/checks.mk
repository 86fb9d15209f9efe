CHECKS_DIR := build/checks

.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-netlist grid-report grid-report-bad grid-em-record

# RESET IN FOUR STATES
# XSIM, the four-state simulator command, is set in the tools make include
reset-xcheck:
	XSIM='$(XSIM)' scripts/reset_xcheck.sh --out $(CHECKS_DIR)/xcheck

reset-xcheck-netlist:
	@test -n "$(NETLIST)" || { echo "reset-xcheck-netlist: give NETLIST=FILE"; false; }
	XSIM='$(XSIM)' scripts/reset_xcheck.sh --netlist $(NETLIST) --out $(CHECKS_DIR)/xcheck-netlist

# Each patched copy of the RTL must fail, naming the output that it breaks
reset-xcheck-bad:
	XSIM='$(XSIM)' scripts/reset_xcheck.sh --patch tests/cases/xcheck/tlast_no_reset.patch \
	  --out $(CHECKS_DIR)/xcheck-bad-tlast; test $$? -eq 1
	grep -q 'XCHECK UNKNOWN m_axis_tlast' $(CHECKS_DIR)/xcheck-bad-tlast/sim.log
	XSIM='$(XSIM)' scripts/reset_xcheck.sh --patch tests/cases/xcheck/mbist_done_reset_high.patch \
	  --out $(CHECKS_DIR)/xcheck-bad-done; test $$? -eq 1
	grep -q 'XCHECK IN RESET .* done 1' $(CHECKS_DIR)/xcheck-bad-done/sim.log

# POWER GRID
GRID_IR ?= build/signoff/marengo_tjd/ir
GRID_DEF ?= build/flow/final.def
GRID_LEFS ?= $(shell echo 'source flow/kit.tcl; puts [all_lefs]' | tclsh)
GRID_CASES := tests/cases/grid
# north and south taps of each rail
GRID_TAPS := 3,2

grid-report:
	python3 scripts/grid_report.py --ir $(GRID_IR) --def $(GRID_DEF) --lef $(GRID_LEFS) --taps $(GRID_TAPS) \
	  --report $(CHECKS_DIR)/grid_report.txt

# ELECTROMIGRATION RECORD
# The tables and pictures of doc/em_signoff.rst, from one run's IR files; a missed limit is recorded, not fatal
GRID_RUN ?=
GRID_PYTHON ?= $(or $(PYTHON_EXE),python3)
GRID_RECORD := $(CHECKS_DIR)/grid_record

grid-em-record:
	@test -n "$(GRID_RUN)" || { echo "grid-em-record: give GRID_RUN=NAME, the run that made GRID_IR"; false; }
	mkdir -p $(GRID_RECORD)
	python3 scripts/grid_report.py --ir $(GRID_IR) --def $(GRID_DEF) --lef $(GRID_LEFS) --taps $(GRID_TAPS) \
	  --report $(GRID_RECORD)/grid_report.txt --json $(GRID_RECORD)/grid_report.json --map $(GRID_RECORD)/map.csv \
	  > /dev/null; test $$? -le 1
	QT_QPA_PLATFORM=offscreen $(GRID_PYTHON) scripts/grid_record.py --report $(GRID_RECORD)/grid_report.json \
	  --map $(GRID_RECORD)/map.csv --run $(GRID_RUN) --tables doc/generated/em_tables.rst \
	  --drop-image doc/images/grid_drop.png --em-image doc/images/grid_em.png
	tail -n 12 $(GRID_RECORD)/grid_report.txt

grid-report-bad:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/grid_report.py --ir $(GRID_CASES)/good --def $(GRID_CASES)/grid.def --lef $(GRID_LEFS) \
	  > $(CHECKS_DIR)/grid-good.txt
	python3 scripts/grid_report.py --ir $(GRID_CASES)/over --def $(GRID_CASES)/grid.def --lef $(GRID_LEFS) \
	  > $(CHECKS_DIR)/grid-over.txt; test $$? -eq 1
	grep -q 'GRID FAIL VDD drop 1.833% over 1.6%' $(CHECKS_DIR)/grid-over.txt
	grep -q 'GRID FAIL VDD drop at 1.25 times 2.292% over 2.0%' $(CHECKS_DIR)/grid-over.txt
	grep -q 'GRID FAIL VDD: 1 wire segments over' $(CHECKS_DIR)/grid-over.txt
	grep -q 'GRID FAIL VDD: 1 via segments over' $(CHECKS_DIR)/grid-over.txt
	test $$(grep -c 'GRID FAIL' $(CHECKS_DIR)/grid-over.txt) -eq 4
	python3 scripts/grid_report.py --ir $(GRID_CASES)/broken --def $(GRID_CASES)/grid.def --lef $(GRID_LEFS) \
	  > $(CHECKS_DIR)/grid-broken.txt; test $$? -eq 2
	grep -q "not a number: '4.000e-O4'" $(CHECKS_DIR)/grid-broken.txt
	python3 scripts/grid_report.py --ir $(GRID_CASES)/missing --def $(GRID_CASES)/grid.def --lef $(GRID_LEFS) \
	  > $(CHECKS_DIR)/grid-missing.txt; test $$? -eq 2
	grep -q 'GRID ERROR missing' $(CHECKS_DIR)/grid-missing.txt
	python3 scripts/grid_report.py --ir $(GRID_CASES)/taps/ir --def $(GRID_CASES)/taps.def --lef $(GRID_LEFS) \
	  --taps 3,2 > $(CHECKS_DIR)/grid-taps.txt
	grep -q 'VDD: taps carry 47.000 mA, the workload' $(CHECKS_DIR)/grid-taps.txt
	python3 scripts/grid_report.py --ir $(GRID_CASES)/taps/ir --def $(GRID_CASES)/taps_missing.def --lef $(GRID_LEFS) \
	  --taps 3,2 > $(CHECKS_DIR)/grid-taps-missing.txt; test $$? -eq 1
	grep -q 'GRID FAIL VDD: 4 taps, 2 north, 2 south and 0 inside' $(CHECKS_DIR)/grid-taps-missing.txt
	grep -q 'GRID FAIL VDD: taps carry 32.000 mA of the 47.000 mA' $(CHECKS_DIR)/grid-taps-missing.txt
	test $$(grep -c 'GRID FAIL' $(CHECKS_DIR)/grid-taps-missing.txt) -eq 2
	python3 scripts/grid_report.py --ir $(GRID_CASES)/taps/ir --def $(GRID_CASES)/taps_extra.def --lef $(GRID_LEFS) \
	  --taps 3,2 > $(CHECKS_DIR)/grid-taps-extra.txt; test $$? -eq 1
	grep -q 'GRID FAIL VDD tap at (100.0, 193.0) carries no current' $(CHECKS_DIR)/grid-taps-extra.txt
	grep -q 'GRID FAIL VDD: 6 taps, 4 north' $(CHECKS_DIR)/grid-taps-extra.txt
	test $$(grep -c 'GRID FAIL' $(CHECKS_DIR)/grid-taps-extra.txt) -eq 2
	python3 scripts/grid_report.py --ir $(GRID_CASES)/taps/ir --def $(GRID_CASES)/taps_narrow.def --lef $(GRID_LEFS) \
	  --taps 3,2 > $(CHECKS_DIR)/grid-taps-narrow.txt; test $$? -eq 1
	grep -q 'GRID FAIL VDD: 2 wire segments over' $(CHECKS_DIR)/grid-taps-narrow.txt
	grep -q 'GRID FAIL VDD: 1 via segments over' $(CHECKS_DIR)/grid-taps-narrow.txt
	grep -q 'GRID FAIL VDD tap at (250.0, 193.0): pin metal at 1.161' $(CHECKS_DIR)/grid-taps-narrow.txt
	grep -q 'GRID FAIL VDD tap at (75.0, 26.0): pin metal at 1.161' $(CHECKS_DIR)/grid-taps-narrow.txt
	grep -q 'GRID FAIL VDD tap at (225.0, 26.0): via array at 1.701' $(CHECKS_DIR)/grid-taps-narrow.txt
	test $$(grep -c 'GRID FAIL' $(CHECKS_DIR)/grid-taps-narrow.txt) -eq 5

# TIE-OFF
# No repeater may carry a constant, and no tie cell may hold more pins than Liberty's fanout limit
TIE_NETLIST ?= build/backend/eco.v
TIE_DEF ?= build/backend/eco.def

.PHONY: tie-report tie-report-bad
tie-report:
	python3 scripts/tie_report.py --netlist $(TIE_NETLIST) --def $(TIE_DEF) --lef $(GRID_LEFS) \
	  --max-repeaters 0 --max-pins 8 --report $(CHECKS_DIR)/tie_report.txt

tie-report-bad:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/tie_report.py --netlist tests/cases/ties/tie_faults.v --lef $(GRID_LEFS) --max-repeaters 0 --max-pins 8 \
	  > $(CHECKS_DIR)/tie-faults.txt; test $$? -eq 1
	grep -q 'TIE FAIL 1 repeaters on constant nets, over 0' $(CHECKS_DIR)/tie-faults.txt
	grep -q 'TIE FAIL tie cell tie_a holds 9 pins, over 8' $(CHECKS_DIR)/tie-faults.txt

# Worst slew on a tied pin, read on the sign-off run's own database and parasitics; a figure for the record
TIE_SIGNOFF_RUN ?= build/signoff/marengo_tjd

.PHONY: tie-slew
tie-slew:
	@mkdir -p $(CHECKS_DIR)
	SIGNOFF_RUN=$(TIE_SIGNOFF_RUN) openroad -no_splash -no_init -exit scripts/tie_slew.tcl > $(CHECKS_DIR)/tie_slew.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/tie_slew.log; false; }
	grep '^tie_slew:' $(CHECKS_DIR)/tie_slew.log

# LEF ABSTRACT
# The built abstract keeps release 2.0's pins, each on its edge and layer and in its order along the edge, on an
# outline of the same 1.6:1 shape; release 2.0's abstract is kept in views/release-2.0/
LEF_BUILT ?= build/backend/views/marengo_tjd.lef
LEF_REFERENCE ?= views/release-2.0/marengo_tjd.lef
LEF_MATCH ?= order
LEF_CASES := tests/cases/lef

.PHONY: check-lef check-lef-bad
check-lef:
	python3 scripts/check_lef.py --match $(LEF_MATCH) --reference $(LEF_REFERENCE) --built $(LEF_BUILT)

# The reference passes against itself both ways. The exact comparison fails the bad abstract on its taller
# outline, its moved pin and the pin on another layer, and nothing else. The order comparison passes the smaller
# abstract of the same shape and fails the bad smaller one on its outline's shape, a pin on another layer and
# two pins swapped along the south edge, and nothing else. The broken abstract cannot be read.
check-lef-bad:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_lef.py --match exact --reference $(LEF_REFERENCE) --built $(LEF_REFERENCE) > $(CHECKS_DIR)/lef-self.txt
	python3 scripts/check_lef.py --match order --reference $(LEF_REFERENCE) --built $(LEF_REFERENCE) >> $(CHECKS_DIR)/lef-self.txt
	python3 scripts/check_lef.py --match exact --reference $(LEF_CASES)/reference.lef --built $(LEF_CASES)/bad.lef \
	  > $(CHECKS_DIR)/lef-bad.txt; test $$? -eq 1
	grep -q 'LEF DIFF size: 2637.12 x 1651.86 built, 2637.12 x 1648.08 in the reference' $(CHECKS_DIR)/lef-bad.txt
	grep -q 'LEF DIFF pin fe_bus_in\[0\]: RECT 0 1621.94 0.72 1622.14 on Metal3 built, RECT 0 1621.1 0.72 1621.3 in the reference' $(CHECKS_DIR)/lef-bad.txt
	grep -q 'LEF DIFF pin scan_en: RECT 1997.18 0 1997.38 0.72 on Metal5 built, on Metal4 in the reference' $(CHECKS_DIR)/lef-bad.txt
	test $$(grep -c 'LEF DIFF' $(CHECKS_DIR)/lef-bad.txt) -eq 3
	python3 scripts/check_lef.py --match order --reference $(LEF_CASES)/reference.lef --built $(LEF_CASES)/order_good.lef \
	  > $(CHECKS_DIR)/lef-order-good.txt
	python3 scripts/check_lef.py --match order --reference $(LEF_CASES)/reference.lef --built $(LEF_CASES)/order_bad.lef \
	  > $(CHECKS_DIR)/lef-order-bad.txt; test $$? -eq 1
	grep -q 'LEF DIFF aspect: 1.5485:1 built (2373.41 x 1532.71), 1.6001:1 in the reference' $(CHECKS_DIR)/lef-order-bad.txt
	grep -q 'LEF DIFF pin fe_bus_in\[0\]: 1 on the west edge on Metal2 built, 1 on the west edge on Metal3 in the reference' $(CHECKS_DIR)/lef-order-bad.txt
	grep -q 'LEF DIFF order on the south edge: shape 2 is m_axis_tvalid built, scan_en in the reference' $(CHECKS_DIR)/lef-order-bad.txt
	test $$(grep -c 'LEF DIFF' $(CHECKS_DIR)/lef-order-bad.txt) -eq 3
	python3 scripts/check_lef.py --reference $(LEF_CASES)/reference.lef --built $(LEF_CASES)/broken.lef \
	  > $(CHECKS_DIR)/lef-broken.txt; test $$? -eq 2
	grep -q "LEF ERROR built $(LEF_CASES)/broken.lef: line 37: not a number: 'O.72'" $(CHECKS_DIR)/lef-broken.txt
