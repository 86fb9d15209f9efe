set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# The platform lacks the 512x16 views, so the kit's own SRAM folder fills in
proc sram_view {master kind corner} {
  global platform_dir sram_dir
  if {$kind eq "lef"} {
    set name $master.lef
  } else {
    set name ${master}_$corner.lib
  }
  foreach folder [list $platform_dir/$kind $sram_dir/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no $kind view of $master at $corner"
}

set sram_corner(slow) slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typical) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C

proc corner_libs {role} {
  global platform_dir sram_masters sram_corner cell_corner
  set libs [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($role).lib]
  foreach master $sram_masters {
    lappend libs [sram_view $master lib $sram_corner($role)]
  }
  return $libs
}

proc all_lefs {} {
  global tech_lef cell_lef sram_masters
  set lefs [list $tech_lef $cell_lef]
  foreach master $sram_masters {
    lappend lefs [sram_view $master lef ""]
  }
  return $lefs
}
