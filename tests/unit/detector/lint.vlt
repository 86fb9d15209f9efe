`verilator_config
lint_off -file "*/tests/unit/detector/*"
lint_off -rule UNUSEDPARAM -file "*/rtl/tjd_pkg.sv"
