# Wire shapes of routed nets, shared by the routing stage and the rule
# check. Every wire and via of a net comes as {layer xMin yMin xMax yMax},
# vias taken apart into their metal shapes.
proc via_boxes {via} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [via_boxes $via] {
        lassign $box layer x0 y0 x1 y1
        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# A shape counts as pin access when its whole length lies within access
# (database units) of pins of its net, as a hop between two pins a row
# apart does.
proc covered {shape pins access} {
  lassign $shape layer x0 y0 x1 y1
  set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
  set low [expr {$along_x ? $x0 : $y0}]
  set high [expr {$along_x ? $x1 : $y1}]
  set spans {}
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set px0 [expr {$px0 - $access}]
    set py0 [expr {$py0 - $access}]
    set px1 [expr {$px1 + $access}]
    set py1 [expr {$py1 + $access}]
    if {$along_x && $y0 >= $py0 && $y1 <= $py1 && $px1 > $low && $px0 < $high} {
      lappend spans [list $px0 $px1]
    } elseif {!$along_x && $x0 >= $px0 && $x1 <= $px1 && $py1 > $low && $py0 < $high} {
      lappend spans [list $py0 $py1]
    }
  }
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $reach} {
      break
    }
    set reach [expr {max($reach, $end)}]
  }
  return [expr {$reach >= $high}]
}

# Lower-layer shapes of clock nets above the leaf level that are not pin
# access, as {trunk_nets access_length {{net shape} ...}}.
proc clock_layer_faults {block ports layers access_um} {
  set access [expr {round($access_um * [$block getDbUnitsPerMicron])}]
  set trunk_nets 0
  set access_length 0
  set faults {}
  foreach pair [clock_nets $block $ports] {
    lassign $pair net kind
    if {$kind ne "trunk"} {
      continue
    }
    incr trunk_nets
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "clock net [$net getName] has no wire"
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer in $layers} {
        continue
      }
      if {[covered $shape $pins $access]} {
        incr access_length [expr {max($x1 - $x0, $y1 - $y0)}]
      } else {
        lappend faults [list $net $shape]
      }
    }
  }
  return [list $trunk_nets $access_length $faults]
}

# Clock nets above the leaf level that the router took below the clock
# layers lose their wires and are routed again on the clock layers alone,
# which still leaves their pin access. The router otherwise picks layers by
# slack. Returns the number of nets routed again.
proc reroute_clock_faults {block ports layers access_um drc_file} {
  lassign [clock_layer_faults $block $ports $layers $access_um] trunk_nets access_length faults
  set nets {}
  foreach fault $faults {
    set net [lindex $fault 0]
    dict set nets [$net getId] $net
  }
  if {[dict size $nets] == 0} {
    return 0
  }
  dict for {id net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $drc_file -bottom_routing_layer [lindex $layers 0] \
    -top_routing_layer [lindex $layers end] -verbose 1
  return [dict size $nets]
}
