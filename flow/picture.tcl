source [file join [file dirname [info script]] kit.tcl]

foreach lef [all_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# The grid's straps would hide the cells, so the supply nets and TopMetal1 stay out of the picture. On a routed
# design the signal wires would hide them too, so only the clock nets' wires are drawn: the trunks on Metal4 and Metal5.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE)
