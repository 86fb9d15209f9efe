source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] ties.tcl]

set_thread_count $flow(threads)

# DESIGN
foreach lef [all_lefs] {
  read_lef $lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $::env(OUT_DIR)/floorplan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $place(dont_use)
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# GLOBAL PLACEMENT
ties_hold [ord::get_db_block]
global_placement -timing_driven -density $place(density)

# TIE-OFF
set tied [ties_collect [ord::get_db_block]]
repair_design {*}$place(repair_args)
detailed_placement

# TIE CELLS
# Placed once the pins they serve are legal, then legalized beside them
ties_place [ord::get_db_block] $tied
detailed_placement
check_placement -verbose

# SCAN CHAINS
scan_stitch [ord::get_db_block]

write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v

# TIMING
set reports $::env(OUT_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# CONGESTION
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt

# CHECKS
set block [ord::get_db_block]
set faults 0
incr faults [report_faults "illegal macros" [check_macros $block]]
incr faults [report_faults "unconnected supplies" [check_supplies $block]]
lassign [check_constrained $block] unconstrained open_scan
incr faults [report_faults "unconstrained endpoints" $unconstrained]

# SUMMARY
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [expr {min(0.0, $setup_wns)}]]
puts $summary [format "setup_tns_ns %.3f" [expr {$setup_tns}]]
puts $summary [format "worst_setup_slack_ns %.3f" [expr {$setup_wns}]]
puts $summary [format "worst_hold_slack_ns %.3f" [expr {$hold_wns}]]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "open_scan_inputs $open_scan"
puts $summary "check_faults $faults"
close $summary
if {$faults} {
  error "place: $faults faults in the checks above"
}
