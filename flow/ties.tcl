# TIE-OFF
# Synthesis ties about ten thousand pins through one tie cell, most of them reset pins of flops without
# a reset. Global placement sees that net as synthesis wrote it but may not buffer it. Then every tied
# pin leaves it, with the buffers and inverters that carried the constant, and once the cells are legal
# each small cluster of nearby pins gets a tie cell of its own beside it, on a net that no later
# buffering step may touch. Taken off before global placement, the net no longer held the placement
# together: decoder 1 went north of its window stores, and global routing overflowed by 240 tracks.

set ties(cell,1) {sg13g2_tiehi L_HI}
set ties(cell,0) {sg13g2_tielo L_LO}
set ties(fanout) 8          ;# Liberty's default fanout limit, which sign-off applies to tie cells too
set ties(cluster) 120.0     ;# um, side of the square that one tie cell serves

proc tie_is_repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master
}

# Returns the tied pins as {instance pin value} and removes the tie cells and repeaters that fed them.
# A tie net that reaches a port stays whole, since the scan stitching takes those over.
proc ties_collect {block} {
  set tied {}
  set removed_ties 0
  set removed_repeaters 0
  set tie_insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend tie_insts $inst
    }
  }
  foreach inst $tie_insts {
    set master [[$inst getMaster] getName]
    set value [expr {$master eq "sg13g2_tiehi" ? 1 : 0}]
    set root [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set root [$iterm getNet]
      }
    }
    if {$root eq "NULL"} {
      continue
    }

    # Walk the tree behind the tie cell
    set nets {}
    set repeaters {}
    set pins {}
    set reaches_port 0
    set queue [list $root $value]
    while {[llength $queue]} {
      set queue [lassign $queue net level]
      $net setDoNotTouch 0
      lappend nets $net
      if {[llength [$net getBTerms]]} {
        set reaches_port 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {[tie_is_repeater $load_master]} {
          lappend repeaters $load
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet] [expr {[string match sg13g2_inv_* $load_master] ? 1 - $level : $level}]
            }
          }
        } else {
          lappend pins [list $load [[$iterm getMTerm] getName] $level]
        }
      }
    }
    if {$reaches_port} {
      continue
    }

    foreach pin $pins {
      lassign $pin load name level
      [$load findITerm $name] disconnect
      lappend tied $pin
    }
    foreach repeater $repeaters {
      odb::dbInst_destroy $repeater
      incr removed_repeaters
    }
    odb::dbInst_destroy $inst
    incr removed_ties
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  puts "ties: [llength $tied] tied pins taken off $removed_ties tie cells and $removed_repeaters buffers and inverters"
  return $tied
}

# Gives each cluster of tied pins a tie cell at its centre and keeps its net out of buffering
proc ties_place {block tied} {
  global ties
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set side [expr {round($ties(cluster) * $dbu)}]

  # Pins of macros cluster along their own macro, the others by square and constant
  array set clusters {}
  foreach pin $tied {
    lassign $pin inst name value
    set iterm [$inst findITerm $name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      set key [list $value [$inst getName] [expr {$x / $side}] [expr {$y / $side}]]
    } else {
      set key [list $value [expr {$x / $side}] [expr {$y / $side}]]
    }
    lappend clusters($key) [list $x $y $iterm]
  }

  set count 0
  set largest 0
  foreach key [lsort [array names clusters]] {
    set value [lindex $key 0]
    lassign $ties(cell,$value) master_name output
    set master [$db findMaster $master_name]
    set members [lsort -integer -index 0 [lsort -integer -index 1 $clusters($key)]]
    for {set first 0} {$first < [llength $members]} {incr first $ties(fanout)} {
      set group [lrange $members $first [expr {$first + $ties(fanout) - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member x y
        incr sum_x $x
        incr sum_y $y
      }
      set inst [odb::dbInst_create $block $master tie_$count]
      set net [odb::dbNet_create $block tie_net_$count]
      [$inst findITerm $output] connect $net
      foreach member $group {
        [lindex $member 2] connect $net
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      $net setDoNotTouch 1
      set largest [expr {max($largest, [llength $group])}]
      incr count
    }
  }
  global_connect
  puts [format "ties: %d tie cells for %d pins, %.2f pins each, %d at most" $count [llength $tied] \
    [expr {double([llength $tied]) / max(1, $count)}] $largest]
}

# Holds every net that carries a constant out of the placer's buffering, as ties_collect would walk them
proc ties_hold {block} {
  set held 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      $net setDoNotTouch 1
      incr held
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [tie_is_repeater [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  puts "ties: $held constant nets held out of buffering in global placement"
}
