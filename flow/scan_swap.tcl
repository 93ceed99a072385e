# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage power
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Rebuild each functional flop as the scan flop of the same drive and Vt, under its own name.
# Reset synchronizers stay plain, because their test_mode bypass already makes them controllable.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $cell -> drive vt]} {
    continue
  }
  if {[is_reset_sync $inst]} {
    incr kept
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name   [$inst getName]
  set group  [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $kept reset synchronizer flops kept"

global_connect
save_stage scan
