# Global routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]

run_hook GROUTE

# Route, and keep the congestion map, which is written only where edges overflow
file delete $build_dir/groute_congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/groute_congestion.rpt -verbose

# Repair on the routed wires and route the changes again
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_groups $build_dir/groute_timing.rpt
report_clock_arrivals $build_dir/groute_clocks.rpt

# Judge the route before detailed routing: no gcell edge over its tracks, and every clock within 5% of
# its period at the slow corner, which repair after routing can close
set faults {}
set edges 0
if {[file exists $build_dir/groute_congestion.rpt]} {
  set congestion [open $build_dir/groute_congestion.rpt]
  set edges [regexp -all {violation type} [read $congestion]]
  close $congestion
}
if {$edges > 0} {
  lappend faults "$edges gcell edges overflow"
}
foreach clock [all_clocks] {
  lassign [group_slack [get_name $clock] max slow] - worst -
  set allowed [expr {-0.05 * [get_property $clock period]}]
  if {$worst < $allowed} {
    lappend faults [format "%s setup WNS %.1f ps, beyond %.1f ps" [get_name $clock] $worst $allowed]
  }
}
if {[llength $faults] > 0} {
  save_stage groute_rejected
  error "global route rejected: [join $faults {; }]"
}
puts "global route accepted: no overflow, every clock within 5% of its period"
save_stage groute
