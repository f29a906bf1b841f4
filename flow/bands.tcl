# Cell density in the free area of each floorplan band, shared by the
# placement stage and the floorplan check. The bands are bounded by the
# macro columns, found by master and instance name as in the floorplan.

proc macro_columns {block} {
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {u_write_buffer[./\\]} $name]} {
      dict lappend columns write_buffer [list [$box xMin] [$box xMax]]
    } elseif {[regexp {u_completion[./\\]u_flag_store} $name]} {
      dict lappend columns flag [list [$box xMin] [$box xMax]]
    }
  }
  return $columns
}

# Bands as x ranges in database units: west band, write buffer channel,
# centre (count tables, their channel and the flag store), east band.
proc floorplan_bands {block} {
  set columns [macro_columns $block]
  foreach role {write_buffer flag} {
    if {![dict exists $columns $role]} {
      error "no $role macros found"
    }
  }
  set edges [lsort -integer -unique [lmap span [dict get $columns write_buffer] {lindex $span 0}]]
  if {[llength $edges] != 2} {
    error "write buffer macros do not form two columns"
  }
  lassign $edges west_column east_column
  set west_column_end [tcl::mathfunc::max {*}[lmap span [dict get $columns write_buffer] {
    expr {[lindex $span 0] == $west_column ? [lindex $span 1] : 0}
  }]]
  set east_column_end [tcl::mathfunc::max {*}[lmap span [dict get $columns write_buffer] {lindex $span 1}]]
  set flag_end [tcl::mathfunc::max {*}[lmap span [dict get $columns flag] {lindex $span 1}]]
  set die [$block getDieArea]
  return [list \
    west_band [list [$die xMin] $west_column] \
    write_buffer_channel [list $west_column_end $east_column] \
    centre [list $east_column_end $flag_end] \
    east_band [list $flag_end [$die xMax]]]
}

# Returns band -> {cell area, free area, density}; the free area is the
# area of the rows, which are cut around every macro and its halo.
proc band_density {block} {
  set bands [floorplan_bands $block]
  dict for {band span} $bands {
    set free($band) 0.0
    set used($band) 0.0
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {band span} $bands {
      lassign $span x0 x1
      set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      if {$overlap > 0} {
        set free($band) [expr {$free($band) + double($overlap) * [$box dy]}]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    dict for {band span} $bands {
      lassign $span x0 x1
      if {$centre >= $x0 && $centre < $x1} {
        set used($band) [expr {$used($band) + double([$box dx]) * [$box dy]}]
        break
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
