source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco2_patch.tcl]

# The spliced DEF is the ECO's layout. This session reads it for the checks, the extracted timing and the
# outputs, and writes no DEF of its own, so the GDS is streamed from the spliced file. The outputs take
# the release stage's names, so that the checks of the release run on this folder as they are.
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $flow(threads)
foreach lef [all_lefs] {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}
read_def $out/eco.def
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
  }
}
read_constraints_again
set_scene func_slow
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
check_antennas -report_file $reports/eco2_antennas.rpt

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_scenes $reports/eco2_slack.txt
foreach corner {slow fast} {
  write_sdf -scene shift_$corner $out/eco_$corner.sdf
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco2_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco2_hold.txt

# The new paths: into the four used spare flops and m_axis_tdata[30], and out of the flops
set flops {}
foreach {inst pin name} $eco2(pins) {
  if {$pin eq "D"} {
    lappend flops $inst
  }
}
set ends [concat [lmap inst $flops {get_pins $inst/D}] [get_pins {u_result_output.m_axis_tdata\[30\]$_DFFE_PP0P_/D}]]
file delete $reports/eco2_paths.txt
foreach scene {func_slow func_fast} {
  foreach delay {max min} {
    report_checks -scene $scene -path_delay $delay -to $ends -group_path_count 10 -endpoint_path_count 1 \
      -format end -digits 3 >> $reports/eco2_paths.txt
    report_checks -scene $scene -path_delay $delay -from [lmap inst $flops {get_pins $inst/CLK}] \
      -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $reports/eco2_paths.txt
  }
}
set channel [open $reports/eco2_slack.txt]
foreach line [split [string trim [read $channel]] \n] {
  puts "eco2: $line"
}
close $channel

# OUTPUTS
write_db $out/eco.odb
write_verilog -remove_cells $fill_cells $out/eco.v
source [file join $flow_dir gds.tcl]
write_gds_file $out/eco.def $out/eco.gds
puts "eco2: finished"
