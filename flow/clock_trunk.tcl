source [file join [file dirname [info script]] bands.tcl]

# Trunk buffers are named clkbuf_* and their nets clk_*. A net that shares
# its name with an instance loses its parasitics in the sign-off timer,
# which reads the SPEF node NAME:N as a pin of that instance.
proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc is_clock_gate {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre_of {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set clock_port [lindex $scan(clock_ports) 0]
set port_net [[$block findBTerm $clock_port] getNet]
set trunk_master [[ord::get_db] findMaster $cts(trunk_buffer)]
set tap_master [[ord::get_db] findMaster [lindex $cts(tap_ladder) 0]]

# CLOCK GATES
# A gate of the egress or ingress staging drives up to 576 registers spread
# over half the die, and the tree behind it is the deepest of the clock.
# Each gate moves to the centre of its registers and takes the fastest cell
# of its ladder, which shortens that tree by about 40 ps at SS.
set gate_master [[ord::get_db] findMaster [lindex $cts(gate_ladder) 0]]
set gate_pins {}
set small_gate_pins {}
set deep_gate_pins {}
foreach iterm [$port_net getITerms] {
  set gate [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![is_clock_gate $gate]} {
    continue
  }
  set points {}
  foreach output [$gate getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend points [pin_xy $load]
      }
    }
  }
  if {![$gate swapMaster $gate_master]} {
    error "clock gate [$gate getName] cannot take [$gate_master getName]"
  }
  lassign [pin_xy $iterm] x y
  if {[llength $points] > 0} {
    lassign [centre_of $points] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
  }
  if {[llength $points] <= $cts(small_gate_sinks)} {
    lappend small_gate_pins [list $iterm $x $y]
  } elseif {[llength $points] <= $cts(deep_gate_sinks)} {
    lappend deep_gate_pins [list $iterm $x $y]
  } else {
    lappend gate_pins [list $iterm $x $y]
  }
}

# SINKS BY BAND
# The registers left on the port net are grouped by floorplan band, and
# each band is cut along its long side into groups of about cts(tap_sinks)
# registers, each with a tap at its centre of gravity. A group spans at most
# cts(tap_span) um: with count alone, the tag tables' free lists
# north of the write buffer hung on a tap 80 um south of them and arrived
# 27 ps after that tap's median (run r14).
set all_bands [floorplan_bands $block]
set bands $all_bands
if {$cts(bands) ne ""} {
  set bands [dict filter $all_bands script {name box} {expr {$name in $cts(bands)}}]
}
set band_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [is_clock_gate [$iterm getInst]]} {
    continue
  }
  lassign [pin_xy $iterm] x y
  dict lappend band_sinks [band_of $bands $x $y] [list $iterm $x $y]
}

# A band is cut along its long side: by height in a column, by width in a
# row. The hub of a band sits level with the centre buffer across the
# band's long side.
proc band_axis {bands band} {
  lassign [dict get $bands $band] x0 x1 y0 y1
  return [expr {$y1 - $y0 >= $x1 - $x0 ? 2 : 1}]
}
set groups {}
dict for {band sinks} $band_sinks {
  set count [llength $sinks]
  set axis [band_axis $bands $band]
  set sinks [lsort -real -index $axis $sinks]
  set span [expr {([lindex $sinks end $axis] - [lindex $sinks 0 $axis]) / double([$block getDbUnitsPerMicron])}]
  set slices [expr {max(1, round(double($count) / $cts(tap_sinks)), int(ceil($span / $cts(tap_span))))}]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $count / $slices}]
    set last [expr {($slice + 1) * $count / $slices - 1}]
    lappend groups [list $band ${band}_$slice [lrange $sinks $first $last]]
  }
}

