# Endpoint survey of a routed database at the grade's period.
# Reads the database, one corner's Liberty and an extracted SPEF (or, with SPEF empty, the placement's own
# wire estimate, for a trial judged before routing), the func mode's constraints as they stand
# (constraints/func.sdc, with the clock tree built), and writes every setup endpoint whose slack is below
# SURVEY_SLACK (ns) as a tab-separated line: slack, path group, startpoint, endpoint. The worst path of
# each endpoint is written in full to the report beside it.
# Environment: DB, SPEF, CORNER (slow or fast), OUT (prefix of the two output files), SURVEY_SLACK.
source [file join [file dirname [info script]] .. .. flow kit.tcl]
set project_dir [file normalize [file join [file dirname [info script]] .. ..]]

set_thread_count 4
foreach lef [all_lefs] { read_lef $lef }
foreach lib [corner_libs $::env(CORNER)] { read_liberty $lib }
read_db $::env(DB)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc

set limit $::env(SURVEY_SLACK)
set side [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]
set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set table [open $::env(OUT).tsv w]
set count 0
foreach end $ends {
  set slack [sta::get_property $end slack]
  set start [sta::get_full_name [sta::get_property $end startpoint]]
  set stop [sta::get_full_name [sta::get_property $end endpoint]]
  set group [$end path_group]
  puts $table [format "%.4f\t%s\t%s\t%s" $slack $group $start $stop]
  incr count
}
close $table
puts "survey: $count $side endpoints below $limit ns at the $::env(CORNER) corner"
report_checks -path_delay $side -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $::env(OUT).rpt
report_tns
report_wns
