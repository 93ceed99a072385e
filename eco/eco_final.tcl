# ECO fill, final database and views

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
set ::clock_tree_built 1
open_stage route

# Fill the gaps that the ECO left and join the fillers' rails
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Save the database and DEF ahead of extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Extract, and report timing and the clocks on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_groups $build_dir/final_timing.rpt
report_clock_arrivals $build_dir/final_clocks.rpt
report_design_area
