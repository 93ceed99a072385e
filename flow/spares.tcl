# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of one cluster by kind. The tie-low cell drives every spare input, the clock pin of the flop
# included, and the tie-high cell stays open as a constant one for the ECO that uses the others.
set spare_kinds {
  inv   INVx1_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai22 OAI22x1_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R    1
  dff   DFFHQNx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R  1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Every register must lie within this Manhattan distance of a cluster centre. It is 4 um short of the
# 20 um that the spares check allows, for the registers that legalization and repair move later. At the
# top it is 5 um short, because hold repair crowds the SRAM inputs and moved a deskew input register of
# revision 2.2's first build 4.0 um.
set spare_reach [expr {($level eq "brubru_ll" ? 15 : 16) * $dbu}]

# Refuse a database that has its spares already
if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] > 0} {
  error "spares: the database already holds spare cells"
}

# Size the cluster
set cluster_width 0
set cluster_cells [list [list tielo "" $tie_master]]
foreach {kind cell count} $spare_kinds {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind $index $master]
  }
}
foreach entry $cluster_cells {
  incr cluster_width [[lindex $entry 2] getWidth]
}

# Collect the registers with their unit, the first u_ instance of their hierarchical name
set registers {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set path {}
  foreach part [split [$inst getName] .] {
    lappend path $part
    if {[string match u_* $part]} {
      break
    }
  }
  set unit [expr {[string match u_* [lindex $path end]] ? [join $path .] : ""}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend registers [list $x $y $unit]
}
if {[llength $registers] == 0} {
  error "spares: no registers in $level"
}

# Block out fixed cells, macros with their halos, placement blockages and fences, row by row
set row_blocks [dict create]
set rows [$block getRows]
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend blocked_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row $rows {
  set box [$row getBBox]
  set spans {}
  foreach blocked $blocked_boxes {
    lassign $blocked x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1 && $x0 < [$box xMax] && [$box xMin] < $x1} {
      lappend spans [list $x0 $x1]
    }
  }
  dict set row_blocks $row $spans
}

