source [file join [file dirname [info script]] .. flow session.tcl]
source [file join [file dirname [info script]] .. flow clocks.tcl]

# The specification's limits, per clock domain and corner
set limit(insertion) 3.0
set limit(skew) 0.6

open_design $::env(DB) 1

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/check_clocks.spef
read_spef $::env(OUT_DIR)/check_clocks.spef

# A planted fault goes in after extraction, so its new nets carry pin loads alone
if {[info exists ::env(EDIT)]} {
  puts "check_clocks: database edited by $::env(EDIT)"
  source $::env(EDIT)
}

# MEASUREMENT

set report $::env(OUT_DIR)/reports/check_clocks.txt
file mkdir [file dirname $report]
report_clock_latencies $report

set faults 0
set rows 0
set channel [open $report]
gets $channel
while {[gets $channel line] >= 0} {
  if {[llength $line] < 7} {
    error "check_clocks: line not understood: $line"
  }
  lassign $line clock scene sinks insertion minimum skew
  incr rows
  set verdict pass
  if {$insertion > $limit(insertion)} {
    set verdict "insertion [format %.3f $insertion] ns over $limit(insertion)"
    incr faults
  }
  if {$skew > $limit(skew)} {
    set verdict "skew [format %.3f $skew] ns over $limit(skew)"
    incr faults
  }
  puts [format "check_clocks: %-7s %-10s %5d sinks, insertion %.3f ns, skew %.3f ns: %s" $clock $scene $sinks $insertion $skew $verdict]
}
close $channel

if {$rows != 4} {
  error "check_clocks: $rows of 4 clock and corner rows measured"
}
if {$faults} {
  puts "check_clocks: FAIL, $faults limits missed"
  exit 1
}
puts "check_clocks: pass"
