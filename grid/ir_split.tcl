# Static drop of one supply net on a routed top, for the split of the worst drop by layer.
# Inputs from the environment:
#   ODB      routed database, or DEF with LEFS
#   NET      VDD or VSS
#   OHMS     file of "layer ohms" lines: per square for a routing layer, per cut for a via layer
#   POWERS   file of "instance watts" lines
#   SOURCES  file of sources, "layer x y size" a line (microns): the modelled bumps, which become the
#            net's only pins, the net's own pins becoming plain wires
#   SCALE_LAYER, SCALE   optional: one layer whose resistance is multiplied by SCALE
#   OUT      voltage file to write
set_thread_count $::env(THREADS)
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set scale_layer [expr {[info exists ::env(SCALE_LAYER)] ? $::env(SCALE_LAYER) : ""}]
set fh [open $::env(OHMS)]
while {[gets $fh line] >= 0} {
  lassign $line layer ohms
  if {$layer eq $scale_layer} { set ohms [expr {$ohms * $::env(SCALE)}] }
  set tl [$tech findLayer $layer]
  if {$tl eq "NULL" || $tl eq ""} { puts "ERROR: no layer $layer"; exit 1 }
  $tl setResistance $ohms
}
close $fh

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

set fh [open $::env(POWERS)]
set powers [dict create]
while {[gets $fh line] >= 0} { dict set powers [lindex $line 0] [lindex $line 1] }
close $fh
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr matched
  }
}
puts "powers: $matched of [dict size $powers] instances matched"
if {$matched != [dict size $powers]} { puts "ERROR: unmatched powers"; exit 1 }

set net [$block findNet $::env(NET)]
set dbu [$block getDbUnitsPerMicron]
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
set bpin [odb::dbBPin_create $bterm]
set fh [open $::env(SOURCES)]
set count 0
while {[gets $fh line] >= 0} {
  lassign $line layer x y size
  set half [expr {$size / 2.0}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  incr count
}
close $fh
$bpin setPlacementStatus FIRM
puts "sources: $count"
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
puts "IR_SPLIT_DONE"
