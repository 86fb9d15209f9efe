source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# A backend session: both corners, both modes, one database. The func mode comes first, so that
# commands without a scene act on it, and every repair sees the shift mode's scan paths too.
# With a clock tree in the database, port budgets count from its mean arrival, which the
# constraints can only measure once the scenes and wire estimates exist, so they are read twice.
proc open_design {db {tree 0}} {
  global flow place routing platform_dir project_dir
  set_thread_count $flow(threads)
  foreach lef [all_lefs] {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $db
  source $platform_dir/setRC.tcl
  set_dont_use $place(dont_use)
  set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

  foreach mode {func shift} {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  set ::clock_tree_built 0
  read_sdc -mode func $project_dir/constraints/func.sdc
  read_sdc -mode shift $project_dir/constraints/shift.sdc
  if {$tree} {
    estimate_parasitics -placement
    read_constraints_again
  }
  set_scene func_slow
}

# Port budgets follow the tree, so both modes' constraints are read again once it stands
proc read_constraints_again {} {
  global project_dir
  set ::clock_tree_built 1
  read_sdc -mode func $project_dir/constraints/func.sdc
  read_sdc -mode shift $project_dir/constraints/shift.sdc
}

proc write_stage {name} {
  set out $::env(OUT_DIR)
  write_db $out/$name.odb
  write_def $out/$name.def
}

# Worst slack and total negative slack of each scene, one line each
proc report_scenes {file} {
  set channel [open $file w]
  foreach scene [get_scenes] {
    set name [$scene name]
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    set tns [sta::total_negative_slack -max -scene $scene]
    puts $channel [format "%-12s setup %8.3f  tns %10.3f  hold %8.3f" $name $setup $tns $hold]
  }
  close $channel
}

# Decap cells break the Metal1 spacing rule next to some cells, so the rows take plain fill alone.
# Fill has no logic, so netlists leave it out.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hold repair may use the delay cells, which the placement keeps out with the latches. An SRAM
# input needs up to 1.05 ns of hold at the slow corner: one sg13g2_dlygate4sd3_1 gives about
# 0.65 ns in 16.3 um2, where sg13g2_buf_1 gives about 0.15 ns in 7.3 um2.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}

# The repairs hold every net to their own slew limit, tighter than Liberty's 2.5 ns. Setup repair's
# remapping once left gates 535 um from their loads at up to 2.42 ns, which cost the worst path
# 0.22 ns at sign-off and left 3.5% on the limit.
proc set_repair_slew {limit} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $limit [current_design]
  }
  set_scene func_slow
}
