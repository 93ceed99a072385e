# Clock insertion and skew across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CORNER)
set_propagated_clock [all_clocks]

# Take every register clock pin, and every macro input that a clock reaches, as a sink
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set registers [llength $sinks]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [get_full_name [sta::db_inst_to_sta $inst]]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [llength [get_property $pin clocks]] > 0} {
      lappend sinks $pin
    }
  }
}
puts "flat: $corner, [llength $sinks] clock sinks, [expr {[llength $sinks] - $registers}] of them on macros"

# Gather the rising arrivals of each clock, by partition copy or the top's own sinks
set figures [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  set group top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set group $partition
    }
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock [get_property $pin clocks] {
    set key [list [get_name $clock] $group]
    if {![dict exists $figures $key]} {
      dict set figures $key [list 0 $late $name $late $name $early]
    }
    lassign [dict get $figures $key] count low low_pin high high_pin earliest
    if {$late < $low} {
      set low $late
      set low_pin $name
    }
    if {$late > $high} {
      set high $late
      set high_pin $name
    }
    dict set figures $key [list [incr count] $low $low_pin $high $high_pin [expr {min($earliest, $early)}]]
  }
}

set out [open $::env(OUT) w]
puts $out [join {clock source group sinks late_min late_min_pin late_max late_max_pin early_min} \t]
set sources [dict create]
foreach clock [all_clocks] {
  dict set sources [get_name $clock] [join [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]] ,]
}
dict for {key values} $figures {
  lassign $values count low low_pin high high_pin earliest
  set clock [lindex $key 0]
  puts $out [join [list $clock [dict get $sources $clock] [lindex $key 1] $count [format %.2f $low] $low_pin \
    [format %.2f $high] $high_pin [format %.2f $earliest]] \t]
}

# Add each clock's arrival at its source pin, from which insertion counts
proc pin_row {out clock source group pin} {
  set late [format %.2f [get_property $pin arrival_max_rise]]
  set name [get_full_name $pin]
  puts $out [join [list $clock $source $group 1 $late $name $late $name [format %.2f [get_property $pin arrival_min_rise]]] \t]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [get_property $clock sources] {
    pin_row $out $name [dict get $sources $name] source $pin
  }
}

# Add every clock's arrival at each partition's clock pins, where the top's share ends
foreach partition $partitions {
  foreach port [lsort -unique [concat {*}[dict values $lane_clock_ports]]] {
    set pin [sta::find_pin $partition/$port]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      pin_row $out $name [dict get $sources $name] $partition:pin $pin
    }
  }
}
puts $out "# end"
close $out
