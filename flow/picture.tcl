source [file join [file dirname [info script]] kit.tcl]

foreach lef [all_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 4.0 $::env(IMAGE)
