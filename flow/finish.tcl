source [file join [file dirname [info script]] session.tcl]

open_design $::env(OUT_DIR)/routed.odb 1
set block [ord::get_db_block]

# FILLERS
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
write_stage final
write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/final.v

# GDS
source [file join $flow_dir gds.tcl]
write_gds_file $::env(OUT_DIR)/final.def $::env(OUT_DIR)/final.gds
