# Constraints of one mode, as read on the final layout

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage final
read_spef $build_dir/final.spef
write_sdc $::env(SDC_OUT)
