# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]
set corner $::env(CORNER)

# Sum the negative slack of every endpoint, and keep the worst path
proc slack_of {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {[llength $ends] == 0} {
    return [list 0 0 0 0 - -]
  }
  set end [lindex $ends 0]
  return [list [llength $ends] [get_property $end slack] $total $failing \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set out [open $::env(OUT) w]
puts $out [join {mode corner check endpoints wns tns failing start end} \t]
foreach {check delay} {setup max hold min} {
  lassign [slack_of $delay] count wns tns failing start end
  puts $out [join [list $mode $corner $check $count [format %.2f $wns] [format %.2f $tns] $failing $start $end] \t]
  puts "flat: $mode $corner $check, $count endpoints, worst [format %.1f $wns] ps, total [format %.1f $tns] ps, $failing failing"
}
puts $out "# end"
close $out

# Keep the worst paths for whoever mends them
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(PATHS)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(PATHS)
