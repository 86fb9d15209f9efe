# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name fe_clk -period $fe_clk_period [get_ports fe_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.29 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fe_clk]

# MODE
# Test mode is held at 0 in func and at 1 in shift
set_case_analysis $test_value [get_ports test_mode]
# Scan enable is held at 0 in func. In shift it is left free, so that its tree to every scan select and
# every clock gate's test enable is timed against each clock within one shift cycle.
if {!$test_value} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports m_axis_*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival fe_clk]

# JOB INPUT
set job_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max $job_budget $job_inputs
set_input_delay {*}$core_clock -min 0 $job_inputs
set_output_delay {*}$core_clock -max $job_budget [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# RESULTS
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max $result_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs
set_input_delay {*}$core_clock -max $result_budget [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# FRONT-END BUS
set_input_delay {*}$bus_clock -max $bus_budget [get_ports {fe_bus_in[*]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {fe_bus_in[*]}]
set_output_delay {*}$bus_clock -max $bus_budget [get_ports {fe_bus_out[*]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {fe_bus_out[*]}]

# TEST ON CLK
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] mbist_start}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] mbist_done mbist_fail}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2}] $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# TEST ON FE_CLK
set_input_delay {*}$bus_clock -max [expr {$fe_clk_period / 2}] [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$bus_clock -max [expr {$fe_clk_period / 2}] [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[8] scan_out[9]}]
# In shift, scan_en also reaches the bus flops' scan selects on fe_clk
if {$test_value} {
  set_input_delay {*}$bus_clock -max [expr {$fe_clk_period / 2}] -add_delay [get_ports scan_en]
  set_input_delay {*}$bus_clock -min 0 -add_delay [get_ports scan_en]
}

# RESET
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the synchronizer, so it is bounded to one clock period instead of a recovery check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n has no removal check for the same reason
set_false_path -hold -from [get_ports rst_n]
