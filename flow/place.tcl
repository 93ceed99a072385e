# Detailed placement and placed timing

source [file join [file dirname [info script]] common.tcl]
open_stage global
set block [ord::get_db_block]

run_hook PLACE

# Repair slews, loads and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing per clock at the slow corner
estimate_parasitics -placement
set report [open $build_dir/place_timing.rpt w]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set ends [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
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
  puts $report [format "%-10s endpoints %6d  wns %9s  tns %10.1f" $clock [llength $ends] $worst $total]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build_dir/place_paths.rpt
report_checks -path_delay max -format end -group_path_count 20 >> $build_dir/place_paths.rpt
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

save_stage place