# TAPS
set taps {}
foreach group $groups {
  lassign $group band name sinks
  lassign [centre_of [lmap sink $sinks {lrange $sink 1 2}]] x y
  set tap [place_buffer $block $tap_master clkbuf_tap_$name $x $y]
  set net [clock_net $block clk_tap_$name]
  [$tap findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend taps [list $tap $x $y $net [llength $sinks] $band]
}

# HUBS
# The centre buffer sits in the middle of the taps' bounding box. It drives
# one hub for each band, level with it, and each hub drives the taps of its
# band over wires of their own on the clock layers. The gates get a hub of
# their own at their centre, which the pin feeds beside the centre buffer,
# because the trees behind the gates are the deepest.
set xs [lmap tap $taps {lindex $tap 1}]
set ys [lmap tap $taps {lindex $tap 2}]
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
if {$cts(centre_band) ne ""} {
  set centre_taps [lsearch -all -inline -index 5 $taps $cts(centre_band)]
  if {[llength $centre_taps] == 0} {
    error "no clock taps in the centre band $cts(centre_band)"
  }
  set ys [lmap tap $centre_taps {lindex $tap 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}
set hub_master [[ord::get_db] findMaster $cts(hub_buffer)]
set centre [place_buffer $block $hub_master clkbuf_trunk_centre $centre_x $centre_y]
set centre_net [clock_net $block clk_trunk_centre]
[$centre findITerm Y] connect $centre_net
set trunk_insts [list $centre]
dict for {band sinks} $band_sinks {
  set band_taps [lsearch -all -inline -index 5 $taps $band]
  lassign [centre_of [lmap tap $band_taps {lrange $tap 1 2}]] x y
  if {[band_axis $bands $band] == 2} {
    set y $centre_y
  } else {
    set x $centre_x
  }
  set hub [place_buffer $block $hub_master clkbuf_hub_$band $x $y]
  set net [clock_net $block clk_hub_$band]
  [$hub findITerm A] connect $centre_net
  [$hub findITerm Y] connect $net
  foreach tap $band_taps {
    [[lindex $tap 0] findITerm A] connect $net
  }
  lappend trunk_insts $hub
}
set feed_loads [list [$centre findITerm A]]
if {[llength $gate_pins] > 0} {
  lassign [centre_of [lmap pin $gate_pins {lrange $pin 1 2}]] x y
  set gate_hub [place_buffer $block $hub_master clkbuf_hub_gates $x $y]
  set net [clock_net $block clk_hub_gates]
  [$gate_hub findITerm Y] connect $net
  foreach pin $gate_pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend feed_loads [$gate_hub findITerm A]
  lappend trunk_insts $gate_hub
}

# Gates of up to cts(deep_gate_sinks) registers have a hub of their own one
# level lower, fed by the centre buffer level with the band hubs, because
# their trees are shallower than the large gates'.
if {[llength $deep_gate_pins] > 0} {
  lassign [centre_of [lmap pin $deep_gate_pins {lrange $pin 1 2}]] x y
  set deep_hub [place_buffer $block $hub_master clkbuf_hub_gates_deep $x $y]
  set net [clock_net $block clk_hub_gates_deep]
  [$deep_hub findITerm A] connect $centre_net
  [$deep_hub findITerm Y] connect $net
  foreach pin $deep_gate_pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend trunk_insts $deep_hub
}

# Gates of a few registers each, such as those of the flag counters' keys,
# have shallow trees behind them. Those of a band hang on a tap of their
# own, fed by the centre buffer level with the band hubs, so that they
# reach their registers at about the depth of the band's taps. The tree
# builder makes the tree from that tap to the gates.
set gate_tap_nets {}
set band_gates {}
foreach pin $small_gate_pins {
  dict lappend band_gates [band_of $all_bands {*}[lrange $pin 1 2]] $pin
}
dict for {band pins} $band_gates {
  lassign [centre_of [lmap pin $pins {lrange $pin 1 2}]] x y
  set gate_tap [place_buffer $block $tap_master clkbuf_tap_gates_$band $x $y]
  set net [clock_net $block clk_tap_gates_$band]
  [$gate_tap findITerm Y] connect $net
  foreach pin $pins {
    set iterm [lindex $pin 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$gate_tap findITerm A] connect $centre_net
  lappend gate_tap_nets $net
  lappend trunk_insts $gate_tap
}

# FEED FROM THE PIN
# Repeaters at most cts(trunk_step) apart carry the clock from the pin to
# the centre.
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {max([$pin_box xMin], [$core xMin])}]
set start_y [expr {max([$pin_box yMin], [$core yMin])}]
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {max(1, int(ceil($length / ($cts(trunk_step) * $dbu))))}]
set driver_net $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set x [expr {$start_x + $fraction * ($centre_x - $start_x)}]
  set y [expr {$start_y + $fraction * ($centre_y - $start_y)}]
  set repeater [place_buffer $block $trunk_master clkbuf_trunk_$stage $x $y]
  [$repeater findITerm A] connect $driver_net
  set driver_net [clock_net $block clk_trunk_$stage]
  [$repeater findITerm Y] connect $driver_net
  lappend trunk_insts $repeater
}
foreach iterm $feed_loads {
  $iterm connect $driver_net
}
foreach tap $taps {
  lappend trunk_insts [lindex $tap 0]
}

# NETS FOR THE TREE BUILDER
# Every gate's output net is listed too, or the registers behind it would
# get no tree. The other clocks keep a tree from their pin.
set tree_nets [lmap tap $taps {lindex $tap 3}]
set branch_roots [lmap net $tree_nets {$net getName}]
lappend tree_nets {*}$gate_tap_nets
foreach pair [concat $gate_pins $deep_gate_pins $small_gate_pins] {
  foreach output [[[lindex $pair 0] getInst] getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      lappend tree_nets [$output getNet]
      lappend branch_roots [[$output getNet] getName]
    }
  }
}
foreach port [lrange $scan(clock_ports) 1 end] {
  lappend tree_nets [[$block findBTerm $port] getNet]
}

