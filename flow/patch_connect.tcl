source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] patch_config.tcl]
set_thread_count $flow(threads)
set out $::env(PATCH_DIR)
file mkdir $out

# READ
read_db $::env(PATCH_BASE_DB)
set block [ord::get_db_block]
set patch(cells) {}
set patch(reconnect) {}
set patch(revision) {}
set patch(inserted) {}
source $::env(PATCH_CONNECTIONS)
if {[llength $patch(cells)] == 0 && [llength $patch(reconnect)] == 0} {
  error "the patch connects nothing"
}

set changed [dict create]
set losing [dict create]
set gained [dict create]
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match "$::env(PATCH_NET_PREFIX)*" $name]} {
      error "base net $name not found"
    }
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::changed [$net getName] 1
  return $net
}


# Spare cells keep their places and masters; only their pins move from the
# cluster's tie net to the patch's nets. The revision ties' nets are
# dont_touch, which odb enforces on disconnect and connect, so the flag is
# lifted for the move and set again after it.
proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    dict set ::losing [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set net [find_net $net_name]
  dict lappend ::gained [$net getName] "[$inst getName]/$pin"
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc tie_net {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "revision tie $name not found"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "revision tie $name drives no net"
}

proc pin_counts {net} {
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  return [list $drivers $loads]
}

# SPARE CELLS
set report [open $out/connect.rpt w]
set spare_count 0
foreach entry $patch(cells) {
  lassign $entry name inputs output_pin output_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare cell $name not found"
  }
  if {![string match "$spares(prefix)*" $name]} {
    error "$name is not a spare cell"
  }
  set status [$inst getPlacementStatus]
  set master [[$inst getMaster] getName]
  set origin [$inst getOrigin]
  set tie [$block findNet [regsub {_[a-z0-9]+_[0-9]+$} $name ""]_low]
  if {$tie eq "NULL"} {
    error "spare cell $name has no cluster tie net"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  connect_pin $inst $output_pin $output_net
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] ne $status || [[$inst getMaster] getName] ne $master || [$inst getOrigin] ne $origin} {
    error "$name moved or changed master"
  }
  # Inputs that the patch does not name stay on the cluster's tie, such as
  # the scan pins of a spare flop, and the clock stays on the tree.
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" || [dict exists $inputs $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {$net eq "NULL" || [dict exists $changed [$net getName]]} {
        error "clock pin $name/$pin lost its clock net"
      }
    } elseif {$net eq "NULL" || [$net getName] ne [$tie getName]} {
      error "unlisted input $name/$pin left the tie net [$tie getName]"
    }
  }
  puts $report "spare $name ($master) inputs {$inputs} output $output_net"
  incr spare_count
}

# CHANGED INPUTS
foreach entry $patch(reconnect) {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  connect_pin $inst $pin $net
  puts $report "input $name/$pin now on $net"
}

# INSERTED GATES
# A base net whose loads moved to an inserted gate keeps its driver and
# feeds only spare inputs, and the gate's output carries the moved loads.
foreach entry $patch(inserted) {
  lassign $entry base_name gate_net moved
  set base_net [$block findNet $base_name]
  set gate [$block findNet $gate_net]
  if {$base_net eq "NULL" || $gate eq "NULL"} {
    error "inserted gate on $base_name: net $base_name or $gate_net not found"
  }
  lassign [pin_counts $base_net] drivers -
  foreach iterm [$base_net getITerms] {
    if {![$iterm isOutputSignal] && ![string match "$spares(prefix)*" [[$iterm getInst] getName]]} {
      error "base net $base_name keeps the load [[$iterm getInst] getName] after its insertion"
    }
  }
  set gate_loads 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] && ![string match "$spares(prefix)*" [[$iterm getInst] getName]]} {
      incr gate_loads
    }
  }
  if {$drivers != 1 || $gate_loads != $moved} {
    error "base net $base_name has $drivers drivers and its gate $gate_net $gate_loads of $moved moved loads"
  }
  puts $report "inserted gate on $base_name: $moved loads on $gate_net"
}

# REVISION BITS
# The moves themselves are reconnections above. The old tie keeps its cell
# and its net with the driver alone, so that a later revision can move the
# loads back.
set driver_only [dict create]
foreach entry $patch(revision) {
  lassign $entry old_tie new_tie
  set old_net [tie_net $old_tie]
  set new_net [tie_net $new_tie]
  lassign [pin_counts $old_net] - old_loads
  lassign [pin_counts $new_net] - new_loads
  if {$old_loads != 0 || $new_loads == 0} {
    error "revision tie $old_tie keeps $old_loads loads and $new_tie has $new_loads after the moves"
  }
  dict set driver_only [$old_net getName] 1
  puts $report "revision $old_tie to $new_tie: [$old_net getName] left with its driver, loads on [$new_net getName]: $new_loads"
}

# A spare tie net keeps the tie cell and whatever spare inputs remain; one
# left with its driver alone would be an antenna of no use, and is an error.
# Only the old net of a revision bit may be left so.
set changed_nets [lsort [dict keys $changed]]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "clock net $name would change"
  }
  # Spare clock gates hold their clock pin on the cluster's tie
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match "$spares(prefix)*" [[$iterm getInst] getName]]} {
      error "net $name of clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] would change"
    }
  }
}
foreach name $changed_nets {
  set net [$block findNet $name]
  lassign [pin_counts $net] drivers loads
  if {$drivers == 1 && $loads == 0 && [dict exists $driver_only $name]} {
    continue
  }
  if {$drivers != 1 || $loads < 1} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# A changed net that lost a pin loses its wires. One that only gained
# loads keeps them where they reach above the patch's top layer, and the
# routing stage adds a branch to each new load, so that its wires there
# stay as they are. Below that it is routed again whole, which avoids the
# crowded branch taps beside the register port.
set unrouted 0
set kept {}
set removed_layers [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set top_level [[[ord::get_db_tech] findLayer $patch(top_layer)] getRoutingLevel]
proc reaches_above {wire level} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $level} {
      return 1
    }
  }
  return 0
}
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $losing $name] && [reaches_above $wire $top_level]} {
    lappend kept [concat [list $name] [dict get $gained $name]]
    continue
  }
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        dict set removed_layers [[$shape getTechLayer] getName] 1
      }
    }
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts $report "spare cells used: $spare_count"
puts $report "revision bits moved: [llength $patch(revision)]"
puts $report "metal of the removed wiring: [lsort [dict keys $removed_layers]]"
puts $report "nets whose pins changed: [llength $changed_nets] ($unrouted lost their wires, [llength $kept] only gained loads and keep theirs)"
foreach name $changed_nets {
  puts $report "  $name"
}
close $report
puts [read [open $out/connect.rpt]]

set list [open $out/changed_nets.txt w]
puts $list [join $changed_nets "\n"]
close $list
set list [open $out/kept_nets.txt w]
puts $list [join $kept "\n"]
close $list

# CHECKPOINT
write_def $out/connected.def
