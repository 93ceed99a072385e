# Shared stage set-up

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)

# Read the views and the constraints, the fast corner too where the stage repairs hold
proc read_views {} {
  if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib [concat $::env(PNR_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
      read_liberty -corner fast $lib
    }
    return
  }
  foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# From the clock tree on, the scan shift mode is timed beside the functional one, at both corners,
# so that repair mends hold on the shift paths that only that mode times
proc read_modes {} {
  if {![info exists ::env(SHIFT_SDC)] || $::env(SHIFT_SDC) eq ""} {
    read_sdc $::env(SDC)
    set ::timing_modes [list "" [lmap scene [sta::scenes] {$scene name}]]
    return
  }
  # Give the shift mode its scenes before its constraints, whose port budgets need a timed mode to find
  # the registers' mean arrival. Read without one, they count from the ideal edge, and hold repair pads
  # every input by the whole tree.
  read_sdc -mode func $::env(SDC)
  if {[llength [sta::scenes]] < 4} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::env(PNR_LIBS) $::env(MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)]
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
  set ::timing_modes {func {slow fast} shift {shift_slow shift_fast}}
}

# Run a command in every timing mode
proc in_modes {command} {
  foreach {mode scenes} $::timing_modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    uplevel 1 $command
  }
  if {[lindex $::timing_modes 0] ne ""} {
    set_mode [lindex $::timing_modes 0]
  }
}

proc read_constraints {} {
  read_modes
  source $::platform/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops power analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_dont_use $::env(DONT_USE)

  # Price clock wires as M5, where the tree is routed, and not at the kit's mean of 51 ohm/um
  set_wire_rc -clock -layer M5

  # Behind a built tree, the SDC's port budgets refer to the registers' mean arrival
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    in_modes {set_propagated_clock [all_clocks]}
  }
}

# Read a block's outline and signal pins from its abstract: {width height} and {name {layer x1 y1 x2 y2}}
proc read_abstract {lef} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set size {}
  set pins [dict create]
  set pin ""
  foreach line $lines {
    set words [string map {; ""} $line]
    switch -regexp -- $line {
      {^\s*SIZE } { set size [list [lindex $words 1] [lindex $words 3]] }
      {^\s*PIN } { set pin [lindex $words 1]; set layer "" }
      {^\s*USE (POWER|GROUND)} { set pin "" }
      {^\s*LAYER } { set layer [lindex $words 1] }
      {^\s*RECT } {
        if {$pin ne "" && ![dict exists $pins $pin]} {
          dict set pins $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
      {^\s*END } { if {[lindex $words 1] eq $pin} { set pin "" } }
      {^\s*OBS} { break }
    }
  }
  if {[llength $size] != 2 || [dict size $pins] == 0} {
    error "read_abstract: $lef gives no outline or no pins"
  }
  return [list $size $pins]
}

# Draw every port of the block on its shape in an abstract, to the database unit, and refuse a port that
# the abstract lacks. place_pin would round a pin's centre, and a pin 1 nm past the edge moved the top's
# partitions off their tracks.
proc place_abstract_pins {pins} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name]} {
      error "place_abstract_pins: the abstract has no pin $name"
    }
    lassign [dict get $pins $name] layer x1 y1 x2 y2
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    $bpin setPlacementStatus FIRM
  }
}

# Repair hold with the kit's delay cells too, and bar them again from the other repairs
proc repair_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
}

# Apply the level's own settings, which need the tracks
proc set_layers {} {
  source [file join $::flow_dir $::env(SETTINGS)]
}

proc open_netlist {} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_views
  read_verilog $::build_dir/synth.v
  link_design $::level
  read_constraints
}

proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_views
  read_constraints
  set_layers
}

# Save the database, and a DEF for the open tools that can't read it
proc save_stage {stage} {
  write_def $::build_dir/$stage.def
  write_db $::build_dir/$stage.odb.part
  file rename -force $::build_dir/$stage.odb.part $::build_dir/$stage.odb
}

# Run a tool-specific hook of a stage when the make include names one
proc run_hook {name} {
  if {[info exists ::env(HOOK_$name)] && $::env(HOOK_$name) ne ""} {
    source $::env(HOOK_$name)
  }
}

# Find the clock port that reaches an instance's clock pin, through buffers, inverters and clock gates
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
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
      set cell [[[$driver getInst] getMaster] getName]
      switch -glob $cell {
        BUF* - INV* - HB* - CKINV* { set pin A }
        ICG* { set pin CLK }
        default { return "" }
      }
      set next [[[$driver getInst] findITerm $pin] getNet]
    }
    set net $next
  }
  return ""
}

proc is_flop {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match {DFF*} $cell] || [string match {SDF*} $cell]}]
}

proc is_scan_flop {inst} {
  return [string match {SDFH*} [[$inst getMaster] getName]]
}

# Synchronizer stages, named by the wrappers sync_level, sync_gray and reset_sync
proc is_reset_sync {inst} {
  set name [$inst getName]
  return [expr {[string match {*meta_n[$]*} $name] || [string match {*sync_n[$]*} $name]}]
}

proc is_first_sync_stage {inst} {
  set name [$inst getName]
  return [expr {![is_reset_sync $inst] && [string match {*.meta*} $name]}]
}

# Return the flop that drives an instance's D pin, through buffers and inverters, or NULL
proc launch_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[is_flop $source]} {
        return $source
      }
      if {[string match {BUF*} [[$source getMaster] getName]] || [string match {INV*} [[$source getMaster] getName]]} {
        set next [[$source findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Write setup and hold per path group and corner: clocks, then the crossing bounds of set_max_delay
proc group_slack {group delay corner} {
  set ends [find_timing_paths -path_delay $delay -path_group [list $group] -corner $corner -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    set worst 0
  }
  return [list [llength $ends] $worst $total]
}

proc report_groups {file} {
  set report [open $file w]
  puts $report [format "%-12s %-10s %9s %10s %12s %10s" group scene endpoints "setup wns" "setup tns" "hold wns"]
  foreach {mode scenes} $::timing_modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
    lappend groups "path delay"
    foreach group $groups {
      foreach scene $scenes {
        lassign [group_slack $group max $scene] count setup_worst setup_total
        lassign [group_slack $group min $scene] - hold_worst -
        if {$count == 0} {
          continue
        }
        puts $report [format "%-12s %-10s %9d %10.1f %12.1f %10.1f" [string map {" " _} $group] $scene $count \
          $setup_worst $setup_total $hold_worst]
      }
    }
  }
  if {[lindex $::timing_modes 0] ne ""} {
    set_mode [lindex $::timing_modes 0]
  }
  close $report
  puts [exec cat $file]
}

# Write each clock's late arrival at the slow corner, at flops and apart at block and SRAM clock pins
proc report_clock_arrivals {file} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    set kind [expr {[string match {*DFF*} $master] || [string match {SDF*} $master] ? "registers" : $master}]
    foreach clock [get_property $pin clocks] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e6} {
        dict lappend arrivals [list [get_name $clock] $kind] $arrival
      }
    }
  }
  set report [open $file w]
  puts $report [format "%-12s %-18s %6s %8s %8s %8s" clock sinks count "min ps" "max ps" "spread"]
  foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-12s %-18s %6d %8.1f %8.1f %8.1f" {*}$key [llength $values] $low $high [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}
