set tap_block [ord::get_db_block]
set tap_tech [ord::get_db_tech]
set tap_dbu [$tap_block getDbUnitsPerMicron]
set metal5 [$tap_tech findLayer Metal5]
set top_metal [$tap_tech findLayer TopMetal1]
set top_via [$tap_tech findLayer TopVia1]
set tap_grid [$tap_tech getManufacturingGrid]

set bar_inset 2.0              ;# keeps the bars off the block edge
set top_bar_width 10.0         ;# TopMetal1 bar of the rail fed at this edge
set bar_ratio 5.0              ;# Metal5 bar over TopMetal1 bar, from the sheet resistances
set top_spacing 2.0            ;# TopMetal1 needs 1.64
set metal5_spacing 0.3         ;# Metal5 needs 0.24 below 10 um width
set strip_limit 9.9            ;# keeps each strip under the 10 um wide-metal rule
set pad_size 24.0              ;# under the 35 um plate size that needs slits
set jumper_width 4.0           ;# Metal5, sized for the current beside a pad

proc to_dbu {value} {
  global tap_dbu
  return [expr {round($value * $tap_dbu)}]
}

proc to_um {value} {
  global tap_dbu
  return [expr {$value / double($tap_dbu)}]
}

proc net_wire {net} {
  set wires [$net getSWires]
  if {[llength $wires] == 0} {
    return [odb::dbSWire_create $net ROUTED]
  }
  return [lindex $wires 0]
}

