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
source [file join $flow_dir gds.tcl]
write_gds_file $::env(OUT_DIR)/final.def $::env(OUT_DIR)/final.gds
