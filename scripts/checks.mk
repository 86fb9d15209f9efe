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
