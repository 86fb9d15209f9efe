source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set start_time [clock seconds]
open_design $::env(BASE_DB) 1
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# ECO SETTINGS
set eco1(hold_margin) 0.0
set eco1(rules) $platform_dir/rcx_patterns.rules
set eco1(limit_margin) 12            ;# percent, as in the release's eco stage
set eco1(antenna_rounds) 3
set eco1(hold_delay_cell) sg13g2_dlygate4sd3_1
set eco1(antenna_cell) sg13g2_antennanp
set eco1(antenna_margin) 10          ;# percent, as in the route stage

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

proc is_register {master} {
  regexp {^sg13g2_(s?df|s?lgcp|dlh|dll)} [$master getName]
}

proc slack_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# TIMING BEFORE
# The release's own extracted parasitics
read_spef $::env(BASE_SPEF)
report_scenes $reports/eco1_before_slack.txt
foreach line [slack_lines $reports/eco1_before_slack.txt] {
  puts "eco1: before $line"
}

# Setup is repaired up to 10 ps under the release's own worst slack, so that only paths that the
# change made worse are touched
set eco1(setup_margin) [expr {max(0.0, [sta::worst_slack -max -scene func_slow] - 0.010)}]
puts [format "eco1: setup repaired to a margin of %.3f ns" $eco1(setup_margin)]

# EDIT COMMANDS
# Names come from the edit file as the release's DEF writes them. Nets named after a port bit
# are found only without the escapes.
proc eco1_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc eco1_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc eco1_add_cell {name master x y} {
  global db new_cells
  set cell [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco1: cannot create $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
}

proc eco1_add_tie {name master pin net x y} {
  eco1_add_cell $name $master $x $y
  set tie_net [odb::dbNet_create [ord::get_db_block] $net]
  [[eco1_inst $name] findITerm $pin] connect $tie_net
  $tie_net setDoNotTouch 1
}

proc eco1_add_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
    error "eco1: cannot create net $name"
  }
}

# A tie net is held out of buffering, so it is released for the connection and held again
proc eco1_connect {inst pin net} {
  set iterm [[eco1_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $inst/$pin"
  }
  set target [eco1_net $net]
  set held [$target isDoNotTouch]
  $target setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $target
  $target setDoNotTouch $held
}

proc eco1_connect_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  $bterm disconnect
  $bterm connect [eco1_net $net]
}

# A removed scan flop leaves its chain closed: the next flop's scan input takes its scan input
proc eco1_remove_cell {name} {
  set inst [eco1_inst $name]
  set scan_in [$inst findITerm SCD]
  set data_out [$inst findITerm Q]
  if {$scan_in ne "NULL" && $data_out ne "NULL" && [$data_out getNet] ne "NULL"} {
    foreach load [[$data_out getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set through [$scan_in getNet]
        $load disconnect
        $load connect $through
      }
    }
  }
  odb::dbInst_destroy $inst
}

# EDITS
remove_fillers
set before_insts [inst_state $block]
set before_nets [net_state $block]
global_route -start_incremental

set new_cells {}
source $::env(EDITS)
puts "eco1: [llength $new_cells] cells added by the edit file"

# DEAD GATES
# Cells whose outputs reach nothing go, and then their drivers, until none is left. Registers,
# macros, clock cells, fill and taps stay, as do tie cells that still hold a pin.
set clock_nets {}
set clock_cells {}
foreach net [clock_network_nets $block] {
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
set swept {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [dict exists $clock_cells [$inst getName]]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $clock_nets [$net getName]] || [llength [$net getBTerms]]} {
        set used 1
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set used 1
          break
        }
      }
    }
    if {$outputs && !$used} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco1: [llength $swept] dead cells swept"

# Nets left without pins by the edits
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# Cells of the release that kept their master are locked, so that only new and resized cells move
proc legalize {block before_insts} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize $block $before_insts

