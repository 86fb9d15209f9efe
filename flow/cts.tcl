source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clocks.tcl]

open_design $::env(OUT_DIR)/stitched.odb
set block [ord::get_db_block]

# CLOCK TREE SETTINGS
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(root) sg13g2_buf_16
set cts(leaf_fanout) 8                ;# the library's fanout limit binds clock nets too
set cts(leaf_diameter) 60.0
set cts(leaf_buffer) sg13g2_buf_2          ;# every leaf net within the span below takes this size
set cts(leaf_downsize) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(leaf_span) 150.0                  ;# um, half-perimeter of the leaf net's pins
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
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
detailed_placement
estimate_parasitics -placement

# TREES BEHIND THE GATES
# These are built first, so that the trees above the gates balance against the time behind each
# gate. Built in one run with the taps, the gated registers came up to 0.9 ns after the free ones.
# Rules are assigned below, by net role.
set cts(common) [list -root_buf $cts(root) -buf_list $cts(buffers) -sink_clustering_size $cts(leaf_fanout) \
  -sink_clustering_max_diameter $cts(leaf_diameter) -apply_ndr none {*}$cts(args)]
clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] {*}$cts(common)

# The builder may leave a gate of ten registers or fewer driving them itself, which sign-off takes
# for a clock without a tree, so such a gate gets one buffer ahead of its registers
set mended 0
foreach net $gated_nets {
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_repeater [$iterm getInst]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [$net getName]
    insert_buffer -buffer_cell [lindex $cts(buffers) 0] -net $name -buffer_name ${name}_leaf -net_name ${name}_leaf
    incr mended
  }
}
puts "cts: [llength $gated_nets] gated clock nets, $mended of them given a buffer where the builder left none"
detailed_placement
estimate_parasitics -placement

# TREES
clock_tree_synthesis -clk_nets $tree_nets {*}$cts(common)
repair_clock_nets
set_propagated_clock [all_clocks]
clear_bar_zones $block
detailed_placement

# LEAF SIZES
# The builder drove most leaf nets, eight sinks within a 60 um cluster, from sg13g2_buf_8 (1,869 of 2,494 leaves
# in release 2.0, 44,000 um2). A sg13g2_buf_2 drives such a net well within the slew limit, so larger leaf
# buffers go down to it before the repair stage evens the trees out again.
set resized 0
set leaf_master [[ord::get_db] findMaster $cts(leaf_buffer)]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ni $cts(leaf_downsize)} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double([$block getDefUnits])}]
  if {$sinks <= $cts(leaf_fanout) && $span <= $cts(leaf_span)} {
    $inst swapMaster $leaf_master
    incr resized
  }
}
puts "cts: $resized leaf buffers of [join $cts(leaf_downsize) {, }] resized to $cts(leaf_buffer)"
detailed_placement

# SPARE FLOPS
# The tree now stands, so spare flops take dont_touch as the spare gates did at placement
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match $spares(prefix)* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops on the tree, now dont_touch"

# TRUNK RULE
set trunks [assign_trunk_rule $block]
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
