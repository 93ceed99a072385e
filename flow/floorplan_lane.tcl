# Lane partition floorplan

source [file join [file dirname [info script]] common.tcl]
open_netlist
set block [ord::get_db_block]

# Size the core at 58% utilization, 2:1 with the long side west to east
set row_height 0.27
set site_width 0.054
set margin     1.08
set core_area [expr {[cell_area [$block getInsts]] / 0.58}]
set rows  [expr {int(ceil(sqrt($core_area / 2.0) / $row_height))}]
set sites [expr {int(ceil(2.0 * $rows * $row_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts "floorplan: core $core_width x $core_height um, $rows rows of $sites sites"

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Split the ports by edge and by direction of the data
set west_rx {}
set west_tx {}
set east_rx {}
set east_tx {}
set east_middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob $name {
    rx_clk - rx_rst_n - phy_rx_* { lappend west_rx $name }
    tx_clk - tx_rst_n - phy_tx_* - phy_rate { lappend west_tx $name }
    core_rx_* { lappend east_rx $name }
    core_tx_* { lappend east_tx $name }
    default { lappend east_middle $name }
  }
}

# Put receive in the north half and transmit in the south half, control between them in the east
set north_low  [expr {$die_height * 0.55}]
set south_high [expr {$die_height * 0.45}]
set top_edge   [expr {$die_height - $margin}]
set_io_pin_constraint -pin_names $west_rx -region left:$north_low-$top_edge
set_io_pin_constraint -pin_names $west_tx -region left:$margin-$south_high
set_io_pin_constraint -pin_names $east_rx -region right:$north_low-$top_edge
set_io_pin_constraint -pin_names $east_tx -region right:$margin-$south_high
set_io_pin_constraint -pin_names $east_middle -region right:$south_high-$north_low

# Keep each bus together and in bit order
foreach bus {phy_rx_data phy_tx_data core_rx_data core_tx_data scan_in scan_out} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  set bits [lsort -dictionary $bits]
  set_io_pin_constraint -group -order -pin_names $bits
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -exclude top:* -exclude bottom:* -min_distance 2 -min_distance_in_tracks

# Gather the synchronizers with the flops that launch their Gray buses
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
  if {[lsearch -glob $domains rx_clk*] >= 0} {
    lappend north_sync {*}$group
  } else {
    lappend south_sync {*}$group
  }
}

# Fence each half's synchronizers at mid-strip, sized for scan flops at half density
proc sync_fence {name insts low high} {
  global block core_width margin row_height
  set insts [lsort -unique $insts]
  if {[llength $insts] == 0} {
    return
  }
  set area [expr {2.0 * 1.6 * [cell_area $insts]}]
  set height [expr {($high - $low) * 0.5}]
  set width [expr {max(2.0, $area / $height)}]
  set x0 [expr {$margin + ($core_width - $width) / 2.0}]
  set y0 [expr {$low + ($high - $low - $height) / 2.0}]
  set y0 [expr {$margin + round(($y0 - $margin) / $row_height) * $row_height}]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
    [expr {int(($x0 + $width) * $dbu)}] [expr {int(($y0 + $height) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: $name holds [llength $insts] flops in [format %.1f $width] x [format %.1f $height] um"
}
sync_fence rx_sync $north_sync [expr {$die_height / 2.0}] [expr {$die_height - $margin}]
sync_fence tx_sync $south_sync $margin [expr {$die_height / 2.0}]

# Place taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

run_hook FLOORPLAN
report_design_area
save_stage floorplan
