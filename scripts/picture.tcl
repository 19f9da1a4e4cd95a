foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The top's M8 and M9 straps would hide the placement under them.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Misc/Instances/names false} \
  $::env(PICTURE_PNG)
