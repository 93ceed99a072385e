# Timing of one level by class of path

set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
file mkdir $out_dir

# Endpoints with less slack than this are sorted into classes: 0 takes the failing ones
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]

# Read the kit's cells first, since the first library sets the time unit, then the macros
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
puts "grade timing: $level $mode $corner, [llength [$block getInsts]] instances, core_clk period [get_property [get_clocks -quiet {core_clk scan_clk}] period] ps"

# Name the instance of a pin, or the port itself
proc owner_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list port $name]
  }
  return [list instance [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
}

proc master_of {instance} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

# Sort a path into its class: crossing bounds, ports, SRAM, clock gate enables, partition pins, or
# the unit of its endpoint within its clock
proc class_of {end} {
  set group [$end path_group]
  if {$group eq "path delay"} {
    return "crossing bounds"
  }
  set start_owner [owner_of [get_property $end startpoint]]
  set end_owner [owner_of [get_property $end endpoint]]
  foreach owner [list $start_owner $end_owner] {
    if {[lindex $owner 0] ne "port"} {
      continue
    }
    set port [lindex $owner 1]
    switch -glob -- $port {
      port* - core_* { return "port buses" }
      phy_* { return "PHY pins" }
      reg_* { return "register port" }
      default { return "other ports" }
    }
  }
  foreach owner [list $start_owner $end_owner] {
    set master [master_of [lindex $owner 1]]
    if {[string match fakeregfile* $master]} {
      return "SRAM"
    }
    if {$master eq "brubru_lane"} {
      return "partition pins"
    }
  }
  if {[string match ICG* [master_of [lindex $end_owner 1]]]} {
    return "clock gate enables"
  }
  set unit "(top)"
  foreach part [split [lindex $end_owner 1] .] {
    if {[string match u_* $part]} {
      set unit $part
      break
    }
  }
  return "$group $unit"
}

# Describe what limits a path: its depth, weak gates, wire delay and the clock arrivals at both ends
proc limiter_of {end} {
  set points [get_property $end points]
  set stages 0
  set weak 0
  set fast 0
  set wire 0.0
  set previous ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set owner [owner_of $pin]
    if {$previous ne "" && [lindex $owner 0] eq "instance" && [lindex $owner 1] ne [lindex $previous 1]} {
      set wire [expr {$wire + $arrival - $previous_arrival}]
    }
    if {[lindex $owner 0] eq "instance" && [lindex $owner 1] ne [lindex $previous 1]} {
      set master [master_of [lindex $owner 1]]
      if {$previous ne ""} {
        incr stages
        if {[string match *xp* $master]} {
          incr weak
        }
        if {[string match *_SL $master]} {
          incr fast
        }
      }
    }
    set previous $owner
    set previous_arrival $arrival
  }
  set launch "-"
  set capture "-"
  set start_owner [owner_of [get_property $end startpoint]]
  set end_owner [owner_of [get_property $end endpoint]]
  foreach {side owner} [list launch $start_owner capture $end_owner] {
    if {[lindex $owner 0] ne "instance"} {
      continue
    }
    set clock_pin [get_pins -quiet [lindex $owner 1]/CLK]
    if {$clock_pin ne ""} {
      set $side [format %.1f [get_property $clock_pin arrival_max_rise]]
    }
  }
  return [list $stages $weak $fast [format %.1f $wire] $launch $capture]
}

# Gather every failing endpoint of each check by class, with the worst path of each class
set table [open [file join $out_dir classes.tsv] w]
puts $table [join {level mode corner check class endpoints wns_ps tns_ps stages weak_gates slvt_gates wire_ps launch_clock_ps capture_clock_ps start end} \t]
set paths_file [file join $out_dir paths.rpt]
close [open $paths_file w]
set worst_paths {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack -slack_max $slack_max]
  set classes [dict create]
  foreach end $ends {
    set class [class_of $end]
    set slack [get_property $end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack 0.0 $end]
    }
    lassign [dict get $classes $class] count worst total worst_end
    if {$slack < $worst} {
      set worst $slack
      set worst_end $end
    }
    dict set classes $class [list [expr {$count + 1}] $worst [expr {$total + min($slack, 0.0)}] $worst_end]
  }
  puts "grade timing: $check, [llength $ends] endpoints below $slack_max ps in [dict size $classes] classes"
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst total end
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $table [join [concat [list $level $mode $corner $check $class $count [format %.1f $worst] [format %.1f $total]] \
      [limiter_of $end] [list $start $finish]] \t]
    lappend worst_paths $check $delay $class $count $worst [get_property $end startpoint] [get_property $end endpoint]
  }
}
puts $table "# end"
close $table

# Keep the worst path of each class in full, clock tree included
foreach {check delay class count worst start finish} $worst_paths {
  set paths [open $paths_file a]
  puts $paths "==== $check: $class, $count endpoints below $::slack_max ps, worst [format %.1f $worst] ps"
  close $paths
  report_checks -path_delay $delay -from $start -to $finish -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
puts "grade timing: written to $out_dir"
