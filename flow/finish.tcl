source [file join [file dirname [info script]] session.tcl]

open_design $::env(OUT_DIR)/routed.odb 1
set block [ord::get_db_block]

# FILLERS
# Decap cells break the Metal1 spacing rule next to some cells, so the rows take plain fill alone
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
write_stage final
write_verilog $::env(OUT_DIR)/final.v

# GDS
# KLayout puts each cell's own layout in place of its LEF view, SRAMs included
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
  error "finish: an SRAM has no GDS"
}
set merge [list klayout -zz -r $flow_dir/merge_gds.py \
  -rd def_path=$::env(OUT_DIR)/final.def -rd gds=$::env(OUT_DIR)/final.gds \
  -rd lefs=[join [all_lefs] ,] -rd cells=[join $gds_files ,] -rd map=$platform_dir/sg13g2.map]
exec {*}$merge >@ stdout 2>@ stderr
