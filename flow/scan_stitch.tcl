source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set input $flow(build)/spares
set out $flow(build)/scan
file mkdir $out

# READ
read_db $input/wou_spares.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 0
source [file join [file dirname [info script]] constraints.tcl]
source $kit(rc)
set_dont_use $kit(dont_use)
source $flow(build)/floorplan/padding.tcl

# Spare flops stay off the chains, with their scan pins tied.
proc is_scan_flop {inst} {
  global spares
  set master [$inst getMaster]
  return [expr {[$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL"
    && ![string match $spares(prefix)* [$inst getName]]}]
}
proc lib_cell {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}
proc is_kind {inst property} {
  set cell [lib_cell $inst]
  return [expr {$cell ne "" && [get_property $cell $property]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# The port that drives a net through buffers, or an empty string
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_kind $driver is_buffer]} {
      return ""
    }
    set net [[input_iterm $driver] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# Each scan flop takes the clock port that reaches its CLK pin through
# buffers, inverters and clock gates.
foreach port $scan(clock_ports) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port missing or unconnected"
  }
  set flops($port) {}
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "clock $port reaches [$inst getName] at [[$iterm getMTerm] getName]"
        }
        if {[info exists clock_of([$inst getId])]} {
          error "[$inst getName] is reached by $clock_of([$inst getId]) and $port"
        }
        set clock_of([$inst getId]) $port
        lappend flops($port) $inst
      } elseif {[is_kind $inst is_buffer] || [is_kind $inst is_inverter] || [is_kind $inst is_clock_gate]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
}
set unclocked {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![info exists clock_of([$inst getId])]} {
      lappend unclocked [$inst getName]
    }
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops without a clock port, first [lindex $unclocked 0]"
}

# CHAIN LENGTHS
set chains $scan(chains)
set base [expr {$scan_flops / $chains}]
set extra [expr {$scan_flops % $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# STRIPS
# The flops of the first clock are cut by x into one strip per chain, west
# to east. Strip s serves the chain whose scan_in pin is the s-th from the
# west, so that each chain starts close to its own pin.
set pin_x {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    error "scan ports of chain $chain missing"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pin_x [list $chain [$box xMin]]
}
set strip_chain [lmap pair [lsort -integer -index 1 $pin_x] {lindex $pair 0}]

set main [lindex $scan(clock_ports) 0]
set by_x [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}}} $flops($main)]

# The flops of every other clock end the chain whose strip holds their mean x,
# behind a lockup latch.
set tail_of {}
foreach port [lrange $scan(clock_ports) 1 end] {
  if {[llength $flops($port)] == 0} {
    continue
  }
  set sum 0
  foreach inst $flops($port) {
    incr sum [lindex [centre $inst] 0]
  }
  set mean [expr {$sum / [llength $flops($port)]}]
  set west 0
  foreach inst $by_x {
    if {[lindex [centre $inst] 0] < $mean} {
      incr west
    }
  }
  set strip [expr {min($chains - 1, $west * $chains / [llength $by_x])}]
  while {[dict exists $tail_of [lindex $strip_chain $strip]]} {
    set strip [expr {($strip + 1) % $chains}]
  }
  set chain [lindex $strip_chain $strip]
  if {[llength $flops($port)] >= $length($chain)} {
    error "[llength $flops($port)] flops on $port do not fit into one chain"
  }
  dict set tail_of $chain $port
}

# Each strip is split at its median x. The chain runs north through the west
# half and back south through the east half, so both its ends lie near the
# south edge.
set start 0
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain [lindex $strip_chain $strip]
  set count $length($chain)
  if {[dict exists $tail_of $chain]} {
    incr count -[llength $flops([dict get $tail_of $chain])]
  }
  set members [lrange $by_x $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $members] / 2}]
  set west [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
  }}} [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command {apply {{a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
  }}} [lrange $members $half end]]
  set order($chain) [concat $west $east]
}
if {$start != [llength $by_x]} {
  error "strips hold $start of [llength $by_x] flops"
}

