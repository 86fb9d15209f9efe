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

# Synthesized cells, counted before placement adds any, which size the spare cells below
set synthesized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    incr synthesized
  }
}

# GLOBAL PLACEMENT
ties_hold [ord::get_db_block]
global_placement -timing_driven -density $place(density) -keep_resize_below_overflow $place(keep_resize)

# READ REGISTERS
# Each read register of the burst buffers goes under its SRAM's data pin, in the strip that the floorplan
# keeps for them, so that the SRAM drives it over a few microns. Timing-driven placement buffers the data
# pins while the registers are still among their loads, so those buffers go first, and the nets are kept
# from later repairs.
set block [ord::get_db_block]
set data_buffers {}
foreach unit $floorplan(read_units) {
  set memory [$block findInst $unit.g_macro.u_macro]
  foreach iterm [$memory getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [string match {sg13g2_buf_*} [[[$load getInst] getMaster] getName]]} {
        lappend data_buffers [[$load getInst] getName]
      }
    }
  }
}
if {[llength $data_buffers]} {
  remove_buffers {*}$data_buffers
}
puts "place: [llength $data_buffers] buffers taken off the burst buffers' data pins"
foreach unit $floorplan(read_units) {
  set memory [$block findInst $unit.g_macro.u_macro]
  set strip [lindex [[$block findRegion read_$unit] getBoundaries] 0]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp "^$unit\\.rdata\\\\?\\\[(\\d+)" [$inst getName] - bit]} {
      continue
    }
    set pin [$memory findITerm "A_DOUT\[$bit\]"]
    if {$pin eq "NULL"} {
      error "place: no pin A_DOUT\[$bit\] on [$memory getName]"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[$memory getOrient] eq "R0" ? [$strip yMax] - [[$inst getMaster] getHeight] : [$strip yMin]}]
    $inst setLocation $x $y
    [$pin getNet] setDoNotTouch 1
    incr moved
  }
  puts "place: $moved read registers of $unit under their SRAM pins"
}

# READ REGISTERS WITHIN REACH
# The other SRAMs' reads have 1.5 ns to spare, so their registers stay where placement puts them, unless
# that is beyond the reach: a read register of u_fwd_lo landed south of the middle macro row, and its SRAM
# output drove 152 fF against the 64 fF limit. Such a register goes just outside the halo at its pin.
set halo [expr {round($floorplan(halo) * [$block getDefUnits])}]
foreach unit $place(reach_units) {
  set memory [$block findInst $unit.g_macro.u_macro]
  set box [$memory getBBox]
  set farthest 0.0
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp "^$unit\\.rdata\\\\?\\\[(\\d+)" [$inst getName] - bit]} {
      continue
    }
    set pin [$memory findITerm "A_DOUT\[$bit\]"]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$inst getLocation] x y
    set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDefUnits])}]
    if {$reach > $place(read_reach)} {
      set height [[$inst getMaster] getHeight]
      set y [expr {[$memory getOrient] eq "R0" ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      incr moved
    } else {
      set farthest [expr {max($farthest, $reach)}]
    }
  }
  puts [format "place: %d read registers of %s moved to their pins, the others within %.0f um" $moved $unit $farthest]
}

# TIE-OFF
set tied [ties_collect [ord::get_db_block]]
repair_design {*}$place(repair_args)
detailed_placement

# SPARE CELLS
# Spares join after the placement's repair, each at a cell of its region picked at even steps along a
# serpentine, so they spread as the region's cells do. Their inputs go to the tie cells with the other
# constant pins. The gates are dont_touch from here on, which keeps every later repair off them. A
# dont_touch flop stops the tree builder, so the flops stay free until the tree stage. They hang on the
# clock, so no register is unclocked for the timer and a later change finds them on the tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band [expr {round($scan(band) * $dbu)}]
array set region_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach region $spares(regions) {
    if {[string match "$region.*" $name]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      lappend region_cells($region) [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
      break
    }
  }
}
set regional 0
foreach region $spares(regions) {
  if {![info exists region_cells($region)]} {
    error "place: no cell of the spare region $region"
  }
  incr regional [llength $region_cells($region)]
}
set spare_total [expr {round($spares(share) * $synthesized)}]
set spare_clock [$block findNet $spares(clock)]

set spare_selects {}
foreach region $spares(regions) {
  set cells [lsort -integer -index 0 [lsort -integer -index 1 $region_cells($region)]]
  set count [expr {max(1, round($spare_total * [llength $cells] / double($regional)))}]
  set step [expr {[llength $cells] / double($count)}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells [expr {int(($index + 0.5) * $step)}]] - - x y
    set master_name [lindex $spares(mix) [expr {$index % [llength $spares(mix)]}]]
    set name $spares(prefix)[string map {. _} $region]_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set flop 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $spare_clock
        set flop 1
      } elseif {$pin eq "SCE"} {
        lappend spare_selects $iterm
      } elseif {$pin eq "SCD"} {
        continue
      } else {
        lappend spare_pins [list $inst $pin [expr {$pin in {RESET_B SET_B} ? 1 : 0}]]
      }
    }
    if {!$flop} {
      lappend spare_gates $inst
    }
    incr spare_count
  }
  puts "place: $count spare cells in $region among [llength $cells] cells"
}
puts "place: $spare_count spare cells for $synthesized synthesized cells, [llength $spare_pins] inputs tied"

# The spare flops' selects hang on a tree of their own, at most 8 loads a net, from a net of the scan
# enable tree with room for one more load
set dbu [$block getDefUnits]
set level 0
set selects $spare_selects
while {[llength $selects] > 1} {
  set placed {}
  foreach iterm $selects {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm [expr {int($y / (200.0 * $dbu))}] [expr {int($y / (200.0 * $dbu)) % 2 ? -$x : $x}]]
  }
  set placed [lsort -integer -index 2 $placed]
  set placed [lsort -integer -index 1 $placed]
  set next {}
  for {set first 0} {$first < [llength $placed]} {incr first 8} {
    set group [lrange $placed $first [expr {$first + 7}]]
    set name scan_en_spares_${level}_[llength $next]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set net [odb::dbNet_create $block ${name}_out]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set selects $next
  incr level
}
set queue [list [[$block findBTerm scan_en] getNet]]
set source ""
while {[llength $queue] && $source eq ""} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  if {$loads < 8} {
    set source $net
  }
}
if {$source eq "" || [llength $selects] != 1} {
  error "place: no net of the scan enable tree with room for the spare flops' tree"
}
[lindex $selects 0] connect $source
puts "place: [llength $spare_selects] spare flop selects on a tree of $level levels from [$source getName]"
lappend tied {*}$spare_pins
detailed_placement

# TIE CELLS
# Placed once the pins they serve are legal, then legalized beside them
ties_place [ord::get_db_block] $tied
detailed_placement
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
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
