# Supply metal of release 1.2

# The routed top of release 1.1 gets more M8 and M9 straps of both nets, between the ones that it has,
# with via arrays where they cross a strap of their own net on M7, M8 or M9. The new straps take the
# width, pair spacing and via arrays of the 1.0 grid, so that each new shape repeats one that the rules
# have passed. Nothing else of the database is touched.
set_thread_count $::env(THREADS)
read_db $::env(START_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# Straps of each net as they stand, by layer
proc straps {net layer} {
  set result {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $result
}

set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach name {VDD VSS} {
  set net [dict get $nets $name]
  foreach layer [list $m7 $m8 $m9] {
    dict set old $name [$layer getName] [straps $net $layer]
  }
}

# The 1.0 grid's strap and via sizes
set width   [expr {round(1.6 * $dbu)}]
set pitch   [expr {round(21.6 * $dbu)}]
set via78 [$block findVia via7_8_544_1600_21_7_78_78]
set via89 [$block findVia via8_9_1600_1600_14_14_114_114]
if {$via78 eq "NULL" || $via89 eq "NULL"} { puts "ERROR: the 1.0 grid's via arrays are missing"; exit 1 }

# Centres of new strap pairs, spread evenly over each gap of the old pitch, so that the old and new
# pairs together form a grid of a finer, even pitch. A pair repeats the old one, VSS then VDD.
proc new_centres {vss_centres pairs pitch offset limit} {
  set result {}
  foreach centre [lsort -integer $vss_centres] {
    for {set i 1} {$i <= $pairs} {incr i} {
      set vss [expr {$centre + round(double($i) * $pitch / ($pairs + 1))}]
      set vdd [expr {$vss + $offset}]
      if {$vdd > $limit} { break }
      lappend result [list VSS $vss] [list VDD $vdd]
    }
  }
  return $result
}

# New M9 straps, vertical, over the height of the old ones and within reach of the M8 straps
set vdd9 [lmap box [dict get $old VDD M9] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
set vss9 [lmap box [dict get $old VSS M9] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
set box9 [lindex [dict get $old VSS M9] 0]
set m8_end [tcl::mathfunc::min {*}[lmap box [concat [dict get $old VDD M8] [dict get $old VSS M8]] {lindex $box 2}]]
set new9 [new_centres $vss9 $::env(M9_PAIRS) $pitch [expr {[tcl::mathfunc::min {*}$vdd9] - [tcl::mathfunc::min {*}$vss9]}] [expr {$m8_end - $width / 2}]]

# New M8 straps, horizontal, over the width of the old ones of their net and below the M9 straps' ends
set vdd8 [lmap box [dict get $old VDD M8] {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]
set vss8 [lmap box [dict get $old VSS M8] {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]
set m9_end [tcl::mathfunc::min {*}[lmap box [concat [dict get $old VDD M9] [dict get $old VSS M9]] {lindex $box 3}]]
set new8 [new_centres $vss8 $::env(M8_PAIRS) $pitch [expr {[tcl::mathfunc::min {*}$vdd8] - [tcl::mathfunc::min {*}$vss8]}] [expr {$m9_end - $width / 2}]]

# Draw the straps
set added [dict create VDD {} VSS {}]
foreach {layer list} [list $m9 $new9 $m8 $new8] {
  foreach item $list {
    lassign $item name centre
    set net [dict get $nets $name]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$layer eq $m9} {
      set shape [list [expr {$centre - $width / 2}] [lindex $box9 1] [expr {$centre + $width / 2}] [lindex $box9 3]]
    } else {
      set ref [lindex [dict get $old $name M8] 0]
      set shape [list [lindex $ref 0] [expr {$centre - $width / 2}] [lindex $ref 2] [expr {$centre + $width / 2}]]
    }
    odb::dbSBox_create $swire $layer {*}$shape STRIPE
    dict lappend added $name [list [$layer getName] $shape $swire]
  }
}

# Via arrays where a new strap crosses a strap of its net over the whole width of both, since an
# array sized for a full crossing would stand out past a strap's end
proc crosses {vertical horizontal} {
  lassign $vertical vx0 vy0 vx1 vy1
  lassign $horizontal hx0 hy0 hx1 hy1
  expr {$hx0 <= $vx0 && $vx1 <= $hx1 && $vy0 <= $hy0 && $hy1 <= $vy1}
}
set vias 0
foreach name {VDD VSS} {
  set m8_all [concat [dict get $old $name M8] [lmap a [dict get $added $name] {expr {[lindex $a 0] eq "M8" ? [lindex $a 1] : [continue]}}]]
  set m9_all [concat [dict get $old $name M9] [lmap a [dict get $added $name] {expr {[lindex $a 0] eq "M9" ? [lindex $a 1] : [continue]}}]]
  set new8_shapes [lmap a [dict get $added $name] {expr {[lindex $a 0] eq "M8" ? [lindex $a 1] : [continue]}}]
  set new9_shapes [lmap a [dict get $added $name] {expr {[lindex $a 0] eq "M9" ? [lindex $a 1] : [continue]}}]
  set swire [odb::dbSWire_create [dict get $nets $name] ROUTED]

  # M7 to the new M8 straps
  foreach s8 $new8_shapes {
    foreach s7 [dict get $old $name M7] {
      if {![crosses $s7 $s8]} { continue }
      set x [expr {([lindex $s7 0] + [lindex $s7 2]) / 2}]
      set y [expr {([lindex $s8 1] + [lindex $s8 3]) / 2}]
      odb::dbSBox_create $swire $via78 $x $y STRIPE
      incr vias
    }
  }

  # M8 to M9 wherever either strap is new
  foreach s8 $m8_all {
    foreach s9 $m9_all {
      if {![crosses $s9 $s8]} { continue }
      if {[lsearch -exact $new8_shapes $s8] < 0 && [lsearch -exact $new9_shapes $s9] < 0} { continue }
      set x [expr {([lindex $s9 0] + [lindex $s9 2]) / 2}]
      set y [expr {([lindex $s8 1] + [lindex $s8 3]) / 2}]
      odb::dbSBox_create $swire $via89 $x $y STRIPE
      incr vias
    }
  }
}
puts "grid: [llength $new9] M9 straps, [llength $new8] M8 straps and $vias via arrays added"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
