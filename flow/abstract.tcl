# Abstract and timing view of one corner

source [file join [file dirname [info script]] common.tcl]

# Drop the driving cells from the constraints, which the view would count into every arc
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
file mkdir $build_dir/abstract
set view_sdc $build_dir/abstract/view_$::env(CORNER).sdc
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::env(SDC) $view_sdc

# Write each corner's view in a session of its own, since a second corner's clock-to-output leaks into the first.
# The view is taken from the routed and extracted layout with its clock tree.
set corner $::env(CORNER)
set ::clock_tree_built 1
open_stage final
read_spef $build_dir/final.spef
write_timing_model -library_name ${level}_$corner $build_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
