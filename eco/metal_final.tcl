# Metal-only change of release 2.1: final database and views

# The joined netlist is read as its database, not as DEF, so that every object keeps its 2.0 order and
# the abstract lists its pins as 2.0's does. The new wires of the changed nets are copied from the
# scratch routing's DEF into it, path by path.
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set ::clock_tree_built 1
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the routed statement of each changed net from the scratch DEF
set file [open $::env(ROUTED_DEF)]
set text [read $file]
close $file
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < 0} {
  error "metal: $::env(ROUTED_DEF) has no NETS section"
}
set statements [dict create]
foreach statement [split [string range $text $nets_start $nets_end] ";"] {
  set words [regexp -all -inline {\S+} $statement]
  set at [lsearch -exact $words -]
  if {$at >= 0} {
    dict set statements [lindex $words [expr {$at + 1}]] [lrange $words [expr {$at + 2}] end]
  }
}

# Encode one net's DEF routing: paths of points, a second point with '*' for an unchanged coordinate,
# a via at the last point, and rectangles relative to it
proc encode_routing {net words} {
  set routed [lsearch -exact $words ROUTED]
  if {$routed < 0} {
    return 0
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set paths 0
  set at [expr {$routed + 1}]
  set x ""
  set y ""
  while {$at < [llength $words]} {
    set word [lindex $words $at]
    if {$word in {+ NEW} && [lindex $words [expr {$at + 1}]] ne "ROUTED"} {
      if {$word eq "+"} {
        break
      }
      incr at
      continue
    }
    set layer [$::tech findLayer $word]
    if {$layer ne "NULL"} {
      $encoder newPath $layer ROUTED
      incr paths
      incr at
      continue
    }
    if {$word eq "("} {
      set new_x [lindex $words [expr {$at + 1}]]
      set new_y [lindex $words [expr {$at + 2}]]
      set x [expr {$new_x eq "*" ? $x : $new_x}]
      set y [expr {$new_y eq "*" ? $y : $new_y}]
      if {[lindex $words [expr {$at + 3}]] ne ")"} {
        error "metal: [$net getName]: cannot read the point at word $at"
      }
      $encoder addPoint $x $y
      incr at 4
      continue
    }
    if {$word eq "RECT"} {
      lassign [lrange $words [expr {$at + 2}] [expr {$at + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr at 7
      continue
    }
    set via [$::tech findVia $word]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
      incr at
      continue
    }
    set via [$::block findVia $word]
    if {$via ne "NULL"} {
      $encoder addVia $via
      incr at
      continue
    }
    error "metal: [$net getName]: cannot read '$word' in its routing"
  }
  $encoder end
  return $paths
}

set file [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $statements $name]} {
    error "metal: net $name is missing from the database or from $::env(ROUTED_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal: net $name still has its old wires"
  }
  set paths [encode_routing $net [dict get $statements $name]]
  puts "metal: $name, [llength [$net getITerms]] pins, $paths paths"
}

read_views
read_constraints
set_layers

# Save the database, its DEF and netlist
save_stage final
write_verilog $build_dir/final.v

# Extract, and report timing and the clocks on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_groups $build_dir/final_timing.rpt
report_clock_arrivals $build_dir/final_clocks.rpt
report_design_area
