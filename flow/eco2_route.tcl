source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] eco2_patch.tcl]

# A scratch session on release 1.2's routed DEF. The patch connects spare cells; every net that it
# leaves alone becomes a special net with its shapes as special wires, so that the routers take them
# as fixed and route only the changed nets. The changed nets' wiring is then spliced into release
# 1.2's DEF, so nothing else in it changes, not even the order of its shapes.
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $flow(threads)
foreach lef [all_lefs] {
  read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ECO LAYERS
# The change may use Metal2 and Metal3 with Via1 and Via2, and Metal1 for pin access
set eco2(top_layer) Metal3
set eco2(bottom_layer) Metal2

# PATCH
proc eco2_net {name} {
  global eco2 block
  if {[dict exists $eco2(nets) $name]} {
    set net [$block findNet [dict get $eco2(nets) $name]]
    if {$net eq "NULL"} {
      error "eco2: release 1.2 has no net [dict get $eco2(nets) $name] ($name)"
    }
    return $net
  }
  if {![string match eco2_* $name]} {
    error "eco2: $name is neither a release 1.2 net of the patch nor a new eco2_ net"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Each release 1.2 net that the patch touches keeps its pins as they were, to tell a net that only gains
# loads from one that loses a pin
set changed {}
set used {}
set before {}
proc eco2_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco2_connect {inst_name pin name} {
  global block changed used before
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![dict exists $before [$old getName]]} {
      dict set before [$old getName] [eco2_pins $old]
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [eco2_net $name]
  if {![dict exists $before [$net getName]] && ![string match eco2_* [$net getName]]} {
    dict set before [$net getName] [eco2_pins $net]
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  dict set used $inst_name 1
}

foreach {inst pin name} $eco2(pins) {
  eco2_connect $inst $pin $name
}
foreach {inst pin name} $eco2(moved) {
  eco2_connect $inst $pin $name
}

# Every input of a used spare must now be on a net of the change, none left on a tie
set faults {}
set released {}
foreach inst_name [dict keys $used] {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$inst_name/[[$iterm getMTerm] getName] is unconnected"
      continue
    }
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        lappend faults "$inst_name/[[$iterm getMTerm] getName] is still tied"
      }
    }
  }
}
# A tie net left with its tie cell alone is released: the cell and the net stay, with no wire
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[string match sg13g2_tie* [$master getName]]} {
    lappend released $name
  }
}
foreach fault $faults {
  puts "eco2: $fault"
}
if {[llength $faults]} {
  error "eco2: the patch leaves [llength $faults] faults"
}
foreach name $released {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset changed $name
}
set spares_used [llength [lsearch -all -inline [dict keys $used] $spares(prefix)*]]
puts "eco2: $spares_used spare cells used, [expr {[dict size $used] - $spares_used}] other cells with a pin moved, [llength $released] tie nets released"
puts "eco2: [dict size $changed] nets whose connections change"

set channel [open $reports/eco2_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel
set channel [open $reports/eco2_released_ties.txt w]
foreach name [lsort $released] {
  puts $channel $name
}
close $channel

# BRANCHES
# A release 1.2 net that only gains loads keeps its wiring, which would change Metal4 and above where it
# runs there. Its new loads move to a branch net of this session, whose pin is the old net's Metal2 or
# Metal3 segment nearest to them, and the splice adds the branch's wiring to the old net's. The router
# cannot reach a pin under the old net's own wiring, hence the segment. A net that loses a pin is
# routed again whole.
set branches {}
proc eco2_center {inst_name} {
  global block
  set box [[$block findInst $inst_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set min_segment [expr {[$block getDefUnits] * 1.0}]
foreach name [lsort [dict keys $changed]] {
  if {![dict exists $before $name]} {
    continue
  }
  set net [$block findNet $name]
  set old_pins [dict get $before $name]
  set new_pins [eco2_pins $net]
  set removed [lmap pin $old_pins {expr {$pin in $new_pins ? [continue] : $pin}}]
  set added [lmap pin $new_pins {expr {$pin in $old_pins ? [continue] : $pin}}]
  if {[llength $removed] || ![llength $added] || [$net getWire] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $added {
    lassign [eco2_center [lindex $pin 0]] pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  set x [expr {$sum_x / [llength $added]}]
  set y [expr {$sum_y / [llength $added]}]
  set segment ""
  set nearest 0
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} {
      continue
    }
    set box [$shape getBox]
    if {max([$box dx], [$box dy]) < $min_segment} {
      continue
    }
    set near_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set near_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if {$segment eq "" || $distance < $nearest} {
      set segment [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set nearest $distance
    }
  }
  if {$segment eq ""} {
    error "eco2: $name has no Metal2 or Metal3 segment to branch from"
  }
  set branch_name eco2_branch_[dict size $branches]
  set branch [odb::dbNet_create $block $branch_name]
  foreach pin $added {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch $branch_name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  lassign $segment layer x0 y0 x1 y1
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict set branches $name [list $branch_name $segment $added]
}

set channel [open $reports/eco2_branches.txt w]
foreach name [lsort [dict keys $branches]] {
  lassign [dict get $branches $name] branch_name segment added
  puts $channel "$name | $branch_name | [join $added { , }] | $segment"
}
close $channel
puts "eco2: [dict size $branches] nets routed as branches of their release 1.2 wiring"

# HELD WIRES
# Signal nets outside the change keep their shapes as special wiring, and so does a branch's old net,
# but for the segment that is its branch's pin here
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $changed $name] && ![dict exists $branches $name])
      || [string match eco2_branch_* $name] || $name in $released} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set skip ""
  if {[dict exists $branches $name]} {
    set skip [lindex [dict get $branches $name] 1]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      # The routers refuse a special box of odd size both ways, so such a patch grows by one unit here.
      # Only the changed nets' wiring leaves this session.
      set box [$shape getBox]
      if {$skip eq [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
      }
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {($x1 - [$box xMin]) % 2 && ($y1 - [$box yMin]) % 2} {
        incr x1
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2: $held nets held as special wiring"
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {![dict exists $branches $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTE
set_routing_layers -signal $eco2(bottom_layer)-$eco2(top_layer)
foreach {layer adjustment} $route(adjustment) {
  if {$layer in {Metal2 Metal3}} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -verbose -congestion_report_file $reports/eco2_congestion.rpt
detailed_route -bottom_routing_layer $eco2(bottom_layer) -top_routing_layer $eco2(top_layer) \
  -output_drc $reports/eco2_route_drc.rpt -verbose 1

# Each changed net's wiring by layer, for the record
set routed [lmap name [dict keys $changed] {expr {[dict exists $branches $name] ? [continue] : $name}}]
foreach name [dict keys $branches] {
  lappend routed [lindex [dict get $branches $name] 0]
}
set channel [open $reports/eco2_net_layers.txt w]
foreach name [lsort $routed] {
  set net [$block findNet $name]
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        dict incr layers [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  puts $channel "$name [lsort -stride 2 $layers]"
}
close $channel

write_def $out/eco2_scratch.def
puts "eco2: scratch routing written"
