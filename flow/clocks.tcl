set clock_repeaters {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

proc is_clock_repeater {inst} {
  global clock_repeaters
  set master [[$inst getMaster] getName]
  foreach pattern $clock_repeaters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Nets of each clock network from its port, walked through buffers, inverters and gates
proc clock_network_nets {block} {
  set found {}
  foreach port {clk fe_clk} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $found [$net getName]]} {
        continue
      }
      dict set found [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_clock_repeater $inst]} {
          continue
        }
        # A gate passes the clock from its clock pin alone
        if {[[$iterm getMTerm] getName] ni {A CLK}} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Root and trunk nets: clock nets whose every load is a clock buffer, inverter or gate
proc trunk_nets {block} {
  set trunks {}
  foreach net [clock_network_nets $block] {
    set loads 0
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {![is_clock_repeater [$iterm getInst]]} {
        incr other
      }
    }
    if {$loads && !$other} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Root and trunk nets toggle without pause, so they take twice the minimum width on Metal4 and Metal5.
# Returns the trunk nets.
proc assign_trunk_rule {block} {
  set tech [ord::get_db_tech]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    set widths {}
    foreach name {Metal2 Metal3 Metal4 Metal5} {
      lappend widths $name [expr {2.0 * [[$tech findLayer $name] getWidth] / [$tech getDbUnitsPerMicron]}]
    }
    create_ndr -name clock_trunk -width $widths
  }
  set trunks [trunk_nets $block]
  foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  if {[info commands trunk_layers] ne ""} {
    trunk_layers $trunks
  }
  return $trunks
}

# Latency of every clock sink at one scene: register clock pins, and every clock pin of the SRAMs that
# the clock reaches, since the timer counts only one of each SRAM's two as a register pin.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "is_memory == 1"] -filter "is_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq $clock} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [dict values $sinks]
}

# Insertion is the latest arrival of the rising edge, skew the spread of late arrivals over one clock's sinks
proc clock_sink_latencies {clock scene} {
  set latencies {}
  foreach pin [clock_sinks $clock] {
    lappend latencies [list [get_full_name $pin] [clock_arrival $clock $pin $scene]]
  }
  return $latencies
}

# Late arrival of a clock's rising edge at one pin
proc clock_arrival {clock pin scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clocks: no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return $late
}

# Read registers of the slowest SRAMs take their clock after the SRAM's, by buffers ahead of their
# clock pins on each leaf net, so that the read data gets the period and the lead. Returns the number
# of buffers inserted.
proc delay_read_registers {units lead least buffer} {
  set sinks [clock_sinks clk]
  set inserted 0
  foreach unit $units {
    set memory_pin ""
    set leaves {}
    foreach pin $sinks {
      set name [get_full_name $pin]
      if {$name eq "$unit.g_macro.u_macro/A_CLK"} {
        set memory_pin $pin
      } elseif {[string first "$unit.rdata\[" $name] == 0} {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {$memory_pin eq "" || ![dict size $leaves]} {
      error "clocks: no SRAM clock pin or no read register in $unit"
    }
    set target [expr {[clock_arrival clk $memory_pin func_slow] + $lead}]
    set before {}
    set after {}
    foreach {net pins} $leaves {
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival clk $pin func_slow}]]
      lappend before $latest
      set stage 0
      while {$target - $latest >= $least} {
        if {[incr stage] > 3} {
          error "clocks: $unit read registers on $net still [format %.3f [expr {$target - $latest}]] ns early after three buffers"
        }
        set x 0
        set y 0
        foreach pin $pins {
          lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
          incr x $px
          incr y $py
        }
        set dbu [[ord::get_db_block] getDefUnits]
        set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
        set skew_buffer [insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
          -buffer_name ${unit}_read_skew -net_name ${unit}_read_skew]
        set_dont_touch $skew_buffer
        incr inserted
        estimate_parasitics -placement
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival clk $pin func_slow}]]
      }
      lappend after $latest
    }
    puts [format "cts: %s SRAM clock %.3f ns, read registers %.3f to %.3f ns before and %.3f to %.3f ns after, on %d leaf nets" \
      $unit [expr {$target - $lead}] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
      [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] [dict size $leaves]]
  }
  return $inserted
}

