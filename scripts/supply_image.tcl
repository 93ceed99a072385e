# Picture of a top's supply metal on M8 and M9

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Hide every layer below M8 and the signal nets, so that the straps show over the macros
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
