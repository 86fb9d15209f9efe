set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]

# RAILS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ROW GEOMETRY
# Metal5 straps run parallel to the followpins, so each is kept beside the
# other rail's followpin. A strap next to a followpin of its own net stops
# pdngen from stacking that followpin up to TopMetal1.
set core [$pdn_block getCoreArea]
set first_row [lindex [$pdn_block getRows] 0]
foreach row [$pdn_block getRows] {
  if {[lindex [$row getOrigin] 1] < [lindex [$first_row getOrigin] 1]} {
    set first_row $row
  }
}
set row_height [expr {[[$first_row getSite] getHeight] / double($pdn_dbu)}]
set row_y [expr {([lindex [$first_row getOrigin] 1] - [$core yMin]) / double($pdn_dbu)}]

set ground_pin_y {}
foreach lib [[$pdn_block getDataBase] getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] ne "CORE" || $ground_pin_y ne ""} { continue }
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] eq "GROUND"} { set ground_pin_y [[$mterm getBBox] yMin] }
    }
  }
}
set ground_at_bottom [expr {$ground_pin_y <= 0}]
if {[string match "*MX*" [$first_row getOrient]]} {
  set ground_at_bottom [expr {!$ground_at_bottom}]
}
set ground_row_y [expr {$ground_at_bottom ? $row_y : $row_y + $row_height}]

# CORE GRID
set core_strap_width 1.6                          ;# Metal5, east-west
set core_strap_pitch [expr {22 * $row_height}]   ;# odd number of rows between VSS and VDD
set core_strap_offset [expr {$ground_row_y + $row_height - 0.22 - 0.46 - $core_strap_width}]
set top_strap_width 8.0                           ;# TopMetal1, north-south
set top_strap_pitch 40.0

# TOPMETAL1 OFFSET
# Rows narrower than the strap pitch (the spine between macro halos) are
# removed unless a strap of each net crosses them, so the offset is the one
# that reaches the most rows, nearest to a strap at 10 um.
proc rows_reached {offset} {
  global pdn_block pdn_dbu core top_strap_width top_strap_pitch
  set reached 0
  set origin [expr {[$core xMin] / double($pdn_dbu) + $offset}]
  foreach row [$pdn_block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($pdn_dbu)}]
    set x1 [expr {[$box xMax] / double($pdn_dbu)}]
    set nets 0
    foreach shift [list 0.0 [expr {$top_strap_pitch / 2.0}]] {
      set first [expr {int(floor(($x0 - $origin - $shift - $top_strap_width) / $top_strap_pitch))}]
      for {set k $first} {$k <= $first + 1 + ($x1 - $x0) / $top_strap_pitch} {incr k} {
        set strap_x [expr {$origin + $shift + $k * $top_strap_pitch}]
        if {min($x1, $strap_x + $top_strap_width) - max($x0, $strap_x) >= 2.0} {
          incr nets
          break
        }
      }
    }
    if {$nets == 2} { incr reached }
  }
  return $reached
}
set top_strap_offset 10.0
set best_reached -1
for {set step 0} {$step < 2 * $top_strap_pitch} {incr step} {
  set offset [expr {fmod(10.0 + ($step % 2 ? 1 : -1) * ($step / 2) * 0.5 + $top_strap_pitch, $top_strap_pitch)}]
  set reached [rows_reached $offset]
  if {$reached > $best_reached} {
    set best_reached $reached
    set top_strap_offset $offset
  }
}
puts [format "pdn: TopMetal1 straps from %.1f um, reaching %d of %d rows" \
  $top_strap_offset $best_reached [llength [$pdn_block getRows]]]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
# Two cuts a level carry a followpin's share and keep the stacks narrow on Metal2 to Metal4
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run north-south on Metal4. The strap pitch leaves at
# least one strap of each net inside the shortest pin span (18.9 um of
# VDDARRAY! on the 64-word macros).
set sram_names {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_names "^[string map {[ \\[ ] \\] . \\.} [$inst getName]]\$"
  }
}
set sram_strap_width 1.6
set sram_strap_pitch 15.0

define_pdn_grid -name sram -macro -instances $sram_names -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

