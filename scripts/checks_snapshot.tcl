# Netlist and parasitics of a level's latest stage

source [file join [file dirname [info script]] .. flow common.tcl]
set stage $::env(STAGE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

open_stage $stage
set block [ord::get_db_block]

# Write the netlist with the stitched scan chains
write_verilog $out_dir/$stage.v
puts "snapshot: $level $stage netlist, [llength [$block getInsts]] instances"

# Extract routed wires, else estimate from placement, one set of rules for every corner
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$stage.spef
  puts "snapshot: $level $stage parasitics extracted from routing"
} else {
  estimate_parasitics -placement -spef_file $out_dir/$stage.spef
  puts "snapshot: $level $stage parasitics estimated from placement"
}
