# Pin rules of the product's checks, shared by the floorplan check and the
# abstract's check. The first reads database units and the second um, so
# each proc takes the die box {x0 y0 x1 y1} in the caller's unit and the
# number of those units in one um.

# First rule of checks(pin_rules) whose pattern matches the port name
proc pin_rule {name} {
  foreach rule $::checks(pin_rules) {
    if {[llength $rule] ni {3 4}} {
      error "pin rule not understood: $rule"
    }
    if {[string match [lindex $rule 0] $name]} {
      return $rule
    }
  }
  return {}
}

proc pin_edges {box die unit} {
  set tolerance [expr {1e-6 * $unit}]
  lassign $box x0 y0 x1 y1
  lassign $die left bottom right top
  set edges {}
  if {$x0 <= $left + $tolerance} { lappend edges west }
  if {$x1 >= $right - $tolerance} { lappend edges east }
  if {$y0 <= $bottom + $tolerance} { lappend edges south }
  if {$y1 >= $top - $tolerance} { lappend edges north }
  return $edges
}

# What is wrong with one pin shape's place, or nothing. A rule's part of
# the edge is a pair of fractions of the edge, from its south or west end.
proc pin_side_fault {name box die unit} {
  set rule [pin_rule $name]
  if {$rule eq ""} {
    return "$name has no pin rule"
  }
  lassign $rule pattern edge layers part
  set edges [pin_edges $box $die $unit]
  if {$edge ni $edges} {
    return "$name on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}], not $edge"
  }
  lassign $box x0 y0 x1 y1
  lassign $die left bottom right top
  if {$part ne ""} {
    lassign $part from to
    if {$edge in {west east}} {
      set low [expr {double($y0 - $bottom) / ($top - $bottom)}]
      set high [expr {double($y1 - $bottom) / ($top - $bottom)}]
    } else {
      set low [expr {double($x0 - $left) / ($right - $left)}]
      set high [expr {double($x1 - $left) / ($right - $left)}]
    }
    if {$low < $from || $high > $to} {
      return [format "%s at %.3f to %.3f of the %s edge, not within %s to %s" $name $low $high $edge $from $to]
    }
  }
  lassign $::checks(pin_corner) corner_pin corner reach
  if {$name eq $corner_pin} {
    set dx [expr {[string match *west $corner] ? $x0 - $left : $right - $x1}]
    set dy [expr {[string match south* $corner] ? $y0 - $bottom : $top - $y1}]
    if {max($dx, $dy) > ($reach + 1e-6) * $unit} {
      return "$name not at the $corner corner"
    }
  }
  return ""
}

proc pin_layer_fault {name layer} {
  set rule [pin_rule $name]
  if {$rule eq ""} {
    return "$name has no pin rule"
  }
  set layers [lindex $rule 2]
  if {$layer ni $layers} {
    return "$name on $layer, not [join $layers { or }]"
  }
  return ""
}

# Fabric port number of a port name, or -1. checks(fabric_ports) gives the
# name of port k with %s for k, the number of ports and the side on which
# port k+1 follows port k.
proc fabric_port {name} {
  lassign $::checks(fabric_ports) template count direction
  if {[regexp "^[format $template {(\d+)}]" $name -> port] && $port < $count} {
    return $port
  }
  return -1
}

# Extent of a pin shape along the axis on which the fabric ports follow
# each other
proc fabric_extent {box} {
  lassign $box x0 y0 x1 y1
  lassign $::checks(fabric_ports) template count direction
  return [expr {$direction in {north south} ? [list $y0 $y1] : [list $x0 $x1]}]
}

# Port order and grouping from port -> extents of its pin shapes. Returns
# {name ok detail} for each pair of neighbouring ports and for each port.
proc fabric_port_results {extents} {
  lassign $::checks(fabric_ports) template count direction
  set opposite [dict get {north south south north east west west east} $direction]
  set results {}
  for {set port 0} {$port + 1 < $count} {incr port} {
    set next [expr {$port + 1}]
    set detail "[format $template $port] $opposite of [format $template $next]"
    if {![dict exists $extents $port] || ![dict exists $extents $next]} {
      lappend results [list port_order 0 "$detail, but one of them has no pins"]
      continue
    }
    set first [concat {*}[dict get $extents $port]]
    set second [concat {*}[dict get $extents $next]]
    if {$direction in {south west}} {
      set ok [expr {[tcl::mathfunc::min {*}$first] >= [tcl::mathfunc::max {*}$second]}]
    } else {
      set ok [expr {[tcl::mathfunc::max {*}$first] <= [tcl::mathfunc::min {*}$second]}]
    }
    lappend results [list port_order $ok $detail]
  }

  # No other port's pin between the first and last pin of a port
  for {set port 0} {$port < $count} {incr port} {
    if {![dict exists $extents $port]} {
      lappend results [list port_contiguous 0 "[format $template $port] has no pins"]
      continue
    }
    set own [concat {*}[dict get $extents $port]]
    set low [tcl::mathfunc::min {*}$own]
    set high [tcl::mathfunc::max {*}$own]
    set between 0
    dict for {other list} $extents {
      if {$other == $port} {
        continue
      }
      foreach extent $list {
        set centre [expr {([lindex $extent 0] + [lindex $extent 1]) / 2.0}]
        if {$centre > $low && $centre < $high} {
          incr between
        }
      }
    }
    lappend results [list port_contiguous [expr {$between == 0}] \
      "[format $template $port]: $between pins of other ports between its first and last"]
  }
  return $results
}
