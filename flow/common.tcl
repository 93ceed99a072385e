# Shared stage set-up

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set_thread_count $::env(THREADS)

# Read the views and the constraints
proc read_views {} {
  foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops power analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_dont_use $::env(DONT_USE)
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
