# Constraints of one mode, as read on the final layout

source [file join [file dirname [info script]] common.tcl]

# Read the extracted parasitics ahead of the constraints, so that each port budget is taken from the
# registers' mean clock arrival on the routed wires, as sign-off takes it
set ::clock_tree_built 1
read_db $build_dir/final.odb
read_views
read_spef $build_dir/final.spef
read_constraints

write_sdc -no_timestamp $::env(SDC_OUT)
