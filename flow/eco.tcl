source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
# The repair stage's hook holds trunk nets to their layers, for the trunk nets that the clock floor below adds
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

open_design $::env(OUT_DIR)/final.odb 1
set block [ord::get_db_block]
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# ECO SETTINGS
# The repairs time the routed design with sign-off's extraction rules, cut resistances and RC corners,
# so the margins cover only the nets that the change routes again
set eco(setup_margin) 0.05
set eco(hold_margin) 0.04
set eco(limit_margin) 5             ;# percent
set eco(clock_bound) 0.50            ;# ns, from the latest register to each gated bank and SRAM clock
set eco(clock_room) 0.20
set eco(clock_buffer) sg13g2_buf_4

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# EXTRACTED TIMING
read_signoff_parasitics $::env(OUT_DIR)/eco_before
report_scenes $reports/eco_before_slack.txt

# EDITS
# Each edit script of eco/ runs on the routed design in name order, then limits and timing are
# repaired on the extracted parasitics. Nets whose pins change or move lose their wires and are routed again.
remove_fillers
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental
foreach script [split [string trim [expr {[info exists ::env(ECO_SCRIPTS)] ? $::env(ECO_SCRIPTS) : ""}]]] {
  if {$script ne ""} {
    puts "eco: edit $script"
    source $script
  }
}
# CLOCK FLOOR
# Gated banks and SRAM clocks that sign-off's parasitics leave more than the bound ahead of the latest
# register take buffers here, as in the repair stage, and new trunk nets take the trunk rule. The parasitics
# stay those of the routed design, and a new net carries its pin loads alone, until the extraction below.
set clock_buffers [floor_gated_clocks $eco(clock_bound) $eco(clock_room) $eco(clock_buffer) {}]
incr clock_buffers [floor_memory_clocks $eco(clock_bound) $eco(clock_buffer) {}]
puts "eco: $clock_buffers clock floor buffers, [llength [assign_trunk_rule $block]] root and trunk nets on clock_trunk"

# The clock trees stay as the tree stage built and routed them, since a resized clock buffer
# reroutes its trunk outside the tree stage's rules
set clock_cells {}
foreach net [clock_network_nets $block] {
  foreach iterm [$net getITerms] {
    if {[is_clock_repeater [$iterm getInst]]} {
      lappend clock_cells [$iterm getInst]
    }
  }
}
foreach inst [lsort -unique $clock_cells] {
  $inst setDoNotTouch 1
}
repair_design -slew_margin $eco(limit_margin) -cap_margin $eco(limit_margin)
repair_timing -setup -setup_margin $eco(setup_margin)
repair_hold -hold_margin $eco(hold_margin)
detailed_placement
foreach inst [lsort -unique $clock_cells] {
  $inst setDoNotTouch 0
}

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets changed and routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

# FILL AND OUTPUTS
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage eco
write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/eco.v

# SPARE CELLS
# Each spare must keep its master from the mix, its dont_touch and its tied inputs, and the list
# gives the region and place of every one for a later metal-only change
set dbu [$block getDefUnits]
set channel [open $reports/spares.txt w]
puts $channel [format "%-30s %-16s %-18s %9s %9s" name master region x_um y_um]
array set by_master {}
array set by_region {}
set spare_faults {}
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match $spares(prefix)* [$inst getName]]} {
    dict set spare_insts [$inst getName] $inst
  }
}
foreach name [lsort -dictionary [dict keys $spare_insts]] {
  set inst [dict get $spare_insts $name]
  set master [[$inst getMaster] getName]
  set region ""
  foreach candidate $spares(regions) {
    if {[string match "$spares(prefix)[string map {. _} $candidate]_*" $name]} {
      set region $candidate
      break
    }
  }
  if {$master ni $spares(mix) || $region eq "" || ![$inst isDoNotTouch]} {
    lappend spare_faults "$name ($master) is resized, in no region or without dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    # A spare flop's scan data and select are on its chain and the scan enable tree
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      if {[$iterm getNet] eq "NULL"} {
        lappend spare_faults "$name/[[$iterm getMTerm] getName] is open"
      }
      continue
    }
    set tie ""
    if {[$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set tie [[[$driver getInst] getMaster] getName]
        }
      }
    }
    if {$tie ni {sg13g2_tiehi sg13g2_tielo}} {
      lappend spare_faults "$name/[[$iterm getMTerm] getName] is not tied"
    }
  }
  lassign [$inst getLocation] x y
  puts $channel [format "%-30s %-16s %-18s %9.2f %9.2f" $name $master $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr by_master($master)
  incr by_region($region)
}
close $channel
puts "eco: spare cells by master: [join [lmap key [lsort [array names by_master]] {format %s=%d $key $by_master($key)}] {, }]"
puts "eco: spare cells by region: [join [lmap key $spares(regions) {format %s=%d $key [expr {[info exists by_region($key)] ? $by_region($key) : 0}]}] {, }]"
if {[llength $spare_faults] || ![array size by_master]} {
  foreach fault [lrange $spare_faults 0 19] {
    puts "eco: $fault"
  }
  error "eco: [llength $spare_faults] faults in the spare cells, [array size by_master] masters found"
}

read_signoff_parasitics $::env(OUT_DIR)/eco
report_scenes $reports/eco_slack.txt
foreach corner {slow fast} {
  write_sdf -scene shift_$corner $::env(OUT_DIR)/eco_$corner.sdf
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_hold.txt
set channel [open $reports/eco_slack.txt]
foreach line [split [string trim [read $channel]] \n] {
  puts "eco: $line"
}
close $channel

source [file join $flow_dir gds.tcl]
write_gds_file $::env(OUT_DIR)/eco.def $::env(OUT_DIR)/eco.gds
