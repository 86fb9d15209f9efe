source flow/kit.tcl

set run $::env(SIGNOFF_RUN)
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/slow_1p08V_125C.spef
read_sdc constraints/func.sdc

# TIED PINS
# Every load of a tie cell's net, followed through buffers and inverters
set worst 0.0
set worst_pin ""
set count 0
foreach tie [get_cells -filter "ref_name =~ sg13g2_tie*"] {
  set queue [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        lappend queue {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        continue
      }
      incr count
      foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
}
if {$count == 0} {
  error "tie_slew: no tied pin found"
}
puts [format "tie_slew: %d tied pins, worst slew %.3f ns at %s" $count $worst $worst_pin]