# Tails in nearest-neighbour order from the last flop of the first clock
dict for {chain port} $tail_of {
  set left $flops($port)
  set here [centre [lindex $order($chain) end]]
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order($chain) $inst
    set here [centre $inst]
    set left [lreplace $left $best $best]
  }
}

# A synchronizer's first stage must not drive a scan output, so it moves up
# the chain past a flop of the same clock.
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {[llength $order($chain)] - 1}]
  set position $last
  while {$position > 0 && [string match $scan(not_last) [[lindex $order($chain) $position] getName]]} {
    incr position -1
  }
  set inst [lindex $order($chain) $position]
  if {$position != $last && $clock_of([$inst getId]) eq $clock_of([[lindex $order($chain) $last] getId])} {
    set order($chain) [lreplace $order($chain) $position $position]
    lappend order($chain) $inst
  }
  if {[string match $scan(not_last) [[lindex $order($chain) end] getName]]} {
    error "chain $chain ends on [[lindex $order($chain) end] getName]"
  }
}

# STITCH
set lockup [$db findMaster $scan(lockup_master)]
if {$lockup eq "NULL"} {
  error "lockup latch $scan(lockup_master) not found"
}
set out_gate [$db findMaster $scan(out_gate)]
if {$out_gate eq "NULL"} {
  error "scan output gate $scan(out_gate) not found"
}
set test_mode_bterm [$block findBTerm $scan(test_mode)]
if {$test_mode_bterm eq "NULL" || [$test_mode_bterm getNet] eq "NULL"} {
  error "port $scan(test_mode) missing or unconnected"
}
set test_mode_net [$test_mode_bterm getNet]
set removed_ties 0
set port_buffer [$db findMaster $scan(port_buffer)]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Each scan input meets its chain through a buffer of its own beside the
  # pin, as every other port does.
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $port_net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
  $buffer setLocation [$pin_box xMin] [$pin_box yMax]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $previous
  set previous_flop ""
  foreach inst $order($chain) {
    if {$previous_flop ne "" && $clock_of([$inst getId]) ne $clock_of([$previous_flop getId])} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$qn getNet]
    set previous_flop $inst
  }

  # The chain leaves through an AND with test_mode, so that scan_out is low
  # in functional mode, whatever the unreset last flop holds.
  set gate [odb::dbInst_create $block $out_gate "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set previous [odb::dbNet_create $block "scan_out_${chain}_gated"]
  [$gate findITerm Y] connect $previous

  # The RTL ties each scan output low, through port buffers. The buffer next
  # to the tie cell takes the chain instead, and a tie cell left without a
  # load is removed.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set buffers {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[is_kind $inst is_buffer]} {
      lappend buffers $inst
      set net [[input_iterm $inst] getNet]
      continue
    }
    if {[input_iterm $inst] ne "NULL"} {
      error "scan_out\[$chain\] is driven by [$inst getName], not by a constant"
    }
    break
  }
  set tie $inst
  set tie_net $net
  if {[llength $buffers] > 0} {
    set iterm [input_iterm [lindex $buffers end]]
    $iterm disconnect
    $iterm connect $previous
    set near [lindex $buffers end]
  } else {
    $bterm disconnect
    $bterm connect $previous
    set near $tie
  }
  $gate setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $gate setPlacementStatus PLACED
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr removed_ties
  }
}
global_connect

# REPAIR AND LEGALIZE
# New long nets are the scan pins' and the hops across macros.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt

