CHECKS_DIR := build/checks

.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-netlist grid-report grid-report-bad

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

grid-report:
	python3 scripts/grid_report.py --ir $(GRID_IR) --def $(GRID_DEF) --lef $(GRID_LEFS) \
	  --report $(CHECKS_DIR)/grid_report.txt

# The clean case must pass, the doctored one must miss exactly its four limits, and a bad number or a
# missing file must stop the report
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
