# Clock tree synthesis

source [file join [file dirname [info script]] common.tcl]
open_stage place
set block [ord::get_db_block]

run_hook CTS

# Take each SRAM's clock gate off the clock. The tree builder would put the SRAMs on a macro tree of
# their own, clocked well before the registers that talk to them; they join the register tree below.
set ram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    foreach driver [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        lappend ram_gates $gate [clock_port $gate]
        [$gate findITerm CLK] disconnect
      }
    }
  }
}
puts "cts: [expr {[llength $ram_gates] / 2}] SRAM clock gates held off the tree"

# Build every clock's tree from one strong buffer. The skew bound is the partition's share of the
# flat core_clk skew, and leaves the top room to balance its own sinks to the partitions' pins.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFER) -max_skew $::env(CTS_MAX_SKEW)

# Hang each SRAM clock gate, made strong enough for the SRAM's clock pin, on the tree a few buffers above
# the leaf buffer of its clock nearest to it. A weak gate on a leaf net clocked the SRAMs 200 ps after the
# flops. The SRAM's inputs must hold 50 ps after its clock, so its clock comes ahead of the flops that
# launch them: on the net that feeds the leaf buffer, the SRAMs were clocked 20 ps after those flops and
# hold repair put about five buffers on each input.
set gate_master [[ord::get_db] findMaster $::env(RAM_CLOCK_GATE)]
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach {gate clock} $ram_gates {
  lassign [center $gate] x y
  set nearest ""
  set distance 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set flop ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_flop [$load getInst]]} {
        set flop [$load getInst]
        break
      }
    }
    if {$flop eq "" || [clock_port $flop] ne $clock} {
      continue
    }
    lassign [center $inst] bx by
    set gap [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest $inst
      set distance $gap
    }
  }
  set parent [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(RAM_CLOCK_LEAD)} {incr level} {
    set above ""
    foreach driver [$parent getITerms] {
      if {[$driver isOutputSignal] && [string match clkbuf* [[$driver getInst] getName]]} {
        set above [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$above eq ""} {
      break
    }
    set parent $above
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $parent
  puts "cts: [$gate getName] on [$parent getName], [format %.1f [ord::dbu_to_microns $distance]] um away"
}

# Clock the PHY receive capture registers from a branch a few buffers above their leaf, when PHY_CAPTURE_LEAD
# asks for it. Their early clock lets the top's phy_rx wires meet hold with fewer buffers, and the lead counts
# in the receive clock's skew.
set capture_lead [expr {[info exists ::env(PHY_CAPTURE_LEAD)] ? $::env(PHY_CAPTURE_LEAD) : 0}]
if {$capture_lead > 0} {
  set captured 0
  foreach bterm [$block getBTerms] {
    if {![string match phy_rx_data* [$bterm getName]] && [$bterm getName] ne "phy_rx_valid"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
            set leaf [[$inst findITerm CLK] getNet]
            set parent $leaf
            for {set level 0} {$level < $capture_lead} {incr level} {
              set above ""
              foreach driver [$parent getITerms] {
                if {[$driver isOutputSignal] && [string match clkbuf* [[$driver getInst] getName]]} {
                  set above [[[$driver getInst] findITerm A] getNet]
                }
              }
              if {$above eq ""} {
                break
              }
              set parent $above
            }
            if {$parent ne $leaf} {
              [$inst findITerm CLK] disconnect
              [$inst findITerm CLK] connect $parent
              incr captured
            }
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
  }
  puts "cts: $captured PHY capture registers clocked $capture_lead buffers above their leaf"
}

# Read the constraints again, so that the port budgets refer to the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes
in_modes {set_propagated_clock [all_clocks]}

# Repair setup, then hold in both modes and at both corners, with a margin for routing and for flat timing
estimate_parasitics -placement
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_groups $build_dir/cts_timing.rpt
report_clock_arrivals $build_dir/cts_clocks.rpt
save_stage cts