# CHAINS FROM THE NETLIST
# Each chain is traced back from its scan_out port. A flop stores the bit at
# its SI and drives its QN, so the polarity flips at every flop.
set on_chain {}
set file [open $out/wou_scan_chains.txt w]
puts $file "# chain CHAIN scan_in PORT scan_out PORT length N clocks LIST scan_out_inverted 0|1"
puts $file "# flop POSITION CLOCK INVERTED INSTANCE  (INVERTED 1: the flop holds the complement of the bit shifted in)"
puts $file "# lockup CLOCK INSTANCE  (latch on the clock of the flops before it, open while that clock is low)"
puts $file "# gate PORT INSTANCE  (AND of the chain's end and PORT, driving scan_out)"
set report [open $out/scan.rpt w]
puts $report "chains: $chains, scan flops: $scan_flops, tie cells removed: $removed_ties"
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set net [[$block findBTerm $out_port] getNet]
  set path {}
  set steps 0
  while {1} {
    if {[incr steps] > 2 * $scan_flops} {
      error "chain $chain does not reach $in_port"
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $in_port] >= 0} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      set path [linsert $path 0 [list flop $inst]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[[$inst getMaster] getName] eq $scan(lockup_master)} {
      set path [linsert $path 0 [list lockup $inst]]
      set net [[$inst findITerm D] getNet]
    } elseif {[[$inst getMaster] getName] eq $scan(out_gate) && [llength $path] == 0} {
      if {[port_behind [[$inst findITerm B] getNet]] ne $scan(test_mode)} {
        error "chain $chain: [$inst getName] is not gated by $scan(test_mode)"
      }
      lappend path [list gate $inst]
      set net [[$inst findITerm A] getNet]
    } elseif {[is_kind $inst is_buffer]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[is_kind $inst is_inverter]} {
      set path [linsert $path 0 [list inverter $inst]]
      set net [[input_iterm $inst] getNet]
    } else {
      error "chain $chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set polarity 0
  set position 0
  set lines {}
  set clocks {}
  set last_flop ""
  foreach step $path {
    lassign $step kind inst
    switch $kind {
      flop {
        incr position
        set clock $clock_of([$inst getId])
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        if {[dict exists $on_chain [$inst getId]]} {
          error "[$inst getName] is on two chains"
        }
        dict set on_chain [$inst getId] 1
        lappend lines "flop $position $clock $polarity [$inst getName]"
        set polarity [expr {!$polarity}]
        set last_flop $inst
      }
      lockup {
        lappend lines "lockup [lindex $clocks end] [$inst getName]"
      }
      inverter {
        set polarity [expr {!$polarity}]
      }
      gate {
        set gated [$inst getName]
      }
    }
  }
  if {![info exists gated]} {
    error "chain $chain reaches $out_port without the $scan(test_mode) gate"
  }
  lappend lines "gate $scan(test_mode) $gated"
  unset gated
  if {[llength $clocks] > 2 || ([llength $clocks] == 2 && [llength [lsearch -all $lines lockup*]] != 1)} {
    error "chain $chain changes clock without exactly one lockup latch"
  }
  puts $file "chain $chain scan_in $in_port scan_out $out_port length $position clocks [join $clocks ,] scan_out_inverted $polarity"
  puts $file [join $lines \n]
  puts $file "end"
  puts $report [format "  chain %2d  length %5d  clocks %-12s last %s" $chain $position [join $clocks ,] [$last_flop getName]]
  if {[string match $scan(not_last) [$last_flop getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
}
close $file
if {[dict size $on_chain] != $scan_flops} {
  error "[dict size $on_chain] of $scan_flops scan flops are on a chain"
}
set lengths [lmap line [split [exec grep {^chain } $out/wou_scan_chains.txt] \n] {lindex $line 7}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts $report "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], spread $spread"
if {$spread > 1} {
  error "chains differ by $spread flops"
}

# SCAN ENABLE
# The enable's buffer tree comes from repair_design, in placement and above.
set enable_net [[$block findBTerm scan_en] getNet]
set queue [list $enable_net]
set enable_loads 0
set tree_cells 0
set widest 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[is_kind $inst is_buffer] || [is_kind $inst is_inverter]} {
      incr tree_cells
      lappend queue [output_net $inst]
    } else {
      incr enable_loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts $report "scan_en: $enable_loads loads, $tree_cells buffers and inverters, largest fanout $widest"
close $report
puts [read [open $out/scan.rpt]]

# CHECKPOINT
write_db $out/wou_scan.odb
write_def $out/wou_scan.def
write_verilog $out/wou_scan.v
