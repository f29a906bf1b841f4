# Macros of one of the product's roles, found by master and instance name
# as in the floorplan
proc role_macros {block role} {
  set found {}
  foreach {name master pattern count} $::floorplan(macro_roles) {
    if {$name ne $role} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] == 0} {
    error "no $role macros found"
  }
  return $found
}

# West band, write buffer channel, centre (count tables, their channel and
# the flag store) and east band, each the die's full height
proc column_bands {block} {
  set buffer_spans [lmap inst [role_macros $block write_buffer] {
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]
  set edges [lsort -integer -unique [lmap span $buffer_spans {lindex $span 0}]]
  if {[llength $edges] != 2} {
    error "write buffer macros do not form two columns"
  }
  lassign $edges west_column east_column
  set west_column_end [tcl::mathfunc::max {*}[lmap span $buffer_spans {
    expr {[lindex $span 0] == $west_column ? [lindex $span 1] : 0}
  }]]
  set east_column_end [tcl::mathfunc::max {*}[lmap span $buffer_spans {lindex $span 1}]]
  set flag_end [tcl::mathfunc::max {*}[lmap inst [role_macros $block flag] {[$inst getBBox] xMax}]]
  set die [$block getDieArea]
  set y0 [$die yMin]
  set y1 [$die yMax]
  return [list \
    west_band [list [$die xMin] $west_column $y0 $y1] \
    write_buffer_channel [list $west_column_end $east_column $y0 $y1] \
    centre [list $east_column_end $flag_end $y0 $y1] \
    east_band [list $flag_end [$die xMax] $y0 $y1]]
}

# South band, write buffer row, the completion group and the port slices,
# then the whole north band, which the slices and the group already cover
# for band_of
proc row_bands {block} {
  set die [$block getDieArea]
  set buffer [role_macros $block write_buffer]
  set buffer_y0 [tcl::mathfunc::min {*}[lmap inst $buffer {[$inst getBBox] yMin}]]
  set buffer_y1 [tcl::mathfunc::max {*}[lmap inst $buffer {[$inst getBBox] yMax}]]
  set group {}
  foreach role $::floorplan(completion_roles) {
    set group [concat $group [role_macros $block $role]]
  }
  set group_x0 [tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] xMin}]]
  set group_x1 [tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] xMax}]]
  set group_y1 [tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] yMax}]]
  set bands [list \
    south_band [list [$die xMin] [$die xMax] [$die yMin] $buffer_y0] \
    write_buffer_row [list [$die xMin] [$die xMax] $buffer_y0 $buffer_y1] \
    completion [list $group_x0 $group_x1 $buffer_y1 $group_y1]]
  set slices [llength $::floorplan(port_slices)]
  set index 0
  foreach name $::floorplan(port_slices) {
    set x0 [expr {[$die xMin] + $index * [$die dx] / $slices}]
    set x1 [expr {[$die xMin] + ($index + 1) * [$die dx] / $slices}]
    lappend bands $name [list $x0 $x1 $buffer_y1 [$die yMax]]
    incr index
  }
  lappend bands north_band [list [$die xMin] [$die xMax] $buffer_y1 [$die yMax]]
  return $bands
}

# Bands in the order in which they claim a point, each a rectangle
# {x0 x1 y0 y1} in database units with its x range first
proc floorplan_bands {block} {
  switch $::floorplan(arrangement) {
    columns { return [column_bands $block] }
    row { return [row_bands $block] }
    default { error "no bands for the macro arrangement $::floorplan(arrangement)" }
  }
}

# The first band in order that contains the point. A point in no band,
# such as a register beside a macro column or a pin on the die's north
# edge, goes to the first band whose east edge lies beyond it and whose
# north edge is not below it, and a point beyond them all to the last band.
proc band_of {bands x y} {
  dict for {name box} $bands {
    lassign $box x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  dict for {name box} $bands {
    lassign $box x0 x1 y0 y1
    if {$x < $x1 && $y <= $y1} {
      return $name
    }
  }
  return [lindex [dict keys $bands] end]
}

# Returns band -> {cell area, free area, density}; the free area is the
# area of the rows, which are cut around every macro and its halo. A cell
# counts in every band that contains its centre, so the north band holds
# the port slices' cells too.
proc band_density {block} {
  set bands [floorplan_bands $block]
  dict for {band box} $bands {
    set free($band) 0.0
    set used($band) 0.0
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {band span} $bands {
      lassign $span x0 x1 y0 y1
      set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$overlap > 0 && $height > 0} {
        set free($band) [expr {$free($band) + double($overlap) * $height}]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {band span} $bands {
      lassign $span x0 x1 y0 y1
      if {$centre_x >= $x0 && $centre_x < $x1 && $centre_y >= $y0 && $centre_y < $y1} {
        set used($band) [expr {$used($band) + double([$box dx]) * [$box dy]}]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  dict for {band span} $bands {
    if {$free($band) <= 0} {
      error "band $band has no rows"
    }
    dict set result $band [list [expr {$used($band) / $dbu / $dbu}] [expr {$free($band) / $dbu / $dbu}] \
      [expr {$used($band) / $free($band)}]]
  }
  return $result
}
