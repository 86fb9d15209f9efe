# Flops of the library and their scan twins
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_twin {master} {
  global scan_twins
  if {[dict exists $scan_twins $master]} {
    return [dict get $scan_twins $master]
  }
  return ""
}

# Every flop becomes its scan twin with SCE on scan_en. SCD stays open for stitching after placement.
proc scan_swap {block} {
  set db [ord::get_db]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "scan: no net scan_en"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    # The twin has two pins more, which swapMaster refuses, so a new instance takes over the old one's name and nets
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_flop findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"

  # A clock gate whose test enable is open or tied, as synthesis may leave an inferred one, would stop
  # the shift clock of its registers, so such a gate takes scan_en
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    set tied [expr {$net eq "NULL"}]
    if {!$tied} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          set tied 1
        }
      }
    }
    if {$tied} {
      if {$net ne "NULL"} {
        $test_enable disconnect
      }
      $test_enable connect $scan_en
      incr moved
    }
  }
  puts "scan: $gates clock gates, $moved of them moved from a tied test enable to scan_en"
}

# Flops in the order a chain takes them: a serpentine over horizontal bands, each synchronizer's stages kept together
proc scan_order {flops band} {
  global scan
  set dbu [[ord::get_db_block] getDefUnits]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  set held {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    set name [string map {\\ {}} [$inst getName]]
    set synchronizer ""
    foreach pattern $scan(synchronizers) {
      if {[string match $pattern $name]} {
        set synchronizer [string range $name 0 [string last .stage $name]]
      }
    }
    if {$synchronizer eq ""} {
      lappend order $inst
    } elseif {![dict exists $held $synchronizer]} {
      dict set held $synchronizer [llength $order]
      lappend order $synchronizer
    }
    if {$synchronizer ne ""} {
      dict lappend stages $synchronizer [list $name $inst]
    }
  }
  # A synchronizer's first stage may feed only its second, so its stages follow each other in name order
  set result {}
  foreach item $order {
    if {[info exists stages] && [dict exists $stages $item]} {
      foreach stage [lsort -index 0 [dict get $stages $item]] {
        lappend result [lindex $stage 1]
      }
    } else {
      lappend result $item
    }
  }
  return $result
}

# Chains by location after placement: each clock's flops are cut into as many runs as it has scan ports
proc scan_stitch {block} {
  global scan
  set db_nets {}
  set stitched 0
  foreach {clock bits} $scan(chains) {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      error "scan: no scan flop on $clock"
    }
    set order [scan_order $flops $scan(band)]
    set count [llength $bits]
    set length [expr {int(ceil([llength $order] / double($count)))}]
    foreach bit $bits {
      set chain [lrange $order 0 [expr {$length - 1}]]
      set order [lrange $order $length end]
      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set scan_out [$block findBTerm "scan_out\[$bit\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no port scan_in\[$bit\] or scan_out\[$bit\]"
      }
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $net
      }
      foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm Q] connect $net
        }
      }
      # The port leaves its tie cell for the chain's last flop
      set old [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
      if {$old ne "NULL" && $old ne $net} {
        foreach iterm [$old getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
          }
        }
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
          odb::dbNet_destroy $old
        }
      }
      puts "scan: chain $bit on $clock, [llength $chain] flops"
      incr stitched [llength $chain]
    }
  }
  return $stitched
}
