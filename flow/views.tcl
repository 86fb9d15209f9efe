source [file join [file dirname [info script]] session.tcl]

# Hand-off views of the routed block. A timing model holds one corner's figures, so each corner
# is written in a session of its own with that corner's libraries alone. With several corners
# loaded, the fast model would take the slow clock-to-output and hide hold misses at the chip.
set views $::env(OUT_DIR)/views
file mkdir $views
set design marengo_tjd

# The writer puts its name and version on the first line of each file. That line gives way to one
# of ours, so that a version stamp alone does not make a committed view differ from the built one.
proc restamp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {[regexp {^(#|/\*)} $text]} {
    set text [string range $text [expr {[string first "\n" $text] + 1}] end]
  }
  set note "Hand-off view of marengo_tjd, written by make views and copied to views/ by make views-commit"
  if {[file extension $path] eq ".lib"} {
    set note "/* $note */"
  } else {
    set note "# $note"
  }
  set channel [open $path w]
  puts $channel $note
  puts -nonewline $channel $text
  close $channel
}

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set_thread_count $flow(threads)
  foreach lef [all_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(OUT_DIR)/eco.odb
  read_spef $::env(OUT_DIR)/eco_$corner.spef
  set ::clock_tree_built 1

  # TIMING MODEL
  # The func constraints without the ports' driving cell, which the chip supplies
  read_sdc $project_dir/constraints/views.sdc
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  restamp $views/${design}_$corner.lib
  puts "views: timing model at the $corner corner"
} else {
  foreach lef [all_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs slow] {
    read_liberty $lib
  }
  read_db $::env(OUT_DIR)/eco.odb

  # LAYOUT
  file copy -force $::env(OUT_DIR)/eco.gds $views/$design.gds
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  restamp $views/$design.lef

  # NETLIST AND PARASITICS
  write_verilog -remove_cells $fill_cells $views/$design.v
  file copy -force $::env(OUT_DIR)/eco_typical.spef $views/$design.spef

  # CONSTRAINTS
  # The port budgets are written as they stand against the tree's mean arrival in each mode, which
  # needs each mode timed with parasitics before its constraints are read the second time
  foreach mode {func shift} {
    read_sdc -mode $mode $project_dir/constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty [corner_libs slow]
  }
  read_spef $::env(OUT_DIR)/eco_slow.spef
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode $project_dir/constraints/$mode.sdc
    write_sdc -mode $mode $views/${design}_$mode.sdc
    restamp $views/${design}_$mode.sdc
  }
  puts "views: GDS, LEF abstract, netlist, SPEF and the func and shift constraints"
}
