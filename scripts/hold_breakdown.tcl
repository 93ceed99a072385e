# Hold paths through each hold buffer, one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set margin $::env(HOLD_MARGIN)

# Read the corner's views, the database, the mode's constraints behind the built tree and the parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set parasitics [expr {$::env(SPEF) ne "" ? "extracted" : "estimated from placement"}]
puts "hold_breakdown: $mode $corner, [$block getName] read with [file tail $::env(SDC)], parasitics $parasitics"

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Follow a clock pin up through buffers, inverters and clock gates to the top's clock port
proc clock_port_of {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return "-"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [get_full_name $pin]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set above [$inst findITerm $input]
      if {$above ne "NULL"} {
        set next [$above getNet]
      }
    }
    set net $next
  }
  return "?"
}

# Note the clock arrivals that the port budgets count from
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "-"}]
  puts "hold_breakdown: $name mean register arrival [format %.1f [mean_clock_arrival $name]] ps, reference $reference"
}

# Write the worst hold path through each hold buffer, and the buffer's own delay on it
set out [open $::env(OUT) w]
puts $out [join {buffer slack_ps delay_ps path_hold_delay_ps startpoint start_clock_port endpoint end_clock_port} \t]
puts $out "# written by scripts/hold_breakdown.tcl from $::env(ODB), mode $mode, corner $corner"
set count 0
set short 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  incr count
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    puts $out [join [list $name - - - - - - -] \t]
    continue
  }
  set end [lindex $ends 0]
  set arrivals {}
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
  set chain 0.0
  dict for {pin arrival} $arrivals {
    if {[regexp {^(hold\d+)/Y$} $pin -> other] && [dict exists $arrivals $other/A]} {
      set chain [expr {$chain + $arrival - [dict get $arrivals $other/A]}]
    }
  }
  set slack [get_property $end slack]
  if {$slack - $chain < $margin} {
    incr short
  }
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_port "-"
  foreach edge [get_timing_edges -to $start] {
    if {[$edge role] eq "Reg Clk to Q"} {
      set start_port [clock_port_of [$edge from_pin]]
    }
  }
  set end_port [clock_port_of [get_property $end endpoint_clock_pin]]
  puts $out [join [list $name [format %.2f $slack] [format %.2f $delay] [format %.2f $chain] [get_full_name $start] $start_port \
    [get_full_name $finish] $end_port] \t]
}
puts $out "# end"
close $out
puts "hold_breakdown: $mode $corner, $count hold buffers, on $short paths short of the $margin ps margin without their hold buffers"