global_connect
detailed_placement
foreach tap $taps {
  lassign $tap inst x y net count
  set box [$inst getBBox]
  puts [format "clock tap %-34s %5d sinks at %6.1f %6.1f um" [$inst getName] $count \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts [format "clock trunk: %d repeaters over %.1f um to the centre at %.1f %.1f um, %d taps, %d gates moved" \
  $stages [expr {$length / double($dbu)}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] \
  [llength $taps] [expr {[llength $gate_pins] + [llength $deep_gate_pins] + [llength $small_gate_pins]}]]

# BRANCH BALANCE
# The tree builder balances each listed net on its own, so a tap's
# registers and a gate's registers can arrive far apart. Once the trees
# stand, every branch whose median register arrival is early takes the next
# slower cell of its ladder at its root (the tap buffer or the clock gate),
# and one that overshoots steps back, until every branch comes within
# cts(branch_tolerance) of the branch that was latest at the start (or the
# median branch, as cts(balance_reference) says), or of a given target. No net is added, so the trunk keeps its wires on the
# clock layers.
proc branch_sinks {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {[[$inst getMaster] isBlock] || $cell eq "" || [get_property $cell is_clock_gate]} {
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc median_of {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc balance_branches {block roots {target ""}} {
  global cts
  set branches {}
  foreach name $roots {
    set net [$block findNet $name]
    set pins [branch_sinks $net]
    set root ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set root [$iterm getInst]
      }
    }
    set ladder [expr {[is_clock_gate $root] ? $cts(gate_ladder) : $cts(tap_ladder)}]
    set step [lsearch -exact $ladder [[$root getMaster] getName]]
    if {$step < 0} {
      error "[$root getName] ([[$root getMaster] getName]) is no cell of its ladder"
    }
    if {[llength $pins] > 0} {
      dict set branches $name [list $root $pins $ladder $step]
    }
  }
  set latest $target
  set swaps 0
  for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    estimate_parasitics -placement
    set medians {}
    dict for {name branch} $branches {
      dict set medians $name [median_of [lindex $branch 1]]
    }
    if {$latest eq "" && $cts(balance_reference) eq "median"} {
      set sorted [lsort -real [dict values $medians]]
      set latest [lindex $sorted [expr {[llength $sorted] / 2}]]
    } elseif {$latest eq ""} {
      set latest [tcl::mathfunc::max {*}[dict values $medians]]
    }
    set changed 0
    dict for {name branch} $branches {
      lassign $branch root pins ladder step
      set gap [expr {$latest - [dict get $medians $name]}]
      if {$gap > $cts(branch_tolerance) && $step < [llength $ladder] - 1} {
        incr step
      } elseif {$gap < -$cts(branch_tolerance) && $step > 0} {
        incr step -1
      } else {
        continue
      }
      $root swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
      dict set branches $name [list $root $pins $ladder $step]
      incr changed
      incr swaps
    }
    if {$changed == 0} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
  set medians [lmap {name branch} $branches {median_of [lindex $branch 1]}]
  foreach {name branch} $branches median $medians {
    lassign $branch root pins ladder step
    puts [format "branch %-40s %-24s %5d sinks  median %6.1f ps" $name [lindex $ladder $step] [llength $pins] $median]
  }
  return [list $swaps [tcl::mathfunc::min {*}$medians] [tcl::mathfunc::max {*}$medians] $latest]
}
