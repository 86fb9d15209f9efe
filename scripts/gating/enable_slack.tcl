source [file join [file dirname [info script]] .. .. flow session.tcl]

open_design $::env(DB) 1

# PARASITICS
# The extraction of the clock check, so that both reports read the same wires
read_spef $::env(SPEF)

# ENABLE CHECKS
# Setup and hold of every clock gate's enable, at each corner of the func mode
set report $::env(OUT_DIR)/reports/gate_enables.txt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "gate\tscene\tsetup_ns\thold_ns"
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
if {[llength $gates] == 0} {
  error "enable_slack: no clock gate in the design"
}
proc pin_slack {pin delay scene} {
  set file $::env(OUT_DIR)/reports/gate_enable_check.txt
  report_checks -to $pin -path_delay $delay -scenes $scene -format end -digits 3 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[0-9]+\.[0-9]+)\s+\(?(VIOLATED|MET)\)?\s*$} [string trim $text] -> slack]} {
    error "enable_slack: no $delay check at $pin in $scene: $text"
  }
  return $slack
}

foreach scene {func_slow func_fast} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set setup [pin_slack $pin max $scene]
    set hold [pin_slack $pin min $scene]
    puts $channel "[get_full_name $gate]\t$scene\t$setup\t$hold"
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts [format "enable_slack: %s %d gates, worst setup %.3f ns, worst hold %.3f ns" $scene [llength $gates] $worst_setup $worst_hold]
}
close $channel
