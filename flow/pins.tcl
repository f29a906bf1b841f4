# FOOTPRINT
# Signal pins of a footprint DEF by port name, each as its layer and box in
# database units. The footprint holds one shape a pin in orientation N.
proc footprint_pins {footprint} {
  if {![file readable $footprint]} {
    error "pin footprint missing: $footprint"
  }
  set text [read [set handle [open $footprint]]]
  close $handle
  set section [lindex [regexp -inline {PINS \d+ ;(.*?)END PINS} $text] 1]
  if {$section eq ""} {
    error "$footprint has no PINS section"
  }
  set entries {}
  foreach line [split $section \n] {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      dict set entries $name $line
    } elseif {[info exists name]} {
      dict append entries $name " $line"
    }
  }
  set pins {}
  dict for {name entry} $entries {
    if {[regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> layer x0 y0 x1 y1 x y]} {
      error "pin $name in $footprint: no single shape in orientation N"
    }
    dict set pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $pins
}

# Port names in the order in which a walk clockwise round the footprint's
# die meets their pins, starting at the southwest corner.
proc footprint_order {footprint} {
  set pins [footprint_pins $footprint]
  set text [read [set handle [open $footprint]]]
  close $handle
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> width height]} {
    error "$footprint has no die area from the origin"
  }
  set positions {}
  dict for {name pin} $pins {
    lassign $pin layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x0 <= 0} {
      set position $y
    } elseif {$y1 >= $height} {
      set position [expr {$height + $x}]
    } elseif {$x1 >= $width} {
      set position [expr {2 * $height + $width - $y}]
    } elseif {$y0 <= 0} {
      set position [expr {2 * $height + 2 * $width - $x}]
    } else {
      error "pin $name in $footprint is on no edge"
    }
    lappend positions [list $name $position]
  }
  return [lmap pair [lsort -real -index 1 $positions] {lindex $pair 0}]
}

# EDGES
# Positions along an edge run from its west or south end. Pins of the north
# and south edges need a vertical layer, of the west and east edges a
# horizontal one.
proc edge_layer {side layer_name} {
  if {$side ni {north south west east}} {
    error "pin side $side is not an edge"
  }
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "pin layer $layer_name is no routing layer"
  }
  set wanted [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {[$layer getDirection] ne $wanted} {
    error "pins on the $side edge need a [string tolower $wanted] layer, $layer_name is not"
  }
  return $layer
}

proc edge_tracks {side layer} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no tracks on [$layer getName]"
  }
  return [lsort -integer -unique [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]]
}

proc track_pitch {axis layer} {
  set grid [$::block findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return $step
}

proc edge_pin_box {side centre half depth} {
  set die [$::block getDieArea]
  switch $side {
    north { list [expr {$centre - $half}] [expr {[$die yMax] - $depth}] [expr {$centre + $half}] [$die yMax] }
    south { list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $depth}] }
    west { list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $depth}] [expr {$centre + $half}] }
    east { list [expr {[$die xMax] - $depth}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}] }
  }
}

# A box as its low and high position along an edge and its distance from it
proc edge_span {side x0 y0 x1 y1} {
  set die [$::block getDieArea]
  switch $side {
    north { list $x0 $x1 [expr {max(0, [$die yMax] - $y1)}] }
    south { list $x0 $x1 [expr {max(0, $y0 - [$die yMin])}] }
    west { list $y0 $y1 [expr {max(0, $x0 - [$die xMin])}] }
    east { list $y0 $y1 [expr {max(0, [$die xMax] - $x1)}] }
  }
}

# ZONES
# Every supply shape on the layer within reach of the edge, strap or via
# pad, keeps pin centres out of an open interval along the edge, wide enough
# for the LEF's spacing between the shape and a pin of the given depth. The
# intervals come back merged and sorted.
proc supply_zones {side layer reach depth} {
  set half [expr {[$layer getWidth] / 2}]
  set zones {}
  foreach net_name {VDD VSS} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      error "supply net $net_name missing"
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach box $boxes {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          lassign [edge_span $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low high distance
          if {$distance >= $reach} {
            continue
          }
          set width [expr {max(min([$box getDX], [$box getDY]), 2 * $half)}]
          set spacing [$layer getSpacing $width $depth]
          lappend zones [list [expr {$low - $spacing - $half}] [expr {$high + $spacing + $half}]]
        }
      }
    }
  }
  set merged {}
  foreach zone [lsort -integer -index 0 $zones] {
    lassign $zone low high
    if {[llength $merged] > 0 && $low < [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $zone
    }
  }
  return $merged
}

proc in_zone {zones position} {
  set first 0
  set last [expr {[llength $zones] - 1}]
  while {$first <= $last} {
    set middle [expr {($first + $last) / 2}]
    lassign [lindex $zones $middle] low high
    if {$position <= $low} {
      set last [expr {$middle - 1}]
    } elseif {$position >= $high} {
      set first [expr {$middle + 1}]
    } else {
      return 1
    }
  }
  return 0
}

