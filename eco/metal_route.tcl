# Metal-only change of release 2.1: routing with every other wire held

# The router moves the wires of neighbours and clock trunks on a routed database, whatever their status.
# So this scratch session reads the changed layout as DEF, turns every other net into a special net with
# its wires as special wires, which the router leaves alone, and routes only the changed nets below the
# held layers. eco/metal_final.tcl then copies the new wires into the changed database.
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal: no net $name"
  }
  dict set changed $name 1
}
close $file

# Hold every other signal net's wires as special wires
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets from the bottom layer up to the highest layer that the change may touch
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $::env(OUT_DIR)/route_drc.rpt \
  -or_seed 1 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "metal: $markers markers left after routing"
if {$markers > 0} {
  error "metal: $markers routing markers left, see $::env(OUT_DIR)/route_drc.rpt"
}
write_def $::env(OUT_DIR)/route.def
