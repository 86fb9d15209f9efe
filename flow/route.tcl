source [file join [file dirname [info script]] session.tcl]

open_design $::env(OUT_DIR)/repaired.odb 1
set block [ord::get_db_block]

# ROUTE SETTINGS
set route(antenna_cell) sg13g2_antennanp
set route(antenna_margin) 10
set route(setup_margin) 0.12
set route(hold_margin) 0.02
set route(sram_hold_margin) 0.05
set route(detail_args) {}
set route(allow_overflow) 0         ;# a trial may route on, a build never does
# The router ends one or two tracks over the reserve on a horizontal gcell edge or two where the halo band
# under the burst buffers meets the street, as often before the repairs as after, and leaves them there
# without a sign of convergence. The detailed router takes them; it must end with no violation.
set route(overflow_tracks) 2

if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# Overflow is the sum of the report's congestion figures, one per gcell edge over capacity. The
# router writes no report without overflow, and the make rule checks the log's table as well.
proc route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set overflow 0
  set channel [open $report]
  foreach {- count} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
    incr overflow $count
  }
  close $channel
  return $overflow
}

proc check_overflow {report} {
  global route
  set overflow [route_overflow $report]
  puts "route: global route overflow $overflow in [file tail $report]"
  if {$overflow > $route(overflow_tracks) && !$route(allow_overflow)} {
    error "route: global route overflows by $overflow tracks, so detailed routing does not start"
  }
}

# GLOBAL ROUTE
file delete $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
global_route -verbose -allow_congestion -congestion_report_file $reports/route_congestion.rpt
check_overflow $reports/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1"] -filter "is_clock == 1"]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $route(sram_hold_margin)}] $sram_clocks
}
set_scene func_slow
estimate_parasitics -global_routing
set_repair_slew $repair_slew
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold -hold_margin $route(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_overflow $reports/route_congestion_repaired.rpt
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $sram_clocks
}
set_scene func_slow

# ANTENNAS
repair_antennas $route(antenna_cell) -ratio_margin $route(antenna_margin)
detailed_placement
check_placement -verbose

# DETAILED ROUTE
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$route(detail_args)
if {![file exists $reports/route_drc.rpt]} {
  error "route: the detailed router wrote no violation report"
}
set channel [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations violations after detailed routing"
if {$violations} {
  error "route: detailed routing ends with $violations violations"
}
check_antennas -report_file $reports/route_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_scenes $reports/route_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/route_hold.txt

write_stage routed
