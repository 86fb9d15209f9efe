source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clocks.tcl]

open_design $::env(OUT_DIR)/stitched.odb
set block [ord::get_db_block]

# CLOCK TREE SETTINGS
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(root) sg13g2_buf_16
set cts(leaf_fanout) 8                ;# the library's fanout limit binds clock nets too
set cts(leaf_diameter) 60.0
set cts(args) {}
if {[info exists ::env(CTS_HOOK)]} {
  source $::env(CTS_HOOK)
}

estimate_parasitics -placement

# TRUNK
# clk climbs the spine from its south pin to a tap for each band and one for the SRAM clock gates,
# and the tree builder works from the taps. fe_clk needs no trunk, since its tree starts at the
# west pin and runs along the corridor.
set tree_nets [build_spine_trunk $block $cts(root)]
lappend tree_nets fe_clk

# With named nets the builder leaves a gate's output alone unless it is named too
foreach inst [$block getInsts] {
  if {[string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
detailed_placement
estimate_parasitics -placement

# TREES
# Rules are assigned below, by net role
clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts(root) -buf_list $cts(buffers) \
  -sink_clustering_size $cts(leaf_fanout) -sink_clustering_max_diameter $cts(leaf_diameter) \
  -apply_ndr none {*}$cts(args)
repair_clock_nets
set_propagated_clock [all_clocks]
clear_bar_zones $block
detailed_placement

# TRUNK RULE
# Root and trunk nets toggle without pause, so they take twice the minimum width on Metal4 and Metal5
set tech [ord::get_db_tech]
set widths {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend widths $name [expr {2.0 * [[$tech findLayer $name] getWidth] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_trunk -width $widths
set trunks [trunk_nets $block]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {[info commands trunk_layers] ne ""} {
  trunk_layers $trunks
}
puts "cts: [llength $trunks] root and trunk nets on clock_trunk"

# PORT BUDGETS
read_constraints_again
estimate_parasitics -placement

# REPORTS
set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_clock_latencies $reports/cts_clocks.txt
report_scenes $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt

write_stage cts
