source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clocks.tcl]

open_design $::env(OUT_DIR)/cts.odb 1
set block [ord::get_db_block]

# REPAIR SETTINGS
set repair(setup_margin) 0.20         ;# sign-off at maximum RC read up to 0.22 ns less than repair on the denser core
set repair(hold_margin) 0.05          ;# sign-off at minimum RC read 0.025 ns where the flow had left 0.02 on shift paths
set repair(sram_hold_margin) 0.10   ;# on top of the hold margin, at SRAM inputs alone
set repair(max_utilization) 70
set repair(slew_margin) 10          ;# percent, since extraction gave 2% more slew than the estimate on the reset tree
set repair(hold_buffers) 30         ;# percent of the cells, before the repair gives up
set repair(recover_margin) 0.10     ;# ns of setup slack that the area and power recovery leaves; empty skips it

# The 512-word SRAMs' read registers clock this long after their SRAM, to within a buffer's delay
set repair(read_skew_units) {u_bb0 u_bb1 u_llr_apr0 u_llr_apr1 u_llr_det0 u_llr_det1}
set repair(read_skew_lead) 0.15
set repair(read_skew_least) 0.05
set repair(read_skew_buffer) sg13g2_buf_4
set repair(memory_clock_bound) 0.40   ;# ns, of the 0.6 ns skew limit, from the latest register to each SRAM clock
set repair(memory_clock_buffer) sg13g2_buf_4
set repair(gated_clock_bound) 0.40    ;# ns, from the latest register to each gated bank's earliest
set repair(gated_clock_room) 0.20     ;# ns that a bank's latest register stays ahead of the latest for another buffer
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# CLOCK TREES
# The tree stage builds each tap's tree alone, so the taps' trees end at different times, and the SRAM
# gates' tap came 0.5 ns before the bands' registers once the bands carried the register banks' gates.
# The standing trees are evened out here, ahead of every repair, and the trunk rule follows the change.
if {[info commands even_clock_trees] ne ""} {
  estimate_parasitics -placement
  even_clock_trees
}

# GATED BANK FLOOR
# The tree builder leaves the gated branches unbalanced, and the evening out stops short of them, so banks
# whose gate hangs near a tap (the decoders' forward metrics and the re-estimator's banks) came 0.45 ns and
# more ahead of the latest register here and over 0.6 ns ahead of the SRAM read registers at sign-off's
# maximum RC. Each such bank takes buffers behind its gate.
estimate_parasitics -placement
set gate_buffers [floor_gated_clocks $repair(gated_clock_bound) $repair(gated_clock_room) $repair(memory_clock_buffer) \
  {estimate_parasitics -placement}]
puts "repair: $gate_buffers buffers keep the gated banks within $repair(gated_clock_bound) ns of the latest register"

# SRAM CLOCK FLOOR
# The SRAMs' gates hang on a short tap of their own, so the trees can leave an SRAM clock far ahead of the
# latest register. Early SRAM clocks spare hold cells at their inputs and help the reads, but the skew limit
# counts the SRAM pins, so each one is kept within the bound of the latest register.
estimate_parasitics -placement
set floor_buffers [floor_memory_clocks $repair(memory_clock_bound) $repair(memory_clock_buffer)]
puts "repair: $floor_buffers buffers keep the SRAM clocks within $repair(memory_clock_bound) ns of the latest register"

# SRAM READ SKEW
# Inserted after the evening out, which would take it away again
estimate_parasitics -placement
set skew_buffers [delay_read_registers $repair(read_skew_units) $repair(read_skew_lead) $repair(read_skew_least) \
  $repair(read_skew_buffer)]
puts "repair: $skew_buffers buffers delay the read registers of [llength $repair(read_skew_units)] SRAMs"
clear_bar_zones $block
detailed_placement
puts "repair: [llength [assign_trunk_rule $block]] root and trunk nets on clock_trunk"
read_constraints_again
file mkdir $::env(OUT_DIR)/reports
report_clock_latencies $::env(OUT_DIR)/reports/repair_clocks.txt

estimate_parasitics -placement
set_repair_slew $repair_slew

# SRAM HOLD MARGIN
# The SRAMs need 0.85 to 1.05 ns of hold at the slow corner, so a small error in the wire estimate
# leaves a miss there. Their clock pins get more hold uncertainty for the repair alone, which the
# committed constraints do not carry.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1"] -filter "is_clock == 1"]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $repair(sram_hold_margin)}] $sram_clocks
}
set_scene func_slow
puts "repair: [llength $sram_clocks] SRAM clock pins with [expr {0.05 + $repair(sram_hold_margin)}] ns of hold uncertainty"

# PORT BUFFERS
# Every port that switches meets a buffer first, so its load and drive do not depend on where the logic sits
buffer_ports -inputs -outputs

# SRAM INPUTS
# Each SRAM input whose net also feeds logic gets a buffer of its own, so that the hold delay the
# SRAM needs lands on its own branch: shared, it had put 1.43 ns on the worst setup path.
set isolated 0
foreach net [get_nets -of_objects [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "direction == input"]] {
  set sram_pins {}
  set other_loads 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      if {![get_property $pin is_clock]} {
        lappend sram_pins $pin
      }
    } else {
      incr other_loads
    }
  }
  if {[llength $sram_pins] && $other_loads} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $sram_pins -buffer_name sram_in -net_name sram_in
    incr isolated
  }
}
puts "repair: $isolated SRAM input nets that also feed logic given a buffer of their own"

# LIMITS
repair_design -max_utilization $repair(max_utilization) -slew_margin $repair(slew_margin) -cap_margin $repair(slew_margin)

# SETUP, THEN HOLD
repair_timing -setup -setup_margin $repair(setup_margin) -max_utilization $repair(max_utilization)
repair_hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers) \
  -max_utilization $repair(max_utilization)

# AREA AND POWER RECOVERY
# Cells on paths with slack to spare go down in size, and buffers that no limit needs go, down to the
# recovery margin, which keeps the routing stage's share of the slack
if {$repair(recover_margin) ne ""} {
  repair_timing -recover_power 100 -setup_margin $repair(recover_margin)
}
detailed_placement
check_placement -verbose

# REPORTS
# The extra SRAM uncertainty goes before the figures are taken, so they are those of the constraints
foreach mode {func shift} {
  set_mode $mode
  unset_clock_uncertainty -hold $sram_clocks
}
set_scene func_slow
estimate_parasitics -placement
set reports $::env(OUT_DIR)/reports
file mkdir $reports
report_scenes $reports/repair_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/repair_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt

write_stage repaired
