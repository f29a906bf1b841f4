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
source $::env(PATCH_CONNECTIONS)
if {[llength $patch(cells)] == 0 && [llength $patch(reconnect)] == 0} {
  error "the patch connects nothing"
}

set changed [dict create]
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
# cluster's tie net to the patch's nets.
proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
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
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  connect_pin $inst $output_pin $output_net
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] ne $status || [[$inst getMaster] getName] ne $master || [$inst getOrigin] ne $origin} {
    error "$name moved or changed master"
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

# A tie net keeps the tie cell and whatever spare inputs remain; one left
# with its driver alone would be an antenna of no use, and is an error.
set changed_nets [lsort [dict keys $changed]]
foreach name $changed_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$drivers != 1 || $loads < 1} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# Every changed net loses its wires; all others keep theirs.
set unrouted 0
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts $report "spare cells used: $spare_count"
puts $report "nets whose pins changed: [llength $changed_nets] ($unrouted lost their wires)"
foreach name $changed_nets {
  puts $report "  $name"
}
close $report
puts [read [open $out/connect.rpt]]

set list [open $out/changed_nets.txt w]
puts $list [join $changed_nets "\n"]
close $list

# CHECKPOINT
write_def $out/connected.def
