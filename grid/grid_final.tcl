# Final database and views of the 1.2 top

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set ::clock_tree_built 1
open_stage grid

# Save the database and DEF, then the netlist
save_stage final
write_verilog $build_dir/final.v

# Extract again, since the new straps lie over the signal wires, and report timing and the clocks
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_groups $build_dir/final_timing.rpt
report_clock_arrivals $build_dir/final_clocks.rpt
report_design_area
