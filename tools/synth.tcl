lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
source [file join [file dirname [info script]] .. flow kit.tcl]

set_thread_count 4

# LIBRARIES
foreach lib [corner_libs slow] {
  read_liberty $lib
}
foreach lef [all_lefs] {
  read_lef $lef
}

# Scan flops come in at the swap after the floorplan, and clock gates must carry a test enable.
# Inferred gates stay off, since kept registers hold their enable multiplexers behind a gate too.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS AND HIERARCHY
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_hierarchy -all -across

# DESIGN
read_slang -top marengo_tjd {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir/reports
synthesize -effort high -stages $out_dir/synth_stages -removed $out_dir/reports/synth_removed.txt

# REMOVED REGISTERS
# Each register bit of the RTL without a flop, counted by class and reason for the log
array set removed {}
set removed_file [open $out_dir/reports/synth_removed.txt]
while {[gets $removed_file line] >= 0} {
  lassign [split $line \t] name class why
  if {[string match #* $line] || $class eq "kept"} {
    continue
  }
  incr removed($class,$why)
}
close $removed_file
foreach key [lsort [array names removed]] {
  lassign [split $key ,] class why
  puts "synth: $removed($key) register bits removed as $class ($why)"
}

# RESULTS
report_results > $out_dir/reports/synth_results.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
write_netlist -flat -paths $out_dir/synth.v

# CELLS PER UNIT
# Names in the flat netlist begin with the path of their kept module, so the first part names the unit
set netlist [open $out_dir/synth.v]
array set unit_cells {}
array set unit_area {}
array set part_cells {}
array set part_area {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s+\(} $line -> master name]} {
    continue
  }
  set parts [split $name .]
  set area [get_property [get_lib_cells $master] area]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  incr unit_cells($unit)
  set unit_area($unit) [expr {([info exists unit_area($unit)] ? $unit_area($unit) : 0.0) + $area}]
  if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    set part [join [lrange $parts 0 1] .]
    incr part_cells($part)
    set part_area($part) [expr {([info exists part_area($part)] ? $part_area($part) : 0.0) + $area}]
  }
}
close $netlist

set report [open $out_dir/reports/synth_units.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [array names unit_cells]] {
  puts $report [format "%-20s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
  incr total_cells $unit_cells($unit)
  set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $report [format "%-20s %8d %12.1f" total $total_cells $total_area]

# Instances inside a unit, where they hold 1,000 cells or more
puts $report ""
foreach part [lsort [array names part_cells]] {
  if {$part_cells($part) >= 1000} {
    puts $report [format "%-20s %8d %12.1f" $part $part_cells($part) $part_area($part)]
  }
}
close $report
