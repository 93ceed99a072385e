# Top floorplan

source [file join [file dirname [info script]] common.tcl]
open_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Find the partitions and SRAMs, and the lane of each from its name: lane 2p + s in port p's side s
proc lane_of {name} {
  if {[regexp {g_port\\?\[([0-9])\\?\]\.g_side\\?\[([0-9])\\?\]} $name -> port side]} {
    return [expr {2 * $port + $side}]
  }
  if {[regexp {lane[^0-9]*([0-9])} $name -> lane] || [regexp {([0-9])} $name -> lane]} {
    return $lane
  }
  return ""
}

set partitions [dict create]
set rams [dict create]
set logic {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set lane [lane_of [$inst getName]]
  switch $master {
    brubru_lane { dict set partitions $lane $inst }
    fakeregfile_64x64 { dict set rams $lane $inst }
    default { lappend logic $inst }
  }
}
if {[dict size $partitions] != 4 || [dict size $rams] != 4} {
  error "floorplan: expected four partitions and four SRAMs, one for each lane"
}
set lane_master [[dict get $partitions 0] getMaster]
set ram_master  [[dict get $rams 0] getMaster]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set ram_width   [microns [$ram_master getWidth]]
set ram_height  [microns [$ram_master getHeight]]

# West to east: PHY buffer strip, partitions, a gap for their east pins, SRAMs, top logic
set row_height 0.27
set site_width 0.054
set margin     1.08
set strip      5.0
set pin_gap    8.0
set ram_gap    3.0
set channel    [snap 6.0 $row_height]
set edge_space [snap 4.0 $row_height]

set lane_x  [snap [expr {$margin + $strip}] $site_width]
set ram_x   [snap [expr {$lane_x + $lane_width + $pin_gap}] $site_width]
set logic_x [expr {$ram_x + $ram_width + $ram_gap}]

# Keep the outline and pins of the block's abstract, which integration is built around. The logic
# column was first sized so that the top's own cells, 15% larger as scan flops, filled the SRAM and
# logic columns to 50%, leaving global placement's 60% density room for its timing buffers.
lassign [read_abstract $::env(OUTLINE_LEF)] size abstract_pins
lassign $size die_width die_height
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set column [expr {$core_width + $margin - $logic_x}]
if {abs($core_height - [snap [expr {4 * $lane_height + 3 * $channel + 2 * $edge_space}] $row_height]) > 0.001} {
  error "floorplan: the outline of $::env(OUTLINE_LEF) does not fit the partitions and their channels"
}
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, logic column [format %.1f $column] um"

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# Stack the partitions with lane 0 north, each SRAM beside its own lane and mirrored so that its pins face east.
# The blocks are moved onto the tracks, by up to a few tens of nm, so that the router reaches their M4 and M6 pins.
set bands [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_y [expr {$margin + $edge_space + (3 - $lane) * ($lane_height + $channel)}]
  set ram_y  [snap [expr {$lane_y + ($lane_height - $ram_height) / 2.0}] $row_height]
  set partition [dict get $partitions $lane]
  place_macro -macro_name [$partition getName] -location [list $lane_x $lane_y] -orientation R0
  place_macro -macro_name [[dict get $rams $lane] getName] -location [list $ram_x $ram_y] -orientation MY
  set lane_y [microns [lindex [$partition getLocation] 1]]
  dict set bands $lane [list $lane_y [expr {$lane_y + $lane_height}]]
}
foreach inst [concat [dict values $partitions] [dict values $rams]] {
  $inst setPlacementStatus FIRM
}

# Keep logic out of the channels and the pin gap, which the partitions' wires and the clock trunk need.
# The blockages are soft, because a partial one covers the taps there and fails legalization.
set gap_x1 [expr {$lane_x + $lane_width}]
create_blockage -region [list $gap_x1 $margin $ram_x [expr {$margin + $core_height}]] -soft
for {set lane 0} {$lane < 3} {incr lane} {
  set lower [lindex [dict get $bands [expr {$lane + 1}]] 1]
  set upper [lindex [dict get $bands $lane] 0]
  create_blockage -region [list $lane_x $lower $gap_x1 $upper] -soft
}

# Fence the top's own logic east of the pin gap through global placement, which ignores soft blockages.
# The fence is lifted after it, so that the port buffers of the west edge find the PHY buffer strip.
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block core_domain]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {int($ram_x * $dbu)}] [expr {int($margin * $dbu)}] \
  [expr {int(($margin + $core_width) * $dbu)}] [expr {int(($margin + $core_height) * $dbu)}]
set group [odb::dbGroup_create $region core_domain]
foreach inst $logic {
  $group addInst $inst
}

# Put each pin where the abstract has it: PHY lanes west in their bands, port buses east with core_clk
# between them, registers north, scan south
place_abstract_pins $abstract_pins

# Place taps and end caps, then a tap in each short strip row that the tapper left bare
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.27

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set strip_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box xMax]] > $lane_x + 0.01} {
    continue
  }
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
      }
    }
  }
  if {!$tapped} {
    set tap [odb::dbInst_create $block $tap_master STRIP_TAP_$strip_taps]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / [$tap_master getWidth]) * [$tap_master getWidth]}]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr strip_taps
  }
}
puts "floorplan: $strip_taps taps added in the PHY buffer strip"

run_hook FLOORPLAN
report_design_area
save_stage floorplan
