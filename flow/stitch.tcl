source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] scan.tcl]

open_design $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

# First stage of a synchronizer: any stage but the last of its chain of stages
proc leading_stage {name} {
  global scan
  foreach pattern $scan(synchronizers) {
    if {[string match $pattern $name]} {
      set prefix [string range $name 0 [string last .stage $name]]
      return [expr {![string match "${prefix}stage2*" $name]}]
    }
  }
  return 0
}

# UNSTITCH
# Chains from an earlier stitch are taken apart, so the order below is the only one
set unstitched 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set scan_data [$inst findITerm SCD]
  if {[$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
    incr unstitched
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
}
puts "stitch: $unstitched scan inputs taken off earlier chains"

# ORDER AND CUTS
# Each clock's flops follow the serpentine of the placement, and cuts fall at equal lengths. Where a
# cut would leave a synchronizer's leading stage at a chain's end, the nearest flop that may end a chain
# takes that place in the order.
set chain_report {}
set wire_total 0.0
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set test_mode [[$block findBTerm test_mode] getNet]
foreach {clock bits} $scan(chains) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "stitch: no scan flop on $clock"
  }
  set order [scan_order $flops $scan(band)]
  set count [llength $bits]

  set start 0
  foreach bit $bits {
    set remaining [expr {[llength $order] - $start}]
    set chains_left [expr {$count - [lsearch $bits $bit]}]
    set end [expr {$start + int(ceil($remaining / double($chains_left))) - 1}]
    # The flop nearest the cut that may end a chain moves to the cut, so the chains keep equal lengths
    if {$end < [llength $order] - 1} {
      set target $end
      for {set step 0} {$step < [llength $order]} {incr step} {
        set found -1
        foreach candidate [list [expr {$target - $step}] [expr {$target + $step}]] {
          if {$candidate <= $start || $candidate >= [llength $order] - 1} {
            continue
          }
          set flop [lindex $order $candidate]
          if {![leading_stage [string map {\\ {}} [$flop getName]]]} {
            set found $candidate
            break
          }
        }
        if {$found >= 0} {
          set flop [lindex $order $found]
          set order [linsert [lreplace $order $found $found] $target $flop]
          break
        }
      }
    }
    set chain [lrange $order $start $end]
    set start [expr {$end + 1}]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "stitch: no port scan_in\[$bit\] or scan_out\[$bit\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    set wire 0.0
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set last_xy [list [$pin_box xMin] [$pin_box yMin]]
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      lassign [$inst getLocation] x y
      set wire [expr {$wire + (abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])) / double($dbu)}]
      set last_xy [list $x $y]
    }

    # SCAN OUTPUT GATE
    # The chain's last flop reaches scan_out through an AND with test_mode, so scan_out is 0 in
    # operation whatever the flop holds. Ending each chain on a flop known from reset on gave too few
    # such flops once synthesis dropped the constant registers that the chains had ended on.
    # The gate stands at the port with a buffer of its own, and is kept as built, since the scan checks
    # find each chain's end by it and setup repair once remapped one into a NAND and an inverter. Repair
    # buffers the flop's net to it, and the port keeps its buffer.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
    set gated [odb::dbNet_create $block scan_out_gated_$bit]
    set port_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$bit]
    set port_net [odb::dbNet_create $block scan_out_port_$bit]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    [$port_buffer findITerm A] connect $gated
    [$port_buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    foreach inst [list $gate $port_buffer] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    $gate setDoNotTouch 1
    set wire_total [expr {$wire_total + $wire}]
    lappend chain_report [format "chain %d on %s: %d flops, %.0f um from scan_in to the last flop, ends on %s" \
      $bit $clock [llength $chain] $wire [string map {\\ {}} [[lindex $chain end] getName]]]
  }
  if {$start != [llength $order]} {
    error "stitch: [expr {[llength $order] - $start}] flops on $clock left out of every chain"
  }
}

# Nets that only the earlier chains used have no load left
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && [string match {*_scan} [$net getName]]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    incr removed
  }
}

# SCAN ENABLE TREE
# Every flop and clock gate takes scan_en through buffers and inverter pairs alone, none of which
# drives more than 8 pins
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set reached 0
set inverted 0
set widest 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_buf_*} $master]} {
      lappend queue [list [[$inst findITerm X] getNet] $parity]
    } elseif {[string match {sg13g2_inv_*} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set scan_enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr scan_enables
  }
}

foreach line $chain_report {
  puts "stitch: $line"
}
puts [format "stitch: %.0f um of chain wire by placement, %d unused scan nets removed" $wire_total $removed]
puts "stitch: scan_en reaches $reached of $scan_enables scan enables ($inverted inverted), at most $widest loads a net"
if {$reached != $scan_enables || $inverted || $widest > 8} {
  error "stitch: scan_en has no full buffer tree within the fanout limit"
}

global_connect
write_stage stitched