# SRAM clock pins that the trees leave more than the bound ahead of the latest register take buffers ahead of
# the pin until they are within it, so that the skew over every sink stays inside the limit. refresh is the
# command that renews the parasitics after each buffer. Returns the number of buffers inserted.
proc floor_memory_clocks {bound buffer {refresh {estimate_parasitics -placement}}} {
  set registers {}
  set memories {}
  foreach pin [clock_sinks clk] {
    if {[get_property [$pin instance] is_memory]} {
      dict lappend memories [get_full_name [$pin instance]] $pin
    } else {
      lappend registers [clock_arrival clk $pin func_slow]
    }
  }
  set latest [tcl::mathfunc::max {*}$registers]
  set floor [expr {$latest - $bound}]
  set inserted 0
  foreach {name pins} $memories {
    set unit [lindex [split $name .] 0]
    set before [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival clk $pin func_slow}]]
    set arrival $before
    set stage 0
    while {$arrival < $floor} {
      if {[incr stage] > 3} {
        error "clocks: $name clock still [format %.3f [expr {$floor - $arrival}]] ns early after three buffers"
      }
      set floor_buffer [insert_buffer -buffer_cell $buffer -load_pins $pins \
        -buffer_name ${unit}_clock_floor -net_name ${unit}_clock_floor]
      set_dont_touch $floor_buffer
      incr inserted
      eval $refresh
      set arrival [tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival clk $pin func_slow}]]
    }
    puts [format "repair: %s clock %.3f ns, %.3f ns after %d buffers, latest register %.3f ns" $unit $before $arrival \
      $stage $latest]
  }
  return $inserted
}

# Register clock pins below a clock gate, as the database's instance/pin names, walked through the buffers of its tree
proc gate_register_pins {gate} {
  set names {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        if {[[$iterm getMTerm] getName] eq "A"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet]
            }
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $names
}

# Clock gates whose registers the trees leave more than the bound ahead of the latest register take
# buffers right behind the gate, ahead of the bank's whole tree, until the bank's earliest register is
# within the bound, while the bank's latest register stays at least room ahead of the clock's latest
# register. The gates of the SRAMs drive no register and are left to the SRAM floor. refresh is the
# command that renews the parasitics after each buffer. Returns the number of buffers inserted.
proc floor_gated_clocks {bound room buffer refresh} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [clock_sinks clk] {
    if {![get_property [$pin instance] is_memory]} {
      set name "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_name $pin]"
      dict set sinks $name [list $pin [clock_arrival clk $pin func_slow]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap {name sink} $sinks {lindex $sink 1}]]
  set floor [expr {$latest - $bound}]
  set inserted 0
  foreach gate [$block getInsts] {
    if {![string match {sg13g2_slgcp_*} [[$gate getMaster] getName]]} {
      continue
    }
    set pins {}
    set times {}
    foreach name [gate_register_pins $gate] {
      if {[dict exists $sinks $name]} {
        lassign [dict get $sinks $name] pin time
        lappend pins $pin
        lappend times $time
      }
    }
    if {![llength $pins]} {
      continue
    }
    set before [tcl::mathfunc::min {*}$times]
    set early $before
    set late [tcl::mathfunc::max {*}$times]
    set stage 0
    while {$early < $floor && $late + $room <= $latest} {
      if {[incr stage] > 3} {
        error "clocks: gate [$gate getName] still [format %.3f [expr {$floor - $early}]] ns early after three buffers"
      }
      set net [[$gate findITerm GCLK] getNet]
      set name [string map {. _} [$gate getName]]
      set floor_buffer [insert_buffer -buffer_cell $buffer -net [$net getName] \
        -buffer_name ${name}_clock_floor -net_name ${name}_clock_floor]
      set_dont_touch $floor_buffer
      incr inserted
      eval $refresh
      set times [lmap pin $pins {clock_arrival clk $pin func_slow}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
    }
    if {$before < $floor} {
      puts [format "clocks: gate %s, %d registers from %.3f ns, %.3f to %.3f ns after %d buffers, latest register %.3f ns" \
        [$gate getName] [llength $pins] $before $early $late [expr {min($stage, 3)}] $latest]
    }
  }
  return $inserted
}

proc report_clock_latencies {file} {
  set channel [open $file w]
  puts $channel [format "%-8s %-10s %6s %10s %10s %8s  %s" clock scene sinks insertion_ns minimum_ns skew_ns "latest sink"]
  foreach scene {func_slow func_fast} {
    foreach clock {clk fe_clk} {
      set latencies [lsort -real -index 1 [clock_sink_latencies $clock $scene]]
      lassign [lindex $latencies 0] - earliest
      lassign [lindex $latencies end] latest_pin latest
      puts $channel [format "%-8s %-10s %6d %10.3f %10.3f %8.3f  %s" $clock $scene [llength $latencies] \
        $latest $earliest [expr {$latest - $earliest}] $latest_pin]
    }
  }
  close $channel
}

proc macro_box {block unit} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "clocks: no macro in $unit"
}

