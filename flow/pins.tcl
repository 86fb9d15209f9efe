proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Ports in a row along the north or south edge, centred on x
proc pin_row {names edge center} {
  global pins die_y1
  set y [expr {$edge eq "north" ? $die_y1 : 0}]
  set x [expr {$center - $pins(pitch) * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $pins(edge_layer) -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pins(pitch)}]
  }
}

# JOB INPUT
set job_center [expr {($column_x(middle) + $column_width + $core_x1) / 2}]
pin_row [port_names {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tready}] north $job_center

# RESULTS
set result_center [expr {$column_x(east) + $llr_width / 2}]
pin_row [port_names {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}] south $result_center

# CLOCK AND RESET
# Both enter under the spine, where the clock trunk runs north
set spine_center [expr {$column_x(west) + $column_width + ($column_x(middle) - $column_x(west) - $column_width) / 2}]
pin_row {clk rst_n} south $spine_center

# TEST
set street_center [expr {$column_x(middle) + $column_width + $street / 2}]
pin_row [port_names {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  mbist_start mbist_done mbist_fail}] south $street_center

# FRONT-END BUS
# Bit i of both buses at one height, bit 0 northmost
set bus_y [expr {$pins(bus_pitch) * floor(($core_y1 - $pins(bus_top)) / $pins(bus_pitch))}]
for {set bit 0} {$bit < 128} {incr bit} {
  set y [expr {$bus_y - $bit * $pins(bus_pitch)}]
  place_pin -pin_name "fe_bus_in\[$bit\]" -layer $pins(side_layer) -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "fe_bus_out\[$bit\]" -layer $pins(side_layer) -location [list $die_x1 $y] -force_to_die_boundary
}

# The bus clock and its two scan chains enter at the corridor, just south of the bus
set y [expr {$bus_y - 128 * $pins(bus_pitch) - $pins(pitch)}]
# fe_clk's pin is on the horizontal trunk layer, so its root net needs no climb from Metal3 at the edge
foreach {west east} {fe_clk {} scan_in[8] scan_out[8] scan_in[9] scan_out[9]} {
  set layer [expr {$west eq "fe_clk" ? $pins(clock_layer) : $pins(side_layer)}]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  if {$east ne ""} {
    place_pin -pin_name $east -layer $pins(side_layer) -location [list $die_x1 $y] -force_to_die_boundary
  }
  set y [expr {$y - $pins(pitch)}]
}

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
