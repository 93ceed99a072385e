# ECO netlist edits

# The edits come from scripts/eco_cones.py as calls of the procedures below. New cells and nets take
# the prefix eco_, so that the frozen checks can tell them from the released ones.
set eco_block [ord::get_db_block]
set eco_new_nets {}
set eco_touched_nets {}
set eco_new_cells {}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::eco_block $master $name]
  lappend ::eco_new_cells $inst
}

proc eco_add_net {name} {
  set net [odb::dbNet_create $::eco_block $name]
  $net setSigType SIGNAL
  dict set ::eco_new_nets $name $net
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

# Find the net that a reference of the cone names
proc eco_net {kind args} {
  switch $kind {
    new {
      return [dict get $::eco_new_nets [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin
      set iterm [[eco_inst $inst_name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: $inst_name/$pin has no net in the released database"
      }
      return $net
    }
    port {
      # Take an input port behind its port buffer, which sign-off wants as the port's only load
      set net [[$::eco_block findBTerm [lindex $args 0]] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
    default {
      error "eco: reference $kind $args"
    }
  }
}

proc eco_connect {inst_name pin args} {
  set net [eco_net {*}$args]
  [[eco_inst $inst_name] findITerm $pin] connect $net
  lappend ::eco_touched_nets $net
}

# Move a changed register's input onto its new cone, and note the net that it leaves
proc eco_reconnect {inst_name pin args} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  set net [eco_net {*}$args]
  $iterm connect $net
  lappend ::eco_touched_nets $net $old_net
  lappend ::eco_left_nets $old_net
  puts "eco: $inst_name/$pin moves from [$old_net getName] to [$net getName]"
}

# Apply the edits
set eco_left_nets {}
source $::env(CONES)
puts "eco: [llength $eco_new_cells] cells and [dict size $eco_new_nets] nets added"

# Sweep the gates that drive nothing any more, from the nets that the changed inputs left
proc eco_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set eco_removed {}
set pending $eco_left_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[catch {eco_has_loads $net} has_loads] || $has_loads} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match {*DFF*} [[$driver getMaster] getName]] ||
      [regexp {^(SDF|ICG|DLL|DHL)} [[$driver getMaster] getName]]} {
    continue
  }
  # A gate with a second output that still drives something stays
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set inet [$iterm getNet]
    if {$inet eq "NULL" || [$inet getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $inet
    } else {
      lappend outputs $inet
    }
  }
  lappend eco_removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach onet $outputs {
    odb::dbNet_destroy $onet
  }
  foreach inet $inputs {
    lappend eco_touched_nets $inet
    lappend pending $inet
  }
}
set eco_touched_nets [lsort -unique [lmap net $eco_touched_nets {
  expr {[catch {$net getName}] ? [continue] : $net}
}]]
puts "eco: [llength $eco_removed] dead cells removed"

set removed_report [open $::build_dir/eco_removed.txt w]
puts $removed_report [join [lsort $eco_removed] \n]
close $removed_report
