proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each chain is traced back from its scan_out port to the buffer of its
# scan_in port. The result holds the net behind that buffer, the flops and
# the lockup latch in shift order, the output gate and every other buffer
# met on the way.
proc scan_trace {block chain} {
  global scan
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  set buffers {}
  set gate NULL
  set steps 0
  while {1} {
    if {[incr steps] > 100000} {
      error "chain $chain does not reach its scan_in buffer"
    }
    set inst [scan_driver $net]
    if {$inst eq "NULL"} {
      error "chain $chain: net [$net getName] has no driver"
    }
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      set elements [linsert $elements 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {$master eq $scan(lockup_master)} {
      set elements [linsert $elements 0 $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {$master eq $scan(out_gate) && [llength $elements] == 0 && $gate eq "NULL"} {
      set gate $inst
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst getName] eq "scan_in_buffer_$chain"} {
      break
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      if {$gate ne "NULL"} {
        lappend buffers $inst
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes [$inst getName] ($master)"
    }
  }
  if {$gate eq "NULL"} {
    error "chain $chain has no output gate"
  }
  return [dict create head $net elements $elements buffers $buffers gate $gate]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock nets from the port down to a flop's leaf, as net ids
proc scan_clock_path {inst} {
  global scan_parent
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {1} {
    set path [linsert $path 0 [$net getId]]
    if {![info exists scan_parent([$net getId])]} {
      set parent NULL
      set driver [scan_driver $net]
      if {$driver ne "NULL" && [llength [$net getBTerms]] == 0} {
        set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_clock_gate]} {
          set parent [[$driver findITerm CLK] getNet]
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
              set parent [$iterm getNet]
            }
          }
        }
      }
      set scan_parent([$net getId]) $parent
    }
    set net $scan_parent([$net getId])
    if {$net eq "NULL"} {
      return $path
    }
  }
}

# Leaf changes, those between leaves of different parent nets, those to a
# later-arriving leaf, and the flop-to-flop wire of one order
proc scan_measure {elements} {
  global scan_arrival
  set changes 0
  set branches 0
  set late 0
  set length 0
  set previous ""
  foreach inst $elements {
    if {$previous ne ""} {
      set length [expr {$length + [scan_distance [scan_centre $previous] [scan_centre $inst]]}]
      set from [scan_clock_path $previous]
      set to [scan_clock_path $inst]
      if {[lindex $from end] != [lindex $to end]} {
        incr changes
        if {[lindex $from end-1] != [lindex $to end-1]} {
          incr branches
        }
        if {[dict get $scan_arrival [$inst getId]] > [dict get $scan_arrival [$previous getId]]} {
          incr late
        }
      }
    }
    set previous $inst
  }
  return [list $changes $branches $late $length]
}

