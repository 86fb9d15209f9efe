# KLayout puts each cell's own layout in place of its LEF view, SRAMs included
proc write_gds_file {def gds} {
  global platform_dir sram_dir sram_masters flow_dir
  set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds]
  foreach master $sram_masters {
    foreach folder [list $platform_dir/gds $sram_dir/gds] {
      if {[file exists $folder/$master.gds]} {
        lappend gds_files $folder/$master.gds
        break
      }
    }
  }
  if {[llength $gds_files] != [llength $sram_masters] + 1} {
    error "gds: an SRAM has no GDS"
  }
  exec klayout -zz -r $flow_dir/merge_gds.py -rd def_path=$def -rd gds=$gds \
    -rd lefs=[join [all_lefs] ,] -rd cells=[join $gds_files ,] -rd map=$platform_dir/sg13g2.map >@ stdout 2>@ stderr
}
