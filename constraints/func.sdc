set clk_period 7.69
set fe_clk_period 9.615
set test_value 0

# The staging buffer abuts the block, the result consumer is across the die
set job_budget 3.4
set result_budget 4.3
set bus_budget 4.3

source [file join [file dirname [info script]] common.sdc]
