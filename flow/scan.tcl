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
}
