# Layout picture of an ECO's own cells

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Drop every other cell from the session, so that only the ECO's cells and their wires show
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getITerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
