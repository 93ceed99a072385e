# Gray bus arrivals

source [file join [file dirname [info script]] .. flow common.tcl]
set stage $::env(STAGE)
set corner $::env(CORNER)
open_stage $stage
set block [ord::get_db_block]

# Extract routed wires, else estimate from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # Read the extracted parasitics back, because timing uses none of them until a SPEF is read
  set spef [file rootname $::env(OUT)].spef
  write_spef $spef
  read_spef $spef
  puts "gray_buses: $level $stage $corner, parasitics extracted from $routed routed nets"
} else {
  estimate_parasitics -placement
  puts "gray_buses: $level $stage $corner, parasitics estimated from placement"
}

# Propagate the clocks once a tree is built
if {$::env(TREE) == 1} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# Take a clock pin's rising edge, which ideal clocks reach at time zero, and data on either edge
proc edge {pin kind} {
  if {$::clocks eq "ideal"} {
    return 0.0
  }
  return [get_property $pin arrival_${kind}_rise]
}

proc worst {pin kind} {
  set rise [get_property $pin arrival_${kind}_rise]
  set fall [get_property $pin arrival_${kind}_fall]
  if {$kind eq "max"} {
    return [expr {max($rise, $fall)}]
  }
  return [expr {min($rise, $fall)}]
}

# Find each bus's first stage flops and trace every bit back to its launch flop
set out [open $::env(OUT) w]
puts $out [join {bus bit launch launch_clock capture_clock launch_clk_late launch_clk_early arrival_late arrival_early capture_clk_late} \t]
puts $out "# $level $stage $corner, clocks $clocks"
foreach bus $::env(GRAY_BUSES) {
  set heads {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^[string map {. \\.} $bus]\\.meta\\\[(\[0-9\]+)\\\]" $name -> bit]} {
      lappend heads [list $bit $inst]
    }
  }
  puts "gray_buses: $bus, [llength $heads] first stage flops"
  foreach head [lsort -integer -index 0 $heads] {
    lassign $head bit inst
    set sta_name [get_full_name [sta::db_inst_to_sta $inst]]
    set d_pin [sta::find_pin "$sta_name/D"]
    set capture_clk [sta::find_pin "$sta_name/CLK"]
    set ends [find_timing_paths -to $d_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "gray_buses: no timed path ends at $sta_name/D"
    }
    set end [lindex $ends 0]
    set start_pin [get_property $end startpoint]
    set launch [get_full_name [$start_pin instance]]
    set launch_clk [sta::find_pin "$launch/CLK"]
    puts $out [join [list $bus $bit $launch \
      [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
      [format %.2f [edge $launch_clk max]] [format %.2f [edge $launch_clk min]] \
      [format %.2f [worst $d_pin max]] [format %.2f [worst $d_pin min]] \
      [format %.2f [edge $capture_clk max]]] \t]
  }
}
puts $out "# end"
close $out