# REPAIR
# The clock trees stay as the tree stage built and routed them, as in the release's eco stage
set clock_cells {}
foreach net [clock_network_nets $block] {
  foreach iterm [$net getITerms] {
    if {[is_clock_repeater [$iterm getInst]]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
report_scenes $reports/eco1_edited_slack.txt
foreach line [slack_lines $reports/eco1_edited_slack.txt] {
  puts "eco1: edited $line"
}
# Outside the changed module and the added cells every instance is held, so that the repair of the
# new paths leaves the rest of the layout as it was signed off
set added_names {}
foreach inst $new_cells {
  dict set added_names [$inst getName] 1
}
set held_outside {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [dict exists $added_names $name]} {
    continue
  }
  set inside 0
  foreach scope $::env(ECO_SCOPE) {
    if {[string match "$scope.*" $name]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    $inst setDoNotTouch 1
    lappend held_outside $inst
  }
}
puts "eco1: [llength $held_outside] cells outside [join $::env(ECO_SCOPE)] held through the repair"
repair_design -slew_margin $eco1(limit_margin) -cap_margin $eco1(limit_margin)
repair_timing -setup -setup_margin $eco1(setup_margin)
repair_hold -hold_margin $eco1(hold_margin)

# Hold repair can stop with endpoints left; each gets a delay cell in front of it
set hold_left 0
unset_dont_use $hold_cells
foreach inst $held_outside {
  $inst setDoNotTouch 0
}
foreach scene {func_fast func_slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 50 -slack_max -0.001] {
    set name [get_full_name [get_property $path endpoint]]
    if {[info exists mended($name)]} {
      continue
    }
    set mended($name) 1
    incr hold_left
    set buffer eco1_hold_$hold_left
    insert_buffer -load_pins [list $name] -buffer_cell $eco1(hold_delay_cell) -buffer_name $buffer -net_name ${buffer}_net
  }
}
set_dont_use $hold_cells
puts "eco1: $hold_left hold endpoints mended with a delay cell"
legalize $block $before_insts
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# ROUTING
proc destroy_changed_wires {block before_nets} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  return $touched
}

proc count_violations {report} {
  if {![file exists $report]} {
    error "eco1: the detailed router wrote no violation report"
  }
  set channel [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $violations
}

# The router can stop short on nets that the edits never touched. The nets named in its report lose
# their wires too and are routed once more, which must leave no violation.
proc route_round {block before_nets reports name} {
  set touched [destroy_changed_wires $block $before_nets]
  global_route -end_incremental
  set report $reports/eco1_${name}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set violations [count_violations $report]
  puts "eco1: $violations violations after detailed routing ($name)"
  if {$violations} {
    set channel [open $report]
    set named [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    foreach entry $named {
      set net [$block findNet [string range $entry 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend touched [$net getName]
      }
    }
    file rename -force $report $reports/eco1_${name}_drc_first.rpt
    detailed_route -output_drc $report -verbose 1
    set violations [count_violations $report]
    puts "eco1: $violations violations after routing [llength $named] reported nets again ($name)"
  }
  if {$violations} {
    error "eco1: detailed routing ends with $violations violations"
  }
  return [lsort -unique $touched]
}

set rerouted [route_round $block $before_nets $reports route]
puts "eco1: [llength $rerouted] nets changed and routed again"

# ANTENNAS
# Rerouted long nets can break the rule again: repair, legalize and route the touched nets once more
for {set round 1} {$round <= $eco1(antenna_rounds)} {incr round} {
  set violations [check_antennas -report_file $reports/eco1_antennas.rpt]
  puts "eco1: antenna check $round, $violations nets over the rule"
  if {$violations == 0} {
    break
  }
  set wired_nets [net_state $block]
  global_route -start_incremental
  repair_antennas $eco1(antenna_cell) -ratio_margin $eco1(antenna_margin)
  legalize $block $before_insts
  set touched [route_round $block $wired_nets $reports antenna$round]
  set rerouted [lsort -unique [concat $rerouted $touched]]
}

# FILL AND OUTPUTS
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage eco
write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/eco.v

extract_parasitics -ext_model_file $eco1(rules)
write_spef $::env(OUT_DIR)/eco.spef
read_spef $::env(OUT_DIR)/eco.spef
report_scenes $reports/eco_slack.txt
foreach corner {slow fast} {
  write_sdf -scene shift_$corner $::env(OUT_DIR)/eco_$corner.sdf
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_hold.txt
foreach scene {func_slow func_fast} {
  set_scene $scene
  report_wns -digits 3 > $reports/eco1_wns_$scene.txt
  report_wns -min -digits 3 >> $reports/eco1_wns_$scene.txt
  report_tns -digits 3 > $reports/eco1_tns_$scene.txt
  report_tns -min -digits 3 >> $reports/eco1_tns_$scene.txt
}
set_scene func_slow

# CHANGES
# Cells added, removed, resized and moved against the release, and the names that the frozen
# comparison must pass over: removed cells, moved cells of the release and added registers
set after_insts [inst_state $block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $after_insts {
  if {[string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $before_insts $name]} {
    lappend added [list $name [lindex $state 0]]
  } else {
    lassign [dict get $before_insts $name] master location orient
    if {$master ne [lindex $state 0]} {
      lappend resized [list $name $master [lindex $state 0]]
    }
    if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
      lappend moved [list $name $location [lindex $state 1]]
    }
  }
}
dict for {name state} $before_insts {
  if {![dict exists $after_insts $name]} {
    lappend removed [list $name [lindex $state 0]]
  }
}
set except {}
foreach entry [concat $removed $moved] {
  lappend except [lindex $entry 0]
}
foreach entry $added {
  set inst [$block findInst [lindex $entry 0]]
  if {[[$inst getMaster] isSequential]} {
    lappend except [lindex $entry 0]
  }
}
set channel [open $reports/eco1_changes.txt w]
foreach {title entries} [list added $added removed $removed resized $resized moved $moved rerouted $rerouted] {
  puts $channel "# [string toupper $title] [llength $entries]"
  foreach entry [lsort $entries] {
    puts $channel [expr {$title eq "rerouted" ? $entry : [join $entry " "]}]
  }
}
close $channel
set channel [open $reports/eco1_frozen_except.txt w]
foreach name [lsort -unique $except] {
  puts $channel $name
}
close $channel

set by_master {}
foreach entry $added {
  dict incr by_master [lindex $entry 1]
}
puts "eco1: cells added [llength $added] ([join [lmap {master count} [lsort -stride 2 $by_master] {format %s:%d $master $count}] {, }])"
puts "eco1: cells removed [llength $removed], resized [llength $resized], moved [llength $moved], nets rerouted [llength $rerouted]"
foreach line [slack_lines $reports/eco_slack.txt] {
  puts "eco1: after $line"
}

source [file join $flow_dir gds.tcl]
write_gds_file $::env(OUT_DIR)/eco.def $::env(OUT_DIR)/eco.gds
puts "eco1: [expr {[clock seconds] - $start_time}] s in the layout session"
