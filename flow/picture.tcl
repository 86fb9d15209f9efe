source [file join [file dirname [info script]] kit.tcl]

foreach lef [all_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# The grid's straps would hide the cells, so the supply nets and the two top layers stay out of the picture
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Layers/Via4 false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE)
