# Layout picture of the 2.1 metal change

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# Highlight the rerouted nets in one colour and the used spares in another, which needs the GUI
set file [open $::env(CHANGED_NETS)]
set nets [split [string trim [read $file]] \n]
close $file
foreach name $nets {
  select -type Net -name $name -highlight 0
}
set file [open $::env(USED_SPARES)]
set spares {}
foreach line [split [read $file] \n] {
  if {[string match spare_* $line]} {
    lappend spares [lindex [split $line \t] 0]
  }
}
close $file
foreach name $spares {
  select -type Inst -name $name -highlight 1
}

# Draw the whole partition and the area around the change with only the highlighted wires shown
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false}]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)

set xs {}
set ys {}
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
foreach name $nets {
  if {![string match metal_* $name]} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {3 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "metal image: area around the change [join [lmap value $area {format %.1f $value}] { }] um"
save_image -area $area -resolution $::env(ZOOM_RESOLUTION) {*}$options $::env(ZOOM_PNG)
