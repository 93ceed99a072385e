# Netlist of a saved stage

source [file join [file dirname [info script]] common.tcl]
set stage $::env(STAGE)
open_stage $stage
write_verilog $build_dir/$stage.v

# Write a copy without the scan outputs, for an equivalence check with scan held off
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build_dir/${stage}_noscan.v
