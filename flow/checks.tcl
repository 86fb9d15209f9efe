# Every macro lies inside the core, on the manufacturing grid, fixed, and clear of every other macro
proc check_macros {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  return $faults
}

# Every supply pin of every instance is on a supply net
proc check_supplies {block} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no [string tolower [$iterm getSigType]] net"
      }
    }
  }
  return $faults
}

# Endpoints without a constraint. Scan inputs that no net drives yet are counted apart, since chains are stitched after placement.
proc check_constrained {block} {
  set open_scan_pins {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
      dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/SCD" 1
    }
  }
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set faults {}
  set open_scan 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There * unconstrained endpoint*" $line]} {
      continue
    }
    if {[dict exists $open_scan_pins $line]} {
      incr open_scan
      continue
    }
    lappend faults $line
  }
  return [list $faults $open_scan]
}

proc report_faults {title faults} {
  if {[llength $faults]} {
    puts "$title: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
  }
  return [llength $faults]
}