# Orders the flops below one clock net. Its own flops come as one group,
# and each branch below it as another, so that a step between groups
# leaves the tree as low as it can. Groups follow nearest first from the
# point reached, and a group whose clock arrives later than the flop left
# pays scan(late_step_cost) um for each ps.
proc scan_tour {items depth} {
  global scan scan_here scan_arrival scan_dbu
  set groups {}
  foreach item $items {
    lassign $item inst path
    if {[llength $path] == $depth} {
      dict lappend groups own $item
    } else {
      dict lappend groups [lindex $path $depth] $item
    }
  }
  set order {}
  while {[dict size $groups] > 0} {
    set best ""
    set best_cost -1
    set last_arrival [expr {[llength $order] > 0 ? [dict get $scan_arrival [[lindex $order end] getId]] : ""}]
    dict for {key members} $groups {
      set nearest -1
      set sum 0.0
      foreach item $members {
        set inst [lindex $item 0]
        set distance [scan_distance $scan_here [scan_centre $inst]]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
        set sum [expr {$sum + [dict get $scan_arrival [$inst getId]]}]
      }
      set cost [expr {double($nearest) / $scan_dbu}]
      set arrival [expr {$sum / [llength $members]}]
      if {$last_arrival ne "" && $arrival > $last_arrival} {
        set cost [expr {$cost + $scan(late_step_cost) * ($arrival - $last_arrival)}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $key
        set best_cost $cost
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    if {$best ne "own"} {
      lappend order {*}[scan_tour $members [expr {$depth + 1}]]
      continue
    }
    set left [lmap item $members {lindex $item 0}]
    while {[llength $left] > 0} {
      set index 0
      set nearest -1
      set position 0
      foreach inst $left {
        set distance [scan_distance $scan_here [scan_centre $inst]]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set position $index
        }
        incr index
      }
      set inst [lindex $left $position]
      set left [lreplace $left $position $position]
      lappend order $inst
      set scan_here [scan_centre $inst]
    }
  }
  return $order
}

# CLOCK ARRIVALS
# Early arrival at every register clock pin, as the tree now stands
estimate_parasitics -placement
set scan_arrival {}
set scan_clock {}
foreach port $scan(clock_ports) {
  foreach pin [all_registers -clock [get_clocks $port] -clock_pins] {
    set id [[[sta::sta_to_db_pin $pin] getInst] getId]
    dict set scan_clock $id $port
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne ""} {
      dict set scan_arrival $id $arrival
    }
  }
}

# NEW ORDER
# Within each chain the flops are visited down the clock tree, so that the
# flops of one leaf follow each other and the step from one leaf to the next
# is between close branches. Hold checks across a step carry the derates on
# the clock paths below the branch point, so a step that leaves the tree low
# needs no hold buffer. The flops behind a lockup latch are ordered apart,
# from the flop before the latch.
set scan_dbu [$block getDbUnitsPerMicron]
set scan_report [open $flow(build)/cts/scan_reorder.rpt w]
set scan_totals {0 0 0 0 0 0 0 0}
set scan_removed 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set traced [scan_trace $block $chain]
  set parts {{}}
  set latch NULL
  foreach inst [dict get $traced elements] {
    if {[[$inst getMaster] getName] eq $scan(lockup_master)} {
      if {$latch ne "NULL"} {
        error "chain $chain holds two lockup latches"
      }
      set latch $inst
      lappend parts {}
    } else {
      if {![dict exists $scan_arrival [$inst getId]]} {
        error "no clock arrival at [$inst getName]"
      }
      lset parts end [concat [lindex $parts end] [list $inst]]
    }
  }

  set scan_here [scan_centre [scan_driver [dict get $traced head]]]
  set order {}
  foreach part $parts {
    set items [lmap inst $part {list $inst [scan_clock_path $inst]}]
    lappend order {*}[scan_tour $items 1]
    if {$latch ne "NULL" && $latch ni $order} {
      lappend order $latch
    }
  }

  # A synchronizer's first stage moves away from the chain's end, behind
  # the last flop of the same part that may end it.
  set last [expr {[llength $order] - 1}]
  set position $last
  while {$position >= 0 && [string match $scan(not_last) [[lindex $order $position] getName]]} {
    incr position -1
  }
  if {$position < 0 || [lindex $order $position] eq $latch} {
    error "chain $chain has no flop that may end it"
  }
  if {$position != $last} {
    set inst [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $inst
  }
  if {[llength $order] != [llength [dict get $traced elements]]} {
    error "chain $chain: [llength $order] elements ordered of [llength [dict get $traced elements]]"
  }

  # REWIRE
  # Buffers that served only the old links go, together with their nets.
  foreach inst [dict get $traced elements] {
    if {$inst eq $latch} {
      [$inst findITerm D] disconnect
    } else {
      [$inst findITerm SI] disconnect
    }
  }
  [[dict get $traced gate] findITerm A] disconnect
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach buffer [dict get $traced buffers] {
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        incr scan_removed
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set removed 1
      } else {
        lappend kept $buffer
      }
    }
    dict set traced buffers $kept
  }
  set net [dict get $traced head]
  set previous ""
  foreach inst $order {
    if {$inst eq $latch} {
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      set net [[$latch findITerm Q] getNet]
    } else {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "[$inst getName] has no QN net"
      }
    }
    set previous $inst
  }
  [[dict get $traced gate] findITerm A] connect $net

  set flops_before [lsearch -all -inline -not -exact [dict get $traced elements] $latch]
  set flops_after [lsearch -all -inline -not -exact $order $latch]
  set before [scan_measure $flops_before]
  set after [scan_measure $flops_after]
  puts $scan_report [format "chain %2d  flops %5d  leaf changes %4d -> %4d  across branches %4d -> %4d  to later leaves %4d -> %4d  wire %6.0f -> %6.0f um" \
    $chain [llength $flops_after] {*}[concat {*}[lmap a [lrange $before 0 2] b [lrange $after 0 2] {list $a $b}]] \
    [expr {double([lindex $before 3]) / $scan_dbu}] [expr {double([lindex $after 3]) / $scan_dbu}]]
  set scan_totals [lmap total $scan_totals value [concat $before $after] {expr {$total + $value}}]
}
lassign $scan_totals changes_before branches_before late_before wire_before changes_after branches_after late_after wire_after
puts $scan_report [format "all       leaf changes %d -> %d  across branches %d -> %d  to later leaves %d -> %d  wire %.0f -> %.0f um" \
  $changes_before $changes_after $branches_before $branches_after $late_before $late_after \
  [expr {double($wire_before) / $scan_dbu}] [expr {double($wire_after) / $scan_dbu}]]
puts $scan_report "buffers of the old links removed: $scan_removed"
close $scan_report
detailed_placement

# CHAIN RECORD
# Traced again from the rewired netlist, in the scan stage's format
set scan_record [open $flow(build)/cts/wou_scan_chains.txt w]
puts $scan_record "# chain CHAIN scan_in PORT scan_out PORT length N clocks LIST scan_out_inverted 0|1"
puts $scan_record "# flop POSITION CLOCK INVERTED INSTANCE  (INVERTED 1: the flop holds the complement of the bit shifted in)"
puts $scan_record "# lockup CLOCK INSTANCE  (latch on the clock of the flops before it, open while that clock is low)"
puts $scan_record "# gate PORT INSTANCE  (AND of the chain's end and PORT, driving scan_out)"
set lengths {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set traced [scan_trace $block $chain]
  set polarity 0
  set position 0
  set clocks {}
  set lines {}
  foreach inst [dict get $traced elements] {
    if {[[$inst getMaster] getName] eq $scan(lockup_master)} {
      lappend lines "lockup [lindex $clocks end] [$inst getName]"
      continue
    }
    incr position
    set clock [dict get $scan_clock [$inst getId]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    lappend lines "flop $position $clock $polarity [$inst getName]"
    set polarity [expr {!$polarity}]
  }
  if {[string match $scan(not_last) [lindex [lindex $lines end] 4]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  lappend lines "gate $scan(test_mode) [[dict get $traced gate] getName]"
  puts $scan_record "chain $chain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $position clocks [join $clocks ,] scan_out_inverted $polarity"
  puts $scan_record [join $lines \n]
  puts $scan_record "end"
  lappend lengths $position
}
close $scan_record
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains differ by more than one flop after the new order"
}
puts [read [open $flow(build)/cts/scan_reorder.rpt]]
