# Checks on the globally placed partition

source [file join [file dirname [info script]] common.tcl]

# Note every object query in the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list QUERY $command] {
    set result [checked_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
open_stage global
set block [ord::get_db_block]
set failures 0

proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts "check: $name passed"
    return
  }
  incr ::failures
  puts "check: $name FAILED, [llength $faults] found"
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
}

verdict "constraints match their objects" $unmatched

# Find endpoints without a timing check
check_setup -unconstrained_endpoints -verbose > $build_dir/check_setup.rpt
set report [open $build_dir/check_setup.rpt]
set unconstrained {}
set listing 0
foreach line [split [read $report] \n] {
  if {[regexp -nocase {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {$listing && [string trim $line] ne ""} {
    lappend unconstrained [string trim $line]
  }
}
close $report
verdict "every endpoint constrained" $unconstrained

# Hold every block to the core, the row grid and its neighbours
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend illegal "$name is off the row grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict "blocks placed legally" $illegal

# Find supply pins left open, then check that each supply net's grid joins up; cells sit on the rails only once legalized
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend open_supplies "[$net getName]: $message"
  }
}
verdict "every supply connected" $open_supplies

if {$failures > 0} {
  error "check: $failures of 4 checks failed"
}
puts "check: 4 of 4 checks passed"
