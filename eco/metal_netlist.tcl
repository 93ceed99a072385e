# Metal-only change of release 2.1: netlist

# The overflow pulse register of the receive elastic buffer gets a new input: the overflow toggle's change,
# cleared by the core reset alone and masked by the data state of this cycle or the one before. The old
# input gate also takes the read side's reset, which carries the receive reset, so its output is left
# open and seven spare gates of the cluster nearest the cone compute the new input. No cell is added,
# removed, moved or resized.
set_thread_count $::env(THREADS)
read_db $::env(START_ODB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal: [$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

# The one load of a net that is an instance of the master pattern, and the net on its output
proc only_load {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "metal: [$net getName] has [llength $found] loads of $pattern, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "metal: [$inst getName] has no output net"
}

# Find the cone's nets by the registers that drive them. The status register of the lane state holds
# the state of the cycle before, and its flops have only an inverted output.
foreach bit {0 1 2} {
  set state_low($bit) [pin_net [find_inst "u_init_fsm.core_sts_state\[$bit\]\$_DFF_P_"] QN]
}
set state_high(0) [output_net [only_load $state_low(0) INV*]]
set state_high(1) [output_net [only_load $state_low(1) INV*]]
set data_state_low [pin_net [find_inst "u_init_fsm.data_state\$_DFF_P_"] QN]
set data_state [output_net [only_load $data_state_low INV*]]
set core_reset_low [output_net [only_load [output_net [only_load [pin_net [find_inst "u_core_reset.sync_n\$_DFF_P_"] QN] OAI21*]] INV*]]

# The pulse register and its old input gate, an AOI211 of the toggle's two stages (A1, A2), their AND (C)
# and the old clear (B)
set pulse [find_inst "u_rx_buffer.core_rx_overflow\$_DFF_P_"]
set old_input [pin_net $pulse D]
set pulse_gate [[$old_input getFirstOutput] getInst]
if {![string match AOI211* [[$pulse_gate getMaster] getName]]} {
  error "metal: the pulse register's input gate [$pulse_gate getName] is no AOI211"
}
set toggle_low [pin_net [find_inst "u_rx_buffer.u_overflow_sync.level_out\$_DFF_P_"] QN]
set toggle_last_low [pin_net [find_inst "u_rx_buffer.overflow_core_last\$_DFF_P_"] QN]
if {[pin_net $pulse_gate A1] ne $toggle_low || [pin_net $pulse_gate A2] ne $toggle_last_low} {
  error "metal: [$pulse_gate getName] does not take the toggle's two stages on A1 and A2"
}
set toggle_both [pin_net $pulse_gate C]
puts "metal: pulse gate [$pulse_gate getName], its output [$old_input getName] left open, toggle AND [$toggle_both getName]"

# Pick the cluster nearest the pulse gate that still has the seven spares free
proc spare_free {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

lassign [$pulse_gate getLocation] gate_x gate_y
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_tielo$} [$inst getName] - cluster]} {
    continue
  }
  set free 1
  foreach kind {nand2_0 nor2_0 nor2_1 inv_0 inv_1 aoi22_0 oai22_0} {
    set free [expr {$free && [spare_free spare_${cluster}_$kind]}]
  }
  if {!$free} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $cluster $distance]
  }
}
if {$best eq ""} {
  error "metal: no cluster has the seven spares free"
}
set cluster [lindex $best 0]
set dbu [$block getDbUnitsPerMicron]
puts [format "metal: cluster %s, %.1f um from the pulse gate" $cluster [expr {[lindex $best 1] / double($dbu)}]]
set tie_net [pin_net [find_inst spare_${cluster}_tielo] L]

# Map the logic onto the spares, with OAI22's B2 left on the tie-low net:
#   state_both_low  = NAND2(state[0], state[1])
#   data_state_last = NOR2(state_both_low, ~state[2])
#   core_reset      = INV(~core_reset)
#   clear           = OAI22(data_state, data_state_last, core_reset, 0)
#   change          = AOI22(~toggle, ~toggle_last, toggle_both, toggle_both)
#   same            = INV(change)
#   pulse_next      = NOR2(same, clear) = change & core_reset & (data_state | data_state_last)
proc spare {kind} {
  return [find_inst spare_${::cluster}_$kind]
}
set new_nets {}
foreach name {state_both_low data_state_last core_reset overflow_clear overflow_change overflow_same overflow_pulse_next} {
  set new($name) [odb::dbNet_create $block metal_$name]
  lappend new_nets $new($name)
}
set connections [list \
  nand2_0 A $state_high(0) nand2_0 B $state_high(1) nand2_0 Y $new(state_both_low) \
  nor2_0 A $new(state_both_low) nor2_0 B $state_low(2) nor2_0 Y $new(data_state_last) \
  inv_0 A $core_reset_low inv_0 Y $new(core_reset) \
  oai22_0 A1 $data_state oai22_0 A2 $new(data_state_last) oai22_0 B1 $new(core_reset) oai22_0 Y $new(overflow_clear) \
  aoi22_0 A1 $toggle_low aoi22_0 A2 $toggle_last_low aoi22_0 B1 $toggle_both aoi22_0 B2 $toggle_both \
  aoi22_0 Y $new(overflow_change) \
  inv_1 A $new(overflow_change) inv_1 Y $new(overflow_same) \
  nor2_1 A $new(overflow_same) nor2_1 B $new(overflow_clear) nor2_1 Y $new(overflow_pulse_next)]
set used {}
foreach {kind pin target} $connections {
  if {[lsearch $used $kind] < 0} {
    lappend used $kind
  }
}

# Spares and their tie nets are kept dont_touch, so lift that while they are joined, and set it again after
foreach kind $used {
  [spare $kind] setDoNotTouch 0
}
$tie_net setDoNotTouch 0
foreach {kind pin target} $connections {
  set inst [spare $kind]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old ne $tie_net} {
      error "metal: [$inst getName]/$pin is on [$old getName], not on the tie-low net"
    }
    $iterm disconnect
  }
  $iterm connect $target
}
set data_pin [$pulse findITerm D]
$data_pin disconnect
$data_pin connect $new(overflow_pulse_next)
foreach kind $used {
  [spare $kind] setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Take the wires off every net whose pins changed; the router gives them new ones
set changed [concat [list $state_high(0) $state_high(1) $state_low(2) $data_state $core_reset_low $toggle_low \
  $toggle_last_low $toggle_both $old_input $tie_net] $new_nets]
set changed_file [open $out_dir/changed_nets.txt w]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changed_file [$net getName]
}
close $changed_file
puts "metal: [llength $changed] nets to route: [join [lmap net $changed {$net getName}] {, }]"

# List the used spares, with the net that each output drives
set list_file [open $out_dir/spares_used.tsv w]
puts $list_file "# Spare cells used by the 2.1 metal change, written by eco/metal_netlist.tcl"
puts $list_file [join {instance cell kind cluster output net} \t]
foreach inst [lmap kind $used {spare $kind}] {
  regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] - number kind
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      puts $list_file [join [list [$inst getName] [[$inst getMaster] getName] $kind $number [[$iterm getMTerm] getName] [[$iterm getNet] getName]] \t]
    }
  }
}
close $list_file

write_def $out_dir/netlist.def
write_db $out_dir/netlist.odb
