# Clock domain crossings across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CORNER)
if {$::env(TREE) == 1} {
  set_propagated_clock [all_clocks]
}

# Take a clock pin's rising edge, and data on either edge
proc edge {pin kind} {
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

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Write one row for the worst path into an endpoint. The bound is that of the set_max_delay that covers
# the path, from its required time, and the delay is counted from the launch clock pin as such a bound
# with -ignore_clock_latency counts it.
proc crossing_row {out kind copy crossing end} {
  set d_pin [get_property $end endpoint]
  set start_pin [get_property $end startpoint]
  if {[$start_pin is_top_level_port]} {
    set launch [get_full_name $start_pin]
    set launch_late [ps [$end source_clk_latency]]
    set launch_early $launch_late
  } else {
    set launch [get_full_name [$start_pin instance]]
    set launch_clk [sta::find_pin "$launch/CLK"]
    set launch_late [format %.2f [edge $launch_clk max]]
    set launch_early [format %.2f [edge $launch_clk min]]
  }
  set capture_clk [sta::find_pin "[get_full_name [$d_pin instance]]/CLK"]
  if {[$end is_path_delay]} {
    set bound [ps [expr {[$end data_required_time] + [$end margin] - [$end target_clk_delay]}]]
  } else {
    set bound -
  }
  puts $out [join [list $kind $copy $crossing [get_full_name $d_pin] $launch \
    [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
    $launch_late $launch_early \
    [format %.2f [worst $d_pin max]] [format %.2f [worst $d_pin min]] [format %.2f [edge $capture_clk max]] \
    [ps [expr {[$end data_arrival_time] - [$end source_clk_latency]}]] $bound] \t]
}

set out [open $::env(OUT) w]
puts $out [join {kind copy crossing endpoint launch launch_clock capture_clock launch_clk_late launch_clk_early arrival_late
  arrival_early capture_clk_late delay bound} \t]
puts $out "# $corner, clocks [expr {$::env(TREE) == 1 ? {propagated} : {ideal}}]"

# Trace each synchronizer's first stage bits back to their launch flops
foreach {kind copy crossing} $::env(SYNCHRONIZERS) {
  set prefix [expr {$copy eq "top" ? $crossing : "$copy/$crossing"}]
  set heads [get_pins -quiet $prefix.meta*/D]
  puts "crossings: $corner $kind $prefix, [llength $heads] first stage flops"
  foreach d_pin $heads {
    set ends [find_timing_paths -to $d_pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "crossings: no timed path ends at [get_full_name $d_pin]"
    }
    crossing_row $out $kind $copy $crossing [lindex $ends 0]
  }
}

# Take every bounded path out of the held data that the constraints name, each copy apart. A chain's last
# flop also reaches its scan_out port, whose bound has no capturing clock, so those paths are left out.
foreach {kind variable crossing} $::env(HELD_DATA) {
  if {![info exists ::$variable]} {
    error "crossings: the constraints set no $variable"
  }
  set by_copy [dict create]
  foreach cell [set ::$variable] {
    set copy [lindex [split [get_full_name $cell] /] 0]
    if {$copy ni $partitions} {
      set copy top
    }
    dict lappend by_copy $copy $cell
  }
  dict for {copy cells} $by_copy {
    set ends [find_timing_paths -from $cells -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set bounded 0
    foreach end $ends {
      if {[$end is_path_delay] && [get_property $end endpoint_clock] ne ""} {
        crossing_row $out $kind $copy $crossing $end
        incr bounded
      }
    }
    puts "crossings: $corner $kind $copy $crossing, [llength $cells] cells, $bounded bounded endpoints"
  }
}
puts $out "# end"
close $out
