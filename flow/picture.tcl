source [file join [file dirname [info script]] kit.tcl]

foreach lef [all_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 2.0 $::env(IMAGE)