proc free_tracks {tracks zones low high} {
  set free {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high && ![in_zone $zones $track]} {
      lappend free $track
    }
  }
  return $free
}

# SLOTS
# Positions for count pins from start on, each the first free track at
# least step beyond the one before.
proc walk_tracks {free start step count} {
  set slots {}
  set index 0
  set wanted $start
  while {[llength $slots] < $count} {
    while {$index < [llength $free] && [lindex $free $index] < $wanted} {
      incr index
    }
    if {$index >= [llength $free]} {
      return {}
    }
    set track [lindex $free $index]
    lappend slots $track
    set wanted [expr {$track + $step}]
  }
  return $slots
}

# Slots of a group as {layer position} pairs along the edge from start on.
# With two layers the first takes every second pin at its pitch, and each
# pin of the second layer goes to the free track nearest the middle of its
# neighbours.
proc style_slots {layers free steps start count} {
  lassign $layers first second
  set first_count [expr {$second eq "" ? $count : ($count + 1) / 2}]
  set outer [walk_tracks [dict get $free $first] $start [dict get $steps $first] $first_count]
  if {$outer eq ""} {
    return {}
  }
  if {$second eq ""} {
    return [lmap position $outer {list $first $position}]
  }
  set slots {}
  set previous ""
  for {set pin 0} {$pin < $count} {incr pin} {
    set neighbour [lindex $outer [expr {$pin / 2}]]
    if {$pin % 2 == 0} {
      lappend slots [list $first $neighbour]
      continue
    }
    set next [lindex $outer [expr {$pin / 2 + 1}]]
    if {$next eq ""} {
      set next [expr {$neighbour + [dict get $steps $first]}]
    }
    set middle [expr {($neighbour + $next) / 2.0}]
    set best ""
    foreach track [dict get $free $second] {
      if {$track <= $neighbour || $track >= $next} {
        continue
      }
      if {$previous ne "" && $track < $previous + [dict get $steps $second]} {
        continue
      }
      if {$best eq "" || abs($track - $middle) < abs($best - $middle)} {
        set best $track
      }
    }
    if {$best eq ""} {
      return {}
    }
    lappend slots [list $second $best]
    set previous $best
  }
  return $slots
}

# GROUPS
# Places every group of a pin table row by row and returns one summary line
# a group. Each group's ports keep the clockwise order of the footprint
# named by the table, so that each bus keeps its bit order along the edge.
proc place_pin_groups {groups} {
  global pins
  set order [footprint_order $pins(order)]
  set claimed {}
  set summary {}
  foreach {group side pattern style_name span alignment} $groups {
    if {$style_name eq "fabric"} {
      set style_name $pins(fabric_style)
    }
    if {![dict exists $pins(styles) $style_name]} {
      error "group $group: no pin style $style_name"
    }
    set style [dict get $pins(styles) $style_name]
    set layers [dict get $style layers]
    set tracks [dict get $style tracks]
    set stagger [expr {[dict exists $style stagger] ? [dict get $style stagger] : 0}]

    # Ports of the group
    set names {}
    foreach name $order {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "footprint pin $name has no port"
      }
      if {[regexp -- $pattern $name] && ![dict exists $claimed $name]} {
        lappend names $name
        dict set claimed $name $group
      }
    }
    if {[llength $names] == 0} {
      error "group $group: no port matches $pattern"
    }
    if {$side in {south east}} {
      set names [lreverse $names]
    }

    # Free tracks within the span
    set along [expr {$side in {north south} ? "x" : "y"}]
    set inward [expr {$along eq "x" ? "y" : "x"}]
    lassign $span span_low span_high
    set low [expr {round($span_low * $::dbu)}]
    set high [expr {round($span_high * $::dbu)}]
    set free {}
    set steps {}
    set depths {}
    foreach layer_name $layers {
      set layer [edge_layer $side $layer_name]
      set half [expr {[$layer getWidth] / 2}]
      set grid_step [expr {round([$::tech getManufacturingGrid])}]
      set area_depth [expr {int(ceil(double([$layer getArea]) / [$layer getWidth]))}]
      set depth [expr {max(round([dict get $style depth] * $::dbu), $area_depth)}]
      set depth [expr {($depth + $grid_step - 1) / $grid_step * $grid_step}]
      set zones [supply_zones $side $layer [expr {round($pins(zone_reach) * $::dbu)}] $depth]
      dict set free $layer_name [free_tracks [edge_tracks $side $layer] $zones [expr {$low + $half}] [expr {$high - $half}]]
      dict set steps $layer_name [expr {$tracks * [track_pitch $along $layer]}]
      dict set depths $layer_name $depth
    }

    # Positions, centred in the span or from its start
    set start $low
    set slots [style_slots $layers $free $steps $start [llength $names]]
    if {$alignment eq "centre"} {
      for {set pass 0} {$pass < 3 && $slots ne ""} {incr pass} {
        set extent [expr {[lindex $slots end 1] - [lindex $slots 0 1]}]
        set start [expr {round(($low + $high - $extent) / 2.0)}]
        set slots [style_slots $layers $free $steps $start [llength $names]]
      }
    } elseif {$alignment ne "start"} {
      error "group $group: alignment $alignment is neither centre nor start"
    }
    if {[llength $slots] != [llength $names]} {
      error [format "group %s: %d pins do not fit %.3f to %.3f um on the %s edge" \
        $group [llength $names] $span_low $span_high $side]
    }

    # Pin shapes, every second one of a staggered style reaching deeper
    set pin 0
    foreach name $names slot $slots {
      lassign $slot layer_name position
      set layer [$::tech findLayer $layer_name]
      set depth [dict get $depths $layer_name]
      if {$stagger > 0 && $pin % 2 == 1} {
        set below [$::tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
        incr depth [expr {$stagger * [track_pitch $inward $below]}]
      }
      set bterm [$::block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}[edge_pin_box $side $position [expr {[$layer getWidth] / 2}] $depth]
      $bpin setPlacementStatus [expr {$name eq "clk" ? "FIRM" : "PLACED"}]
      incr pin
    }

    set first [expr {double([lindex $slots 0 1]) / $::dbu}]
    set last [expr {double([lindex $slots end 1]) / $::dbu}]
    set average [expr {[llength $names] > 1 ? ($last - $first) / ([llength $names] - 1) : 0.0}]
    lappend summary [format "%-8s %-5s %-11s %-7s %4d pins  %8.3f to %8.3f um  %6.3f um wide  %.4f um a pin" \
      $group $side $style_name [join $layers /] [llength $names] $first $last [expr {$last - $first}] $average]
  }

  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $claimed [$bterm getName]]} {
      error "port [$bterm getName] is in no pin group"
    }
  }
  return $summary
}

