# ECO on the routed database

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow common.tcl]
set ::clock_tree_built 1
read_db $::env(START_ODB)
read_views
read_constraints
set_layers
set block [ord::get_db_block]

# Keep the released cells where they are and as they are: only the ECO's own cells are placed and sized
set released {}
foreach inst [$block getInsts] {
  lappend released [$inst getName]
}
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  dict set fixed [$inst getName] [$inst getPlacementStatus]
}

# Apply the patch's cones under incremental global routing, which follows every net that they touch
global_route -start_incremental
source [file join $eco_dir eco_netlist.tcl]

# Place each new cell at the mean of the pins that it joins, a few rounds for cells joined to new cells
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [$owner isPlaced]} {
        lassign [$owner getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach round {1 2 3 4} {
  foreach inst $eco_new_cells {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_new_cells {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] joins no placed cell"
  }
}

# Legalize the new cells with every released cell locked
foreach inst [$block getInsts] {
  if {[dict exists $fixed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $fixed [$inst getName]]} {
    $inst setPlacementStatus [dict get $fixed [$inst getName]]
  }
}
global_connect

# Route the nets that changed from scratch, since their old wires no longer fit their pins
proc reroute_changed {} {
  set count 0
  foreach net [$::block getNets] {
    set changed [expr {[string match eco_* [$net getName]] || $net in $::eco_touched_nets}]
    foreach iterm [$net getITerms] {
      if {![dict exists $::fixed [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted [$net getName] 1
      incr count
    }
  }
  return $count
}

set rerouted {}
puts "eco: [reroute_changed] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed 1 -verbose 1
puts "eco: [drt::detailed_route_num_drvs] markers left after routing"

# Find the groups that miss setup or hold in either mode at either corner, on extracted wires
proc misses {} {
  set found {}
  foreach {mode scenes} $::timing_modes {
    set_mode $mode
    foreach clock [concat [lmap clock [all_clocks] {get_name $clock}] [list "path delay"]] {
      foreach scene $scenes {
        foreach delay {max min} {
          lassign [group_slack $clock $delay $scene] - worst -
          if {$worst < 0} {
            lappend found [format "%s %s %s %.1f ps" $clock [expr {$delay eq "max" ? "setup" : "hold"}] $scene $worst]
          }
        }
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $found
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set found [misses]
if {[llength $found] > 0} {
  puts "eco: [join $found {; }]"

  # Repair only what the patch brought: released cells keep their sizes and the nets that the patch
  # left alone keep their wires, and new buffers join the ECO's cells
  foreach inst [$block getInsts] {
    if {[dict exists $fixed [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] && $net ni $eco_touched_nets && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  foreach inst [$block getInsts] {
    if {[dict exists $fixed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $fixed [$inst getName]]} {
      $inst setPlacementStatus [dict get $fixed [$inst getName]]
    } elseif {![string match eco_* [$inst getName]]} {
      $inst rename eco_repair_[$inst getName]
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  puts "eco: [reroute_changed] nets to route again after repair"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed 1 -verbose 1
  puts "eco: [drt::detailed_route_num_drvs] markers left after routing the repair"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Count what the ECO changed
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_*]]
set summary [open $build_dir/eco_summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed [llength $eco_removed]"
puts $summary "nets_rerouted [dict size $rerouted]"
close $summary
puts "eco: $added cells added, [llength $eco_removed] removed, [dict size $rerouted] nets routed again"

report_groups $build_dir/eco_layout_timing.rpt
save_stage route
