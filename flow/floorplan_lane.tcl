# Lane partition floorplan

source [file join [file dirname [info script]] common.tcl]
open_netlist
set block [ord::get_db_block]

# Keep the outline and pins of the abstract that the top is built around. The core was sized at 58%
# utilization, 2:1 with the long side west to east, when the outline was first drawn.
set row_height 0.27
set site_width 0.054
set margin     1.08
lassign [read_abstract $::env(OUTLINE_LEF)] size abstract_pins
lassign $size die_width die_height
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: core %.2f x %.2f um, %d rows of %d sites, from %s" $core_width $core_height \
  [expr {round($core_height / $row_height)}] [expr {round($core_width / $site_width)}] $::env(OUTLINE_LEF)]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# Add the pins of the common start, which the abstract lacks, on M6 tracks in the gap of the east
# edge's control group
set new_pins [list core_ctl_start_go core_sts_start_ready core_sts_tx_started]
foreach bus {core_ctl_start_count core_sts_block_count} {
  for {set bit 0} {$bit < 5} {incr bit} {
    lappend new_pins "$bus\[$bit\]"
  }
}
set pin_y 23.232
foreach name $new_pins {
  if {[dict exists $abstract_pins $name]} {
    error "floorplan: the abstract already has pin $name"
  }
  dict set abstract_pins $name [list M6 [expr {$die_width - 0.069}] $pin_y $die_width [expr {$pin_y + 0.032}]]
  set pin_y [expr {$pin_y + 0.128}]
}

# Put each pin where the abstract has it: receive in the north half and transmit in the south half,
# PHY west and core side east, control between them in the east, each bus in bit order
place_abstract_pins $abstract_pins
set top_edge [expr {$die_height - $margin}]

# Gather the synchronizers with the flops that launch their Gray buses, receive crossings to the north
set launches [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set launches $inst [launch_flop $inst]
  }
}
set north_sync {}
set south_sync {}
dict for {inst launch} $launches {
  if {![is_first_sync_stage $inst]} {
    continue
  }
  set group [list $inst]
  set domains [list [clock_port $inst]]
  if {$launch ne "NULL"} {
    lappend group $launch
    lappend domains [clock_port $launch]
  }
  dict for {second source} $launches {
    if {$source eq $inst} {
      lappend group $second
    }
  }
  foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
    lappend domains [$bterm getName]
  }
  if {[lsearch -regexp $domains {rx_}] >= 0} {
    lappend north_sync {*}$group
  } else {
    lappend south_sync {*}$group
  }
}
set north_sync [lsort -unique $north_sync]
set south_sync [lmap inst [lsort -unique $south_sync] {expr {[lsearch -exact $north_sync $inst] < 0 ? $inst : [continue]}}]

# Fence a group of cells into a box given in microns
proc fence {name insts x0 y0 x1 y1} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: %s holds %d cells in %.1f x %.1f um" $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Give every cell the clock domain of the flops and clock gates that its logic feeds
proc is_sink {inst} {
  return [expr {[is_flop $inst] || [string match {ICG*} [[$inst getMaster] getName]]}]
}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_sink $inst]} {
    continue
  }
  set clock [clock_port $inst]
  dict set domain $inst $clock
  set pin [expr {[is_flop $inst] ? "D" : "ENA"}]
  set stack [list [[$inst findITerm $pin] getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[is_sink $cell]} {
        continue
      }
      if {[dict exists $domain $cell]} {
        if {[dict get $domain $cell] ne $clock} {
          dict set domain $cell shared
        }
        continue
      }
      dict set domain $cell $clock
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}

# Keep each FIFO's read multiplexer with the storage that feeds it, so that only the selected entry
# crosses to the reading side. With the reader, all entries of both FIFOs (3,168 wires at depth 24)
# crossed the fence edges and overflowed the horizontal layers there.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_flop $inst] || !([string match {u_rx_buffer.g_entry*} $name] || [string match {u_tx_fifo.g_entry*} $name])} {
    continue
  }
  set owner [dict get $domain $inst]
  set stack [list [[$inst findITerm QN] getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[is_sink $cell] || ([dict exists $domain $cell] && [dict get $domain $cell] eq $owner)} {
        continue
      }
      dict set domain $cell $owner
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal]} {
          lappend stack [$output getNet]
        }
      }
    }
  }
}

# Fence the lane-clock logic in the west, receive north and transmit south, and each half's synchronizers
# at its boundary with the core_clk logic to the east. Each fence is sized for its cells as scan flops at 75%,
# with the core at the 58% that sized the outline, and emptier in proportion when the netlist is smaller
# than the outline. Left at 75%, the lane fences shrank with the netlist, the core_clk logic packed against
# them, and the middle core_clk flop came to lie west of the synchronizers.
# The domain fences hold only through global placement, so that repair and clock buffers are never shut out.
# Each synchronizer fence spans its half's whole height, so that no core_clk logic can lie west of it. At
# half height the receive side's core_clk flops filled the rows above and below it, and with the 2.1 RTL
# their middle one came to lie 0.4 um west of its centre.
set fence_fill [expr {0.75 * [cell_area [$block getInsts]] / ($core_width * $core_height) / 0.58}]
set halves [list \
  rx $north_sync [expr {$margin + ceil(($die_height / 2.0 - $margin) / $row_height) * $row_height}] $top_edge \
  tx $south_sync $margin [expr {$margin + floor(($die_height / 2.0 - $margin) / $row_height) * $row_height}]]
foreach {side syncs low high} $halves {
  set syncs [lsort -unique $syncs]
  set insts {}
  dict for {inst owner} $domain {
    if {$owner eq "${side}_clk" && [lsearch -exact $syncs $inst] < 0} {
      lappend insts $inst
    }
  }
  set height [expr {$high - $low}]
  set width [expr {1.2 * [cell_area $insts] / $fence_fill / $height}]
  if {$width > 0.8 * $core_width} {
    puts "floorplan: warning, the ${side}_clk logic needs [format %.1f $width] um of the [format %.1f $core_width] um width"
    set width [expr {0.8 * $core_width}]
  }
  set boundary [expr {$margin + $width}]
  fence ${side}_domain $insts $margin $low $boundary $high

  set sync_width [expr {max(2.0, 2.0 * 1.6 * [cell_area $syncs] / $height)}]
  fence ${side}_sync $syncs [expr {$boundary + 0.5}] $low [expr {$boundary + 0.5 + $sync_width}] $high
}

# Place taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

run_hook FLOORPLAN
report_design_area
save_stage floorplan
