# Detailed placement and placed timing

source [file join [file dirname [info script]] common.tcl]
open_stage global
set block [ord::get_db_block]

run_hook PLACE

# Place the spare cell clusters before any repair, which leaves them alone
source [file join $flow_dir spares.tcl]

# Buffer the ports, then repair slews, loads and fanout, the scan enable tree among them
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report setup and hold per clock at the slow corner, clocks still ideal
estimate_parasitics -placement
proc clock_slack {clock delay} {
  set ends [find_timing_paths -path_delay $delay -path_group [list $clock] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    set worst 0
  }
  return [list [llength $ends] $worst $total]
}

# Crossing bounds of set_max_delay form a group of their own
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
set groups [concat [lsort $groups] [list "path delay"]]
set report [open $build_dir/place_timing.rpt w]
puts $report [format "%-12s %9s %10s %12s %10s" group endpoints "setup wns" "setup tns" "hold wns"]
foreach group $groups {
  lassign [clock_slack $group max] count setup_worst setup_total
  lassign [clock_slack $group min] - hold_worst -
  puts $report [format "%-12s %9d %10.1f %12.1f %10.1f" [string map {" " _} $group] $count $setup_worst $setup_total $hold_worst]
}
close $report

# Keep the worst paths of each group for the RTL's authors
set paths $build_dir/place_paths.rpt
file delete $paths
foreach group $groups {
  report_checks -path_delay max -path_group [list $group] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
}
report_checks -path_delay max -format end -group_path_count 20 >> $paths
report_design_area

# Count the cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 other 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set vt_report [open $build_dir/place_cells.rpt w]
puts $vt_report "cells $cells"
dict for {vt count} $counts {
  puts $vt_report [format "%-5s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $cells)}]]
}
close $vt_report

# Report where each clock domain's flops sit, as shares of the die from its south-west corner
set die [$block getDieArea]
set spread [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lassign [$inst getLocation] x y
    dict lappend spread [clock_port $inst] [list [expr {double($x - [$die xMin]) / [$die dx]}] [expr {double($y - [$die yMin]) / [$die dy]}]]
  }
}
set domain_report [open $build_dir/place_domains.rpt w]
puts $domain_report [format "%-12s %6s %7s %7s %7s %7s" clock flops "x mean" "x min" "x max" "y mean"]
dict for {clock points} $spread {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  puts $domain_report [format "%-12s %6d %7.2f %7.2f %7.2f %7.2f" $clock [llength $points] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
close $domain_report

save_stage place