proc via_layer_boxes {sbox layer} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} { set via [$sbox getTechVia] }
  lassign [$sbox getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

proc snap_down {value} {
  global tap_grid
  return [expr {($value / $tap_grid) * $tap_grid}]
}

proc snap_up {value} {
  global tap_grid
  return [expr {-((-$value / $tap_grid) * $tap_grid)}]
}

proc overlaps {a b {margin 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

proc bounding_box {boxes} {
  set xs0 {}; set ys0 {}; set xs1 {}; set ys1 {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs0 $x0; lappend ys0 $y0; lappend xs1 $x1; lappend ys1 $y1
  }
  return [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] \
               [tcl::mathfunc::max {*}$xs1] [tcl::mathfunc::max {*}$ys1]]
}

# TopVia1 vias of a net, as {sbox cut_box metal5_box bar_array}
proc top_via_list {net} {
  global top_via metal5
  set vias {}
  foreach sbox [[net_wire $net] getWires] {
    if {![$sbox isVia]} { continue }
    set cuts [via_layer_boxes $sbox $top_via]
    if {[llength $cuts] == 0} { continue }
    lappend vias [list $sbox [bounding_box $cuts] [bounding_box [via_layer_boxes $sbox $metal5]] 0]
  }
  return $vias
}

# One TopVia1 array per overlap of a Metal5 strip and a TopMetal1 shape.
# pdngen's own TopVia1 cuts inside the overlap (followpin stacks, macro
# straps) sit off the array's pitch and would short or crowd its cuts, so
# they are removed first and their Metal5 landing is kept as a plain shape.
set via_count 0
set replaced_count 0
proc top_via_array {net x0 y0 x1 y1} {
  global tap_block top_via metal5 top_metal via_count replaced_count net_vias
  set cut [to_dbu 0.42]
  set pitch [to_dbu 0.84]
  set top_enclosure [to_dbu 0.42]
  set bottom_enclosure [to_dbu 0.1]
  set center_x [snap_down [expr {($x0 + $x1) / 2}]]
  set center_y [snap_down [expr {($y0 + $y1) / 2}]]
  set columns [expr {($x1 - $x0 - 2 * $top_enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $top_enclosure - $cut) / $pitch + 1}]
  while {$columns > 0 && ($center_x - (($columns - 1) * $pitch + $cut) / 2 < $x0 + $top_enclosure
         || $center_x + (($columns - 1) * $pitch + $cut) / 2 > $x1 - $top_enclosure)} { incr columns -1 }
  while {$rows > 0 && ($center_y - (($rows - 1) * $pitch + $cut) / 2 < $y0 + $top_enclosure
         || $center_y + (($rows - 1) * $pitch + $cut) / 2 > $y1 - $top_enclosure)} { incr rows -1 }
  if {$columns < 1 || $rows < 1} { return }
  set half_x [expr {(($columns - 1) * $pitch + $cut) / 2}]
  set half_y [expr {(($rows - 1) * $pitch + $cut) / 2}]
  set cuts [list [expr {$center_x - $half_x}] [expr {$center_y - $half_y}] \
                 [expr {$center_x + $half_x}] [expr {$center_y + $half_y}]]

  set kept {}
  foreach entry $net_vias {
    lassign $entry sbox cut_box metal5_box bar_array
    if {![overlaps $cuts $cut_box $cut]} {
      lappend kept $entry
      continue
    }
    if {$bar_array} { error "taps: two bar arrays of [$net getName] overlap near [to_um $x0],[to_um $y0]" }
    lassign $metal5_box mx0 my0 mx1 my1
    if {$my1 <= $y0 || $my0 >= $y1} {
      error "taps: TopVia1 of [$net getName] at [to_um $mx0],[to_um $my0] crowds a bar array off its strip"
    }
    if {$my0 < $y0 || $my1 > $y1} {
      odb::dbSBox_create [net_wire $net] $metal5 $mx0 $my0 $mx1 $my1 STRIPE
    }
    odb::dbSBox_destroy $sbox
    incr replaced_count
  }
  set net_vias $kept

  set name "tap_via_${columns}x${rows}"
  set via [$tap_block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $tap_block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer $metal5
    $params setCutLayer $top_via
    $params setTopLayer $top_metal
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $bottom_enclosure
    $params setYBottomEnclosure $bottom_enclosure
    $params setXTopEnclosure $top_enclosure
    $params setYTopEnclosure $top_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  set sbox [odb::dbSBox_create [net_wire $net] $via $center_x $center_y STRIPE]
  lappend net_vias [list $sbox $cuts [list [expr {$center_x - $half_x - $bottom_enclosure}] \
    [expr {$center_y - $half_y - $bottom_enclosure}] [expr {$center_x + $half_x + $bottom_enclosure}] \
    [expr {$center_y + $half_y + $bottom_enclosure}]] 1]
  incr via_count
}

proc remake_box {sbox y0 y1} {
  set wire [$sbox getSWire]
  set layer [$sbox getTechLayer]
  set x0 [$sbox xMin]
  set x1 [$sbox xMax]
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  if {$y1 > $y0} {
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $type
  }
}

proc supply_pin {net x0 y0 x1 y1} {
  global top_metal
  set bterm [[$net getBlock] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_metal $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

set die [$tap_block getDieArea]
set die_x0 [expr {[$die xMin] + [to_dbu $bar_inset]}]
set die_x1 [expr {[$die xMax] - [to_dbu $bar_inset]}]
set die_y0 [expr {[$die yMin] + [to_dbu $bar_inset]}]
set die_y1 [expr {[$die yMax] - [to_dbu $bar_inset]}]
set die_width [$die dx]
set vdd [$tap_block findNet VDD]
set vss [$tap_block findNet VSS]

# EDGE GEOMETRY
# direction is the way into the block from the edge
set edges [list \
  north $vdd $vss -1 $die_y1 {0.1666667 0.5 0.8333333} \
  south $vss $vdd 1 $die_y0 {0.25 0.75}]
set bar_report {}

foreach {edge own other direction outer fractions} $edges {
  set bar_inner [expr {$outer + $direction * [to_dbu $top_bar_width]}]
  set cut [expr {$bar_inner + $direction * [to_dbu $top_spacing]}]
  set pad_inner [expr {$cut + $direction * [to_dbu $pad_size]}]

  # TOPMETAL1 STRAPS
  # Every strap stops at the inset, and the other rail's straps stop short of
  # this edge's bar, which is on their own layer.
  foreach net [list $own $other] {
    foreach sbox [[net_wire $net] getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal || [$sbox dx] > [$sbox dy]} { continue }
      set y0 [expr {max([$sbox yMin], $die_y0)}]
      set y1 [expr {min([$sbox yMax], $die_y1)}]
      if {$net eq $other} {
        if {$direction < 0} { set y1 [expr {min($y1, $cut)}] } else { set y0 [expr {max($y0, $cut)}] }
      }
      if {$y0 != [$sbox yMin] || $y1 != [$sbox yMax]} { remake_box $sbox $y0 $y1 }
    }
  }
  foreach sbox [[net_wire $other] getWires] {
    if {![$sbox isVia]} { continue }
    foreach box [via_layer_boxes $sbox $top_metal] {
      lassign $box x0 y0 x1 y1
      if {($direction < 0 && $y1 > $cut) || ($direction > 0 && $y0 < $cut)} {
        odb::dbSBox_destroy $sbox
        break
      }
    }
  }

  # TOPMETAL1 BAR
  if {$direction < 0} {
    odb::dbSBox_create [net_wire $own] $top_metal $die_x0 $bar_inner $die_x1 $outer STRIPE
  } else {
    odb::dbSBox_create [net_wire $own] $top_metal $die_x0 $outer $die_x1 $bar_inner STRIPE
  }

  # OWN METAL5 UNDER THE BAR
  # The own rail's Metal5 straps under its TopMetal1 bar would split the
  # other rail's bar, so they are removed with their vias. The macros they
  # crossed keep the straps further in.
  set removed {}
  foreach sbox [[net_wire $own] getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5} { continue }
    if {($direction < 0 && [$sbox yMax] > $cut) || ($direction > 0 && [$sbox yMin] < $cut)} {
      lappend removed [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      odb::dbSBox_destroy $sbox
    }
  }
  foreach sbox [[net_wire $own] getWires] {
    if {![$sbox isVia]} { continue }
    lassign [$sbox getViaXY] x y
    foreach box $removed {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbSBox_destroy $sbox
        break
      }
    }
  }

  # METAL5 BAR
  # The other rail's bar is cut into east-west strips between the own rail's
  # Metal5 shapes (via stacks to the followpins, macro straps), so the own
  # rail keeps its path down through the bar.
  set reach [to_dbu [expr {3.0 * $bar_ratio * $top_bar_width}]]
  set region_low [expr {min($outer, $outer + $direction * $reach)}]
  set region_high [expr {max($outer, $outer + $direction * $reach)}]
  set gap [to_dbu $metal5_spacing]
  set blocked {}
  set own_boxes {}
  foreach sbox [[net_wire $own] getWires] {
    if {[$sbox isVia]} {
      set boxes [via_layer_boxes $sbox $metal5]
    } elseif {[$sbox getTechLayer] eq $metal5} {
      set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
    } else {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y1 + $gap > $region_low && $y0 - $gap < $region_high} {
        lappend blocked [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
        lappend own_boxes [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
      }
    }
  }
  foreach bterm [$tap_block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $metal5} {
          lappend blocked [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
        }
      }
    }
  }

  # free spans between blockages, split below the wide-metal width
  set free {}
  set cursor $region_low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span low high
    if {$low > $cursor} { lappend free [list $cursor [expr {min($low, $region_high)}]] }
    set cursor [expr {max($cursor, $high)}]
  }
  if {$cursor < $region_high} { lappend free [list $cursor $region_high] }
  set pieces {}
  set limit [to_dbu $strip_limit]
  foreach span $free {
    lassign $span low high
    set count [expr {int(ceil(double($high - $low + $gap) / ($limit + $gap)))}]
    set height [expr {($high - $low - ($count - 1) * $gap) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set y0 [expr {$low + $i * ($height + $gap)}]
      lappend pieces [list [snap_up $y0] [snap_down [expr {$y0 + $height}]]]
    }
  }
  if {$direction < 0} {
    set pieces [lsort -integer -decreasing -index 1 $pieces]
  } else {
    set pieces [lsort -integer -increasing -index 0 $pieces]
  }

  set strips {}
  set metal 0
  set target [to_dbu [expr {$bar_ratio * $top_bar_width}]]
  set minimum [to_dbu 1.26]
  foreach piece $pieces {
    lassign $piece low high
    set inner [expr {$direction < 0 ? $low : $high}]
    if {$metal >= $target && $direction * ($inner - $pad_inner) > 0} { break }
    if {$high - $low < $minimum} { continue }
    lappend strips $piece
    odb::dbSBox_create [net_wire $other] $metal5 $die_x0 $low $die_x1 $high STRIPE
    incr metal [expr {$high - $low}]
  }
  if {$metal < $target} { error "taps: no room for the $edge Metal5 bar" }

  # TAPS
  # The own rail's taps are pins on its bar. The other rail's taps are pads
  # between the own rail's straps, with vias down to the Metal5 strips.
  set own_straps {}
  foreach sbox [[net_wire $own] getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal || [$sbox dx] > [$sbox dy]} { continue }
    lappend own_straps [list [expr {[$sbox xMin] - [to_dbu $top_spacing]}] [expr {[$sbox xMax] + [to_dbu $top_spacing]}]]
  }
  set own_straps [lsort -integer -index 0 $own_straps]
  set pads {}
  set pad_boxes {}
  set pad [to_dbu $pad_size]
  foreach fraction $fractions {
    set x [snap_down [expr {[$die xMin] + round($fraction * $die_width)}]]
    supply_pin $own [expr {$x - $pad / 2}] [expr {min($outer, $bar_inner)}] \
      [expr {$x + $pad / 2}] [expr {max($outer, $bar_inner)}]

    # nearest gap between own straps that takes a whole pad
    set best {}
    set left $die_x0
    foreach span [concat $own_straps [list [list $die_x1 $die_x1]]] {
      lassign $span low high
      if {$low - $left >= $pad} {
        set center [expr {min(max($x, $left + $pad / 2), $low - $pad / 2)}]
        if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
      }
      set left [expr {max($left, $high)}]
    }
    if {$best eq ""} { error "taps: no room for a $edge pad near [to_um $x] um" }
    set px0 [expr {$best - $pad / 2}]
    set px1 [expr {$best + $pad / 2}]
    set py0 [expr {min($cut, $pad_inner)}]
    set py1 [expr {max($cut, $pad_inner)}]
    odb::dbSBox_create [net_wire $other] $top_metal $px0 $py0 $px1 $py1 STRIPE
    supply_pin $other $px0 $py0 $px1 $py1
    lappend pad_boxes [list $px0 $py0 $px1 $py1]
    lappend pads [format "%s %.1f,%.1f" [$other getName] [to_um $best] [to_um [expr {($py0 + $py1) / 2}]]]
  }

  # JUMPERS
  # Strips under the TopMetal1 bar have no strap of their own rail above
  # them, so Metal5 jumpers join them to the strips further in. They sit
  # midway between the own rail's straps, clear of its via stacks.
  set under {}
  set beyond {}
  foreach strip $strips {
    lassign $strip low high
    if {($direction < 0 && $high > $cut) || ($direction > 0 && $low < $cut)} {
      lappend under $strip
    } else {
      lappend beyond $strip
    }
  }
  set jumper_count 0
  if {[llength $under] > 0 && [llength $beyond] > 0} {
    set y_values [concat {*}$under [lindex $beyond 0]]
    set y0 [tcl::mathfunc::min {*}$y_values]
    set y1 [tcl::mathfunc::max {*}$y_values]
    set half [to_dbu [expr {$jumper_width / 2.0}]]
    for {set i 1} {$i < [llength $own_straps]} {incr i} {
      set x [snap_down [expr {([lindex $own_straps [expr {$i - 1}] 1] + [lindex $own_straps $i 0]) / 2}]]
      set clear 1
      foreach box $own_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x + $half && $bx1 > $x - $half && $by0 < $y1 && $by1 > $y0} { set clear 0 }
      }
      if {!$clear} { continue }
      odb::dbSBox_create [net_wire $other] $metal5 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE
      incr jumper_count
    }
  }

  # BAR VIAS
  # A pad takes the whole array over the strap that it covers.
  set net_vias {}
  foreach entry [top_via_list $other] {
    lassign [lindex $entry 1] x0 y0 x1 y1
    if {$y1 > $region_low - $gap && $y0 < $region_high + $gap} { lappend net_vias $entry }
  }
  foreach sbox [[net_wire $other] getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal} { continue }
    if {[$sbox yMax] < $region_low || [$sbox yMin] > $region_high} { continue }
    set spans [list [list [$sbox yMin] [$sbox yMax]]]
    if {[$sbox dy] > [$sbox dx]} {
      foreach box $pad_boxes {
        lassign $box px0 py0 px1 py1
        if {$px0 > [$sbox xMin] || $px1 < [$sbox xMax]} { continue }
        set left {}
        foreach span $spans {
          lassign $span low high
          if {$py0 > $low} { lappend left [list $low [expr {min($high, $py0)}]] }
          if {$py1 < $high} { lappend left [list [expr {max($low, $py1)}] $high] }
        }
        set spans $left
      }
    }
    foreach span $spans {
      lassign $span top_low top_high
      foreach strip $strips {
        lassign $strip low high
        set y0 [expr {max($low, $top_low)}]
        set y1 [expr {min($high, $top_high)}]
        if {$y1 > $y0} { top_via_array $other [$sbox xMin] $y0 [$sbox xMax] $y1 }
      }
    }
  }

  # METAL5 BRIDGES
  # A Metal5 shape of the strips' net that ends short of a strip by less than
  # the spacing rule (a followpin stack beside a strip edge) is joined to it.
  set near {}
  foreach sbox [[net_wire $other] getWires] {
    if {[$sbox yMax] < $region_low - $gap || [$sbox yMin] > $region_high + $gap} { continue }
    if {[$sbox isVia]} {
      lappend near {*}[via_layer_boxes $sbox $metal5]
    } elseif {[$sbox getTechLayer] eq $metal5} {
      lappend near [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  set bridges {}
  foreach box $near {
    lassign $box x0 y0 x1 y1
    foreach strip $strips {
      lassign $strip low high
      if {$low > $y1 && $low - $y1 < $gap} {
        lappend bridges [list $box [list $x0 $y1 $x1 $low]]
      } elseif {$y0 > $high && $y0 - $high < $gap} {
        lappend bridges [list $box [list $x0 $high $x1 $y0]]
      }
    }
  }
  # a shape inside a larger one is joined through that one
  set needed {}
  foreach entry [lsort -unique $bridges] {
    lassign $entry source bridge
    lassign $source x0 y0 x1 y1
    set inside 0
    foreach box $near {
      lassign $box bx0 by0 bx1 by1
      if {$box ne $source && $bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} { set inside 1; break }
    }
    if {!$inside} { lappend needed $bridge }
  }
  set bridge_count 0
  foreach bridge $needed {
    foreach box $own_boxes {
      if {[overlaps $bridge $box]} {
        error "taps: a Metal5 bridge at [to_um [lindex $bridge 0]],[to_um [lindex $bridge 1]] meets the other rail"
      }
    }
    odb::dbSBox_create [net_wire $other] $metal5 {*}$bridge STRIPE
    incr bridge_count
  }

  set extent [expr {abs([lindex $strips end [expr {$direction < 0 ? 0 : 1}]] - $outer)}]
  lappend bar_report [format "%s: %s bar %.1f um on TopMetal1, %s bar %d strips %.1f um on Metal5 over %.1f um with %d jumpers and %d bridges, pads %s" \
    $edge [$own getName] $top_bar_width [$other getName] [llength $strips] [to_um $metal] [to_um $extent] $jumper_count $bridge_count [join $pads {; }]]
}

foreach line $bar_report { puts "taps: $line" }
puts "taps: $via_count TopVia1 arrays to the Metal5 bars, in place of $replaced_count of pdngen's TopVia1 vias"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# GRID RULES
# The router's checker runs on the grid alone, because a supply-net marker
# found here stays in every later stage.
set rule_report [file join [expr {[info exists ::env(OUT_DIR)] ? "$::env(OUT_DIR)/reports" : "."}] grid_drc.rpt]
file mkdir [file dirname $rule_report]
drt::check_drc -output_file $rule_report -marker_name GRID
set category [$tap_block findMarkerCategory GRID]
if {$category eq "NULL"} { error "taps: the router's checker left no markers category" }
set supply_markers 0
set other_markers 0
foreach kind [$category getMarkerCategories] {
  set count 0
  foreach marker [$kind getMarkers] {
    # a marker that names no net is counted against the grid
    set supply [expr {[llength [$marker getSources]] == 0}]
    foreach source [$marker getSources] {
      if {[$source getTypeName] eq "dbNet" && [$source getSigType] in {POWER GROUND}} { set supply 1 }
    }
    if {$supply} { incr count } else { incr other_markers }
  }
  if {$count} { puts "taps: $count markers of [$kind getName] on the supply nets" }
  incr supply_markers $count
}
if {$supply_markers + $other_markers != [$category getMarkerCount]} {
  error "taps: [$category getMarkerCount] router markers, of which [expr {$supply_markers + $other_markers}] were read"
}
odb::dbMarkerCategory_destroy $category
puts "taps: $supply_markers router markers on the supply nets, $other_markers on others, in $rule_report"
if {$supply_markers} { error "taps: the grid breaks the technology LEF's rules" }
