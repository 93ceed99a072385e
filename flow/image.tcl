# Layout picture from a DEF

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Leave the supply nets out, so that the cells show
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