# Find the free row span nearest a point that holds a whole cluster, on the site grid
proc spare_spot {x y} {
  set best ""
  set best_distance 0
  foreach row $::rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= $best_distance} {
      continue
    }
    set site [$row getSpacing]
    set start [$box xMin]
    set free {}
    foreach span [lsort -integer -index 0 [dict get $::row_blocks $row]] {
      lassign $span x0 x1
      if {$x0 > $start} {
        lappend free [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
    lappend free [list $start [$box xMax]]
    foreach span $free {
      lassign $span x0 x1
      # Round the free span inward to whole sites of the row
      set x0 [expr {[$box xMin] + (($x0 - [$box xMin] + $site - 1) / $site) * $site}]
      set x1 [expr {[$box xMin] + (($x1 - [$box xMin]) / $site) * $site}]
      if {$x1 - $x0 < $::cluster_width} {
        continue
      }
      set left [expr {$x - $::cluster_width / 2}]
      set left [expr {[$box xMin] + int(round(double($left - [$box xMin]) / $site)) * $site}]
      set left [expr {min(max($left, $x0), $x1 - $::cluster_width)}]
      set distance [expr {abs($left + $::cluster_width / 2 - $x) + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row $left]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free row span of [ord::dbu_to_microns $::cluster_width] um in $::level"
  }
  lassign $best row left
  dict lappend ::row_blocks $row [list $left [expr {$left + $::cluster_width}]]
  set box [$row getBBox]
  return [list $row $left [expr {$left + $::cluster_width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Take in a new cluster, and bring each register's distance to its nearest cluster up to date
set clusters {}
set nearest [lrepeat [llength $registers] -1]
proc spare_add {x y} {
  lassign [spare_spot $x $y] row left cx cy
  lappend ::clusters [list $row $left $cx $cy]
  set index 0
  foreach register $::registers {
    lassign $register rx ry
    set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
    set old [lindex $::nearest $index]
    if {$old < 0 || $distance < $old} {
      lset ::nearest $index $distance
    }
    incr index
  }
}

# Cover the registers with squares of side twice the reach in the coordinates x + y and x - y, which are
# diamonds of that reach in x and y. Try offsets in eighths of a side, and keep the one that needs the
# fewest squares.
set side [expr {2 * $spare_reach}]
set step [expr {$side / 8}]
set best ""
for {set offset_u 0} {$offset_u < $side} {incr offset_u $step} {
  for {set offset_v 0} {$offset_v < $side} {incr offset_v $step} {
    set squares [dict create]
    foreach register $registers {
      lassign $register x y
      set key [list [expr {($x + $y - $offset_u) / $side}] [expr {($x - $y - $offset_v) / $side}]]
      dict lappend squares $key [list [expr {$x + $y}] [expr {$x - $y}]]
    }
    if {$best eq "" || [dict size $squares] < [dict size $best]} {
      set best $squares
    }
  }
}

# Put a cluster at the middle of each square's registers, which is the point nearest to the farthest one
foreach key [lsort -dictionary [dict keys $best]] {
  set points [dict get $best $key]
  set us [lmap point $points {lindex $point 0}]
  set vs [lmap point $points {lindex $point 1}]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
  spare_add [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]
}

# Add clusters at the farthest register until every register is within reach, for the squares whose
# cluster a fixed cell or a fence pushed away. A new cluster goes to the median of the uncovered registers
# around that register, so that it serves them all. Where that leaves the register uncovered, the next
# goes to the register itself, and a register still beyond reach after that is given up and reported.
set tries [dict create]
set given_up {}
while {1} {
  set farthest -1
  set distance 0
  set index 0
  foreach value $nearest {
    if {$value > $distance && ![dict exists $given_up $index]} {
      set farthest $index
      set distance $value
    }
    incr index
  }
  if {$farthest < 0 || $distance <= $spare_reach} {
    break
  }
  if {[llength $clusters] >= 200} {
    error "spares: 200 clusters still leave registers beyond [ord::dbu_to_microns $spare_reach] um"
  }
  lassign [lindex $registers $farthest] x y
  dict incr tries $farthest
  if {[dict get $tries $farthest] == 1} {
    set xs {}
    set ys {}
    foreach register $registers value $nearest {
      lassign $register rx ry
      if {$value > $spare_reach && abs($rx - $x) + abs($ry - $y) <= $spare_reach} {
        lappend xs $rx
        lappend ys $ry
      }
    }
    set x [spare_median $xs]
    set y [spare_median $ys]
  } else {
    dict set given_up $farthest 1
  }
  spare_add $x $y
}

# Name the clusters from south-west to north-east
set order {}
set index 0
foreach cluster $clusters {
  lassign $cluster row left cx cy
  lappend order [list $cy $cx $index]
  incr index
}
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]
set named {}
foreach entry $order {
  lappend named [lindex $clusters [lindex $entry 2]]
}
set clusters $named

# Place each cluster's cells side by side, fixed, with every input on the cluster's tie-low net. The net
# must not take the tie cell's name, which a Verilog netlist can't hold for both.
set spare_area 0.0
set number 0
foreach cluster $clusters {
  lassign $cluster row left cx cy
  set x $left
  set y [[$row getBBox] yMin]
  set net [odb::dbNet_create $block spare_${number}_low]
  foreach cell $cluster_cells {
    lassign $cell kind index master
    set name [expr {$kind eq "tielo" ? "spare_${number}_tielo" : "spare_${number}_${kind}_$index"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $net
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }

    # Keep repair off the gates and ties. The flop stays free, because the tree builder stops on a
    # dont_touch flop, and with its clock pin tied low it lies on no clock net.
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr x [$master getWidth]
  }
  $net setDoNotTouch 1
  incr number
}
global_connect

# Count the registers that each cluster is nearest to, by unit
set served [dict create]
set reach [dict create]
foreach register $registers {
  lassign $register rx ry unit
  set closest 0
  set own -1
  set index 0
  foreach cluster $clusters {
    lassign $cluster - - cx cy
    set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
    if {$own < 0 || $distance < $own} {
      set closest $index
      set own $distance
    }
    incr index
  }
  dict update served $closest by_unit {
    dict incr by_unit [expr {$unit eq "" ? "(top)" : $unit}]
  }
  dict set reach $closest [expr {max($own, [dict exists $reach $closest] ? [dict get $reach $closest] : 0)}]
}

# Report each cluster's place and the units it serves
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set total_area [cell_area $cells]
set farthest [ord::dbu_to_microns [tcl::mathfunc::max {*}$nearest]]
set report [open $build_dir/spares.rpt w]
puts $report "# Spare clusters of $level, written by flow/spares.tcl"
puts $report [format "%-8s %9s %9s %9s  %s" cluster "x um" "y um" "reach um" "registers nearest, by unit"]
set index 0
foreach cluster $clusters {
  lassign $cluster - - cx cy
  set text {}
  if {[dict exists $served $index]} {
    foreach {unit count} [lsort -stride 2 -integer -index 1 -decreasing [dict get $served $index]] {
      lappend text "[string map {\\ {}} $unit] $count"
    }
  }
  puts $report [format "%-8s %9.3f %9.3f %9.1f  %s" spare_$index [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] \
    [ord::dbu_to_microns [expr {[dict exists $reach $index] ? [dict get $reach $index] : 0}]] [join $text {, }]]
  incr index
}
set summary [format "%d clusters of %d cells, %.2f um2 (%.2f%% of %.1f um2 of cells), farthest register %.1f um from a cluster" \
  $number [llength $cluster_cells] $spare_area [expr {100 * $spare_area / $total_area}] $total_area $farthest]
puts $report "# $summary"
close $report
puts "spares: $summary"
if {[dict size $given_up] > 0} {
  puts "spares: [dict size $given_up] registers lie beyond [ord::dbu_to_microns $spare_reach] um, where no free row span is nearer"
}
