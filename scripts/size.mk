SIZE_DIR := build/size
SIZE_NETLIST ?= build/flow/synth.v
SIZE_LIBS ?= $(shell echo 'source flow/kit.tcl; puts [corner_libs slow]' | tclsh)
SIZE_CASES := tests/cases/cell_breakdown

.PHONY: cell-breakdown cell-breakdown-bad

# CELLS BY FUNCTION
# SIZE_RUN names the run whose netlist is read, for the generated document
cell-breakdown:
	python3 scripts/cell_breakdown.py --netlist $(SIZE_NETLIST) --lib $(SIZE_LIBS) \
	  --out doc/generated/cell_breakdown.rst $(if $(SIZE_RUN),--run $(SIZE_RUN))

# The small netlist must pass, and a cut one or one without a unit must stop the script with its reason
cell-breakdown-bad:
	@mkdir -p $(SIZE_DIR)
	rm -f $(SIZE_DIR)/units.rst $(SIZE_DIR)/truncated.rst $(SIZE_DIR)/missing_unit.rst
	python3 scripts/cell_breakdown.py --netlist $(SIZE_CASES)/units.v --lib $(SIZE_LIBS) \
	  --out $(SIZE_DIR)/units.rst
	grep -q '^Decoder of user 1$$' $(SIZE_DIR)/units.rst
	python3 scripts/cell_breakdown.py --netlist $(SIZE_CASES)/truncated.v --lib $(SIZE_LIBS) \
	  --out $(SIZE_DIR)/truncated.rst 2> $(SIZE_DIR)/truncated.txt; test $$? -eq 2
	grep -q 'CELL BREAKDOWN ERROR .*truncated.v: unexpected end of file' $(SIZE_DIR)/truncated.txt
	test ! -e $(SIZE_DIR)/truncated.rst
	python3 scripts/cell_breakdown.py --netlist $(SIZE_CASES)/missing_unit.v --lib $(SIZE_LIBS) \
	  --out $(SIZE_DIR)/missing_unit.rst 2> $(SIZE_DIR)/missing_unit.txt; test $$? -eq 2
	grep -q 'CELL BREAKDOWN ERROR unit u_decoder1 not found' $(SIZE_DIR)/missing_unit.txt
	test ! -e $(SIZE_DIR)/missing_unit.rst