# A clock gate whose output reaches an SRAM clock pin
proc gate_feeds_memory {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# The clk trunk of the plan: a root buffer at the spine's south end, under the clk pin, and tap
# buffers in the spine that drive the trees. Flops north of the row of forward-metric stores hang
# from band U's tap and the others from band L's, and so do the register banks' clock gates, so
# that each band's tree balances its gated registers against its free ones. The SRAMs' clock gates
# have a tap of their own at the spine's middle, since a gate and its short tree put the SRAM pins
# 0.2 to 0.4 ns behind the gate's clock pin, and a gate on a band's tree would leave the SRAMs that
# much late.
proc build_spine_trunk {block buffer} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set spine_x [expr {([[macro_box $block u_bb0] xMax] + [[macro_box $block u_bb1] xMin]) / 2.0 / $dbu}]
  set band_l_y [expr {([[macro_box $block u_dec0_win0] yMax] + [[macro_box $block u_dec1_win0] yMin]) / 2.0 / $dbu}]
  set band_u_y [expr {([[macro_box $block u_fwd_lo] yMax] + [[macro_box $block u_bb0] yMin]) / 2.0 / $dbu}]
  set split_y [expr {[[macro_box $block u_fwd_lo] yMin] / double($dbu)}]
  set gate_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

  set root [insert_buffer -buffer_cell $buffer -net clk -location [list $spine_x [expr {[$core yMin] / double($dbu) + 5.0}]] \
    -buffer_name clk_root -net_name clk_root]
  set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]

  set groups {band_l {} band_u {} gates {}}
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    if {[string match {sg13g2_slgcp_*} [[$inst getMaster] getName]] && [gate_feeds_memory $inst]} {
      dict lappend groups gates $pin
    } else {
      dict lappend groups [expr {$y / double($dbu) < $split_y ? "band_l" : "band_u"}] $pin
    }
  }
  set taps {}
  foreach {group y} [list band_l $band_l_y band_u $band_u_y gates $gate_y] {
    set tap [insert_buffer -buffer_cell $buffer -load_pins [dict get $groups $group] -location [list $spine_x $y] \
      -buffer_name clk_$group -net_name clk_$group]
    lappend taps [get_full_name [get_nets -of_objects [get_pins -of_objects $tap -filter "direction == output"]]]
    puts [format "cts: %s tap at %.1f, %.1f um with %d sinks" $group $spine_x $y [llength [dict get $groups $group]]]
  }
  return $taps
}

# Bands of the die where the supply bars cover Metal5 from edge to edge, as y spans in microns.
# Full-width Metal5 shapes less than 2 um apart merge, and a merged span over 20 um is a bar.
proc supply_bar_zones {block} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box dx] > 0.8 * [$die dx]} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set zones {}
  set gap [expr {2 * $dbu}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $zones] && $low <= [lindex $zones end 1] + $gap} {
      lset zones end 1 [expr {max([lindex $zones end 1], $high)}]
    } else {
      lappend zones [list $low $high]
    }
  }
  set bars {}
  foreach zone $zones {
    lassign $zone low high
    if {$high - $low > 20 * $dbu} {
      lappend bars [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    }
  }
  return $bars
}

# Clock buffers fed by a trunk net leave the bar zones, where a trunk could only run east and west
# on Metal3. Their own nets, which reach the registers there, may use any layer.
proc clear_bar_zones {block} {
  set dbu [$block getDefUnits]
  set zones [supply_bar_zones $block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set trunks {}
  foreach net [trunk_nets $block] {
    dict set trunks [$net getName] 1
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_clock_repeater $inst] || [string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![dict exists $trunks [[$input getNet] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    foreach zone $zones {
      lassign $zone low high
      set low [expr {round($low * $dbu)}]
      set high [expr {round($high * $dbu)}]
      if {$y + $height > $low && $y < $high} {
        set y [expr {$low / double($dbu) > $middle ? $low - $height - 2 * $height : $high + 2 * $height}]
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "cts: supply bars over Metal5 at [join [lmap zone $zones {format %.1f-%.1f {*}$zone}] {, }] um, $moved clock buffers moved out of them"
  return $moved
}
