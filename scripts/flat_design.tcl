# Flat design of the top and its partitions

set_thread_count $::env(THREADS)
set mode $::env(MODE)

# Read the cells, the SRAM and both levels' netlists, and link across the hierarchy
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(PNR_LIBS) $::env(RAM_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier brubru_ll
# Find the partition copies, whose modules the link names brubru_lane_<instance> after the first
set partitions {}
foreach module_inst [[ord::get_db_block] getModInsts] {
  if {[regexp {^brubru_lane(_.+)?$} [[$module_inst getMaster] getName]]} {
    lappend partitions [$module_inst getHierarchicalName]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
  error "flat: no brubru_lane instance in $::env(TOP_NETLIST)"
}
puts "flat: $mode, [llength $partitions] partitions linked: $partitions"

# Read the top's constraints, with the tree's latencies once there is one
if {$::env(TREE) == 1} {
  set ::clock_tree_built 1
}
# Count the top's port budgets from its own registers, as the top's sign-off does, where the partitions
# are blocks whose registers are no sinks. Flat, their registers would move the mean arrival.
rename all_registers flat_all_registers
proc all_registers {args} {
  set pins [flat_all_registers {*}$args]
  if {"-clock_pins" ni $args} {
    return $pins
  }
  set own {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set inside 0
    foreach partition $::partitions {
      if {[string match $partition/* $name]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend own $pin
    }
  }
  return $own
}
read_sdc $::env(TOP_SDC)
rename all_registers ""
rename flat_all_registers all_registers
if {$::env(TREE) == 1} {
  set_propagated_clock [all_clocks]
}

# The partition's clocks, by the port that each enters on
set sdc_in [open $::env(LANE_SDC)]
set lane_sdc [read $sdc_in]
close $sdc_in
set lane_clock_ports [dict create]
foreach line [split $lane_sdc \n] {
  if {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> name] && [regexp {get_ports\s+\{?([^\]\}]+)} $line -> ports]} {
    dict set lane_clock_ports $name $ports
  }
}

# Map each to the top clocks that reach those pins of every partition
set clock_map [dict create]
dict for {name ports} $lane_clock_ports {
  set clocks {}
  foreach partition $partitions {
    foreach port $ports {
      foreach clock [get_property [sta::find_pin $partition/$port] clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  if {[llength $clocks] == 0} {
    error "flat: no top clock reaches the partition's $name pins ($ports)"
  }
  dict set clock_map $name [lsort -unique $clocks]
}
puts "flat: partition clocks $clock_map"

# Carry over the partition's internal exceptions. Its clocks, their source latencies, port delays,
# drivers, loads, derates and exceptions on its own ports are the top's to set, so they stay behind. The
# source latencies stand in for the top's trees, which the flat run times itself. A line that fits neither
# kind stops the run, because a flat run that silently drops an exception is wrong.
rename get_clocks partition_get_clocks
proc get_clocks {args} {
  set names {}
  foreach word $args {
    if {[string match -* $word]} {
      return [partition_get_clocks {*}$args]
    }
    foreach name $word {
      if {[dict exists $::clock_map $name]} {
        lappend names {*}[dict get $::clock_map $name]
      } else {
        lappend names $name
      }
    }
  }
  return [partition_get_clocks $names]
}

set boundary {get_ports all_inputs all_outputs at_mean_arrival}
set left_vars {}
set carried 0
set left 0
set command ""
foreach line [split $lane_sdc \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim [regsub -all -line {^\s*#.*$} $command ""]]
  set command ""
  if {$text eq ""} {
    continue
  }
  regexp {^(\S+)} $text -> verb
  set outside 0
  foreach word [concat $boundary [lmap var $left_vars {string cat {$} $var}]] {
    if {[string first $word $text] >= 0} {
      set outside 1
    }
  }
  switch -- $verb {
    set {
      if {$outside} {
        regexp {^set\s+(\S+)} $text -> name
        lappend left_vars $name
      } else {
        uplevel #0 $text
      }
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      if {$outside} {
        incr left
      } else {
        uplevel #0 $text
        incr carried
      }
    }
    create_clock - set_clock_uncertainty - set_clock_latency - set_case_analysis - set_driving_cell - set_load -
    set_timing_derate - source - set_input_delay - set_output_delay {
      incr left
    }
    default {
      error "flat: no rule for this line of $::env(LANE_SDC): $text"
    }
  }
}
rename get_clocks {}
rename partition_get_clocks get_clocks
puts "flat: $carried partition exceptions carried over, $left boundary lines left to the top"

# Read each level's parasitics, the partition's once for every copy
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(LANE_SPEF)
}
puts "flat: parasitics read"
