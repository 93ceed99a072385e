# Repair on the routed wires

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage route
set block [ord::get_db_block]

run_hook ECO

# Keep the routed database as it stands, since extraction drops the router's patches
save_stage eco

# Find the groups that miss setup or hold in either mode at either corner, on extracted wires
proc misses {} {
  set found {}
  foreach {mode scenes} $::timing_modes {
    set_mode $mode
    foreach clock [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay"]] {
      foreach scene $scenes {
        foreach delay {max min} {
          lassign [group_slack $clock $delay $scene] - worst -
          if {$worst < 0} {
            lappend found [format "%s %s %s %.1f ps" $clock [expr {$delay eq "max" ? "setup" : "hold"}] $scene $worst]
          }
        }
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $found
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set found [misses]
if {[llength $found] == 0} {
  puts "routed repair: nothing misses, the routed database stands"
  report_groups $build_dir/eco_timing.rpt
  exit 0
}
puts "routed repair: [join $found {; }]"

# Repair on the extracted wires, place the new cells and route what changed
global_route -start_incremental
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed 1 -verbose 1
puts "routed repair: [drt::detailed_route_num_drvs] markers left"
save_stage eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_groups $build_dir/eco_timing.rpt
