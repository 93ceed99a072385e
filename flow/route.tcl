# Detailed routing

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage groute

run_hook ROUTE

# Route with a fixed seed on the stage's own thread count, so that a run repeats
detailed_route -output_drc $build_dir/route_drc.rpt -or_seed 1 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "detailed routing: $markers markers left"

estimate_parasitics -global_routing
save_stage route
