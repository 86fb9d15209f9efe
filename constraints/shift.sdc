set clk_period 40.0
set fe_clk_period 40.0
set test_value 1

# Every port has half the shift period
set job_budget 20.0
set result_budget 20.0
set bus_budget 20.0

source [file join [file dirname [info script]] common.sdc]