# CHECK
# Every signal port has one pin shape at the die edge, centred on a track of
# its layer at the layer's width, on the manufacturing grid, with the
# layer's area, clear of the supply zones, the reserved layers and every
# macro with its halo. No two pins share a track of one edge.
proc check_pins {} {
  global pins overlay
  set die [$::block getDieArea]
  set grid_step [expr {round([$::tech getManufacturingGrid])}]
  set faults {}
  set used {}
  set tracks {}
  set zones {}
  set macros {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend macros [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] == 0} {
      lappend faults "$name has no pin"
      continue
    }
    if {[llength $boxes] > 1} {
      lappend faults "$name has [llength $boxes] pin shapes"
      continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set layer_name [$layer getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$layer_name in $overlay(reserved_layers)} {
      lappend faults "$name on reserved layer $layer_name"
    }
    set side ""
    if {$x0 <= [$die xMin]} { set side west }
    if {$x1 >= [$die xMax]} { set side east }
    if {$y0 <= [$die yMin]} { set side south }
    if {$y1 >= [$die yMax]} { set side north }
    if {$side eq ""} {
      lappend faults "$name off the die edge"
      continue
    }
    if {[catch {edge_layer $side $layer_name} message]} {
      lappend faults "$name: $message"
      continue
    }
    lassign [edge_span $side $x0 $y0 $x1 $y1] low high
    set centre [expr {($low + $high) / 2}]
    set width [expr {$high - $low}]
    set depth [expr {$side in {north south} ? $y1 - $y0 : $x1 - $x0}]
    if {$width != [$layer getWidth]} {
      lappend faults "$name is [expr {double($width) / $::dbu}] um wide on $layer_name"
    }
    if {$width * $depth < [$layer getArea]} {
      lappend faults "$name is under the area of $layer_name"
    }
    foreach value [list $x0 $y0 $x1 $y1] {
      if {$value % $grid_step != 0} {
        lappend faults "$name off the manufacturing grid"
        break
      }
    }
    if {![dict exists $tracks $side $layer_name]} {
      foreach track [edge_tracks $side $layer] {
        dict set tracks $side $layer_name $track 1
      }
    }
    if {![dict exists $tracks $side $layer_name $centre]} {
      lappend faults "$name off the $layer_name tracks"
    }
    if {[dict exists $used $side $layer_name $centre]} {
      lappend faults "$name on the track of [dict get $used $side $layer_name $centre]"
    }
    dict set used $side $layer_name $centre $name
    if {![dict exists $zones $side $layer_name $depth]} {
      dict set zones $side $layer_name $depth [supply_zones $side $layer [expr {round($pins(zone_reach) * $::dbu)}] $depth]
    }
    if {[in_zone [dict get $zones $side $layer_name $depth] $centre]} {
      lappend faults "$name in a supply zone of $layer_name"
    }
    foreach macro $macros {
      lassign $macro macro_name mx0 my0 mx1 my1
      if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
        lappend faults "$name on $macro_name or its halo"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] pin faults: [lrange $faults 0 9]"
  }
}
