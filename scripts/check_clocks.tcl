source [file join [file dirname [info script]] .. flow session.tcl]
source [file join [file dirname [info script]] .. flow clocks.tcl]

# The specification's limits, per clock domain and corner
set limit(insertion) 3.0
set limit(skew) 0.6

open_design $::env(DB) 1

# PARASITICS
# Sign-off's own extraction of the same layout, from its run's folder (SIGNOFF_RUN): maximum RC at the
# slow corner and minimum RC at the fast one, in both modes
if {![info exists ::env(SIGNOFF_RUN)]} {
  error "check_clocks: no sign-off run given (SIGNOFF_RUN)"
}
foreach corner {slow fast} {
  set spef $::env(SIGNOFF_RUN)/parasitics/$cell_corner($corner).spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(DB)]} {
    error "check_clocks: no sign-off parasitics at $spef newer than $::env(DB)"
  }
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
  }
  puts "check_clocks: $corner corner timed with $spef"
}
puts "check_clocks: insertion is the latest late arrival of the rising edge at a register or SRAM clock pin, skew the spread of those arrivals"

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
