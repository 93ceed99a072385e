# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]
open_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Aim the density a little above the cells' share of the free rows, so that repair finds room.
# The top's rows are mostly strip, channels and gap, so its logic is held at 60% or more.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set fixed {}
set movable {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend fixed $inst
  } else {
    lappend movable $inst
  }
}
set utilization [expr {[cell_area $movable] / ($core_area - [cell_area $fixed])}]
set density [format %.2f [expr {min(0.90, max(0.60, $utilization + 0.10))}]]
puts "global placement: utilization [format %.3f $utilization], target density $density"

# Weight nets by timing but add no buffers here, since new cells join no fence and would land outside them
run_hook GLOBAL
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# Lift the clock domain fences, which only shape global placement; the synchronizer fences stay
foreach group [$block getGroups] {
  if {[string match {*_domain} [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Take the scan ports that no partition uses yet, in bit order
set free_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  lappend free_ports $bit
}
set free_ports [lsort -integer $free_ports]

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock [clock_port $inst]
  if {$clock eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  dict lappend domains $clock $inst
}

# Give each domain enough chains for 400 flops, then the spare chains to the longest
set max_length 400
set chains [dict create]
dict for {clock flops} $domains {
  dict set chains $clock [expr {([llength $flops] + $max_length - 1) / $max_length}]
}
set used [tcl::mathop::+ {*}[dict values $chains]]
if {$used > [llength $free_ports]} {
  error "scan: $used chains needed, [llength $free_ports] scan ports free"
}
for {} {$used < [llength $free_ports]} {incr used} {
  set longest ""
  set length 0
  dict for {clock count} $chains {
    set each [expr {double([llength [dict get $domains $clock]]) / $count}]
    if {$each > $length} {
      set longest $clock
      set length $each
    }
  }
  dict incr chains $longest
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock gate whose output reaches an instance's clock pin, or none for a free-running flop
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      switch -glob [[$source getMaster] getName] {
        ICG* { return [$source getName] }
        BUF* - INV* - HB* - CKINV* { set next [[$source findITerm A] getNet] }
        default { return "" }
      }
    }
    set net $next
  }
  return ""
}

# Order instances along a snake in horizontal bands; lsort is stable, so a band keeps its order along x
proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Cut each domain into vertical slices of equal count. The flops behind one clock gate stay together,
# since links between gated branches of unequal delay each needed a hold buffer; a gate's flops are
# split only where a slice ends. Each chain runs through its free-running flops first, then through
# each gate's flops in turn, every run along a snake in bands of 2 um.
set band [expr {2 * $dbu}]
set ordered {}
dict for {clock flops} $domains {
  set count [dict get $chains $clock]
  set gated [dict create]
  set units {}
  foreach inst $flops {
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      lappend units [list [lindex [center $inst] 0] "" [list $inst]]
    } else {
      dict lappend gated $gate $inst
    }
  }
  dict for {gate members} $gated {
    set xs [lmap inst $members {lindex [center $inst] 0}]
    lappend units [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $gate [snake $members $band]]
  }
  set units [lsort -integer -index 0 $units]

  # Fill the slices in order along x, splitting a gate's flops where a slice is full
  set total [llength $flops]
  set slices {}
  set slice {}
  set filled 0
  set chain 0
  foreach unit $units {
    lassign $unit x gate members
    while {[llength $members] > 0} {
      set room [expr {($chain + 1) * $total / $count - $filled}]
      if {$room <= 0 && $chain < $count - 1} {
        lappend slices $slice
        set slice {}
        incr chain
        continue
      }
      set take [expr {$chain == $count - 1 ? [llength $members] : min($room, [llength $members])}]
      lappend slice [list $gate [lrange $members 0 [expr {$take - 1}]]]
      set members [lrange $members $take end]
      incr filled $take
    }
  }
  lappend slices $slice

  foreach slice $slices {
    set free {}
    set parts {}
    foreach part $slice {
      lassign $part gate members
      if {$gate eq ""} {
        lappend free {*}$members
      } else {
        lappend parts $part
      }
    }
    set insts [snake $free $band]

    # Visit the gates' runs along a snake of their first flops, in bands of 10 um
    set heads {}
    foreach part $parts {
      lappend heads [lindex $part 1 0]
    }
    set order [snake $heads [expr {10 * $dbu}]]
    foreach head $order {
      foreach part $parts {
        if {[lindex $part 1 0] eq $head} {
          lappend insts {*}[lindex $part 1]
        }
      }
    }

    # End no chain on a synchronizer's first stage
    if {[is_first_sync_stage [lindex $insts end]]} {
      for {set i [expr {[llength $insts] - 2}]} {$i >= 0} {incr i -1} {
        if {![is_first_sync_stage [lindex $insts $i]]} {
          set last [lindex $insts $i]
          set insts [linsert [lreplace $insts $i $i] end $last]
          break
        }
      }
    }
    lappend ordered [list $clock $insts]
  }
}

# Wire each chain from its scan_in bit through SI and QN to its scan_out bit
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set chain_report [open $build_dir/scan_chains.rpt w]
foreach entry $ordered port $free_ports {
  lassign $entry clock insts
  set net [port_net "scan_in\[$port\]"]
  set runs 0
  set previous_gate "-"
  foreach inst $insts {
    set gate [clock_gate_of $inst]
    if {$gate ne $previous_gate} {
      incr runs
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]

    # Give a flop that nothing reads a net of its own to carry the chain on
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous_gate $gate
  }

  # Free scan_out from its tie and drive it from the chain
  set out [$block findBTerm "scan_out\[$port\]"]
  set tie [$out getNet]
  $out disconnect
  $out connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  puts $chain_report "chain $port $clock [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]"
  puts "scan: chain $port on $clock, [llength $insts] flops in $runs runs of one clock gate or none"
}
close $chain_report

save_stage global
