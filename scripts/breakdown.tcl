# Database and timing figures for the breakdown

set out_dir $::env(OUT)
file mkdir $out_dir
set ram_master [expr {[info exists ::env(RAM_MASTER)] ? $::env(RAM_MASTER) : "fakeregfile_64x64"}]
set strap_layers [expr {[info exists ::env(STRAP_LAYERS)] ? $::env(STRAP_LAYERS) : "M8 M9"}]

# Read the views, the database, the functional constraints and the extracted parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
puts "breakdown: [$block getName] read, [llength [$block getInsts]] instances, clocks propagated"

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc finite {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.2f $value]
}

proc open_table {name columns} {
  set file [open [file join $::out_dir $name] w]
  puts $file [join $columns \t]
  puts $file "# written by scripts/breakdown.tcl from $::env(ODB)"
  return $file
}

proc close_table {file} {
  puts $file "# end"
  close $file
}

# Write every instance with its master, area, place and worst setup slack at its outputs
set instances [open_table db_instances.tsv {instance master type area_um2 x_um y_um setup_slack_ps}]
set pins [open_table db_pins.tsv {owner pin direction net}]
set timed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lassign [$inst getLocation] x y
  set name [plain [$inst getName]]
  set worst ""
  set type [$master getType]
  if {$type ne "CORE_SPACER" && $type ne "CORE_WELLTAP"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [expr {[$iterm isOutputSignal] ? "output" : ([$iterm isInputSignal] ? "input" : "inout")}]
      puts $pins [join [list $name [[$iterm getMTerm] getName] $direction [plain [$net getName]]] \t]
      if {$direction eq "output"} {
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
    }
    incr timed
  }
  puts $instances [join [list $name [$master getName] $type [format %.6f $area] \
    [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] [finite $worst]] \t]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $pins [join [list - [plain [$bterm getName]] [string tolower [$bterm getIoType]] [plain [$net getName]]] \t]
}
close_table $instances
close_table $pins
puts "breakdown: instances, pins and setup slack of $timed cells written"

# Write the late and early arrival of each clock at every register and macro clock pin, and at the
# outputs of the clock tree and clock gates
set clock_pins [open_table db_clock_pins.tsv {instance pin clock arrival_late_ps arrival_early_ps}]
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::db_to_sta_pin $iterm]
      if {[llength [get_property $pin clocks]] > 0} {
        lappend sinks $pin
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(ICG|BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::db_to_sta_pin $iterm]
      if {[llength [get_property $pin clocks]] > 0} {
        lappend sinks $pin
      }
    }
  }
}
foreach pin $sinks {
  set owner [get_property $pin instance]
  foreach clock [get_property $pin clocks] {
    puts $clock_pins [join [list [plain [get_full_name $owner]] [get_property $pin lib_pin_name] [get_name $clock] \
      [finite [get_property $pin arrival_max_rise]] [finite [get_property $pin arrival_min_rise]]] \t]
  }
}
close_table $clock_pins
puts "breakdown: arrivals at [llength $sinks] clock pins and clock cell outputs written"

# Write the worst hold path into each signal input of every SRAM, with the clock arrivals at both ends
set macro_paths [open_table db_macro_paths.tsv {instance pin hold_slack_ps startpoint end_clock_pin end_clock_late_ps}]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set row [list [plain [$inst getName]] [[$iterm getMTerm] getName] - - - -]
    if {[llength $ends] > 0} {
      set end [lindex $ends 0]
      set clock_pin [get_property $end endpoint_clock_pin]
      set clock_name "-"
      set clock_arrival "-"
      if {$clock_pin ne "" && $clock_pin ne "NULL"} {
        set clock_name [get_property $clock_pin lib_pin_name]
        set clock_arrival [finite [get_property $clock_pin arrival_max_rise]]
      }
      set row [list [plain [$inst getName]] [[$iterm getMTerm] getName] [finite [get_property $end slack]] \
        [plain [get_full_name [get_property $end startpoint]]] $clock_name $clock_arrival]
    }
    puts $macro_paths [join $row \t]
    incr count
  }
}
close_table $macro_paths
puts "breakdown: hold paths into $count SRAM pins written"

# Write the supply straps of the upper layers
set straps [open_table db_straps.tsv {net layer x0_um y0_um x1_um y1_um}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [lsearch -exact $strap_layers [[$box getTechLayer] getName]] < 0} {
        continue
      }
      puts $straps [join [list [$net getName] [[$box getTechLayer] getName] \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [ord::dbu_to_microns $value]}]] \t]
    }
  }
}
close_table $straps
puts "breakdown: straps on $strap_layers written"
