source [file join [file dirname [info script]] layout_lefs.tcl]
read_def $::env(PICTURE_DEF)

# Supply straps cover the whole block, so they are left out of the picture.
save_image -resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(PICTURE_PNG)
