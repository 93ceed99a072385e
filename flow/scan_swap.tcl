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

# Open the clock gates that synthesis made from enables while scan shifts, as the RTL's own gates are
# opened, and drop the tie cells that held their test enables low
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if {$tie eq "NULL" || $tie eq $scan_en} {
    continue
  }
  set driver ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "scan: the test enable of [$inst getName] is driven neither by scan_en nor by a tie cell"
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr opened
  if {[llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}
puts "scan: $opened clock gates of synthesis opened by scan_en"

global_connect
save_stage scan
