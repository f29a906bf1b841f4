source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/floorplan
file mkdir $out

# READ
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
if {![file readable $flow(netlist)]} {
  error "netlist missing: $flow(netlist)"
}
read_verilog $flow(netlist)
link_design $flow(top)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit(site)] ne "NULL"} {
    set site [$lib findSite $kit(site)]
    break
  }
}
if {$site eq "NULL"} {
  error "site $kit(site) not found"
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

if {$floorplan(frozen_width) ne ""} {
  set width $floorplan(frozen_width)
} else {
  set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
  set width [expr {sqrt($core_area / $floorplan(aspect))}]
}
# Width snaps to sites, height to an even number of rows so that the top
# row ends on a VSS rail like the bottom one.
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {2 * round($floorplan(aspect) * $width / $row_height / 2) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $kit(site)
source $kit(tracks)

# MACRO QUERY
# Each macro is found by its master and the path of its wrapper, so the
# netlist's hierarchy separator does not matter. The product names the
# roles.
set roles $floorplan(macro_roles)
foreach {role master pattern count} $roles {
  set macros($role) {}
}
set unclaimed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set found 0
  foreach {role master pattern count} $roles {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend macros($role) $inst
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unclaimed $name
  }
}
if {[llength $unclaimed] > 0} {
  error "macros outside the floorplan: $unclaimed"
}
foreach {role master pattern count} $roles {
  if {[llength $macros($role)] != $count} {
    error "expected $count $role macros ($master), found [llength $macros($role)]"
  }
}

# Order within a role by the number that follows the role's own name
# (bank, port), so that index 0 is placed first.
proc name_index {name} {
  if {[regexp {u_(data_bank|tag_table|bank)\D*?(\d+)} $name -> key index]} {
    return $index
  }
  return 99
}
proc by_index {a b} {
  set ia [name_index [$a getName]]
  set ib [name_index [$b getName]]
  if {$ia != $ib} {
    return [expr {$ia < $ib ? -1 : 1}]
  }
  return [string compare [$a getName] [$b getName]]
}
foreach role [array names macros] {
  set macros($role) [lsort -command by_index $macros($role)]
}
# A role with a name order of its own goes in that order
proc by_key {keys a b} {
  set ra [llength $keys]
  set rb [llength $keys]
  foreach key $keys {
    if {[string match *$key* [$a getName]]} { set ra [lsearch -exact $keys $key] }
    if {[string match *$key* [$b getName]]} { set rb [lsearch -exact $keys $key] }
  }
  expr {$ra - $rb}
}
foreach {role keys} $floorplan(macro_order) {
  set macros($role) [lsort -command [list by_key $keys] $macros($role)]
}

# MACRO PLACEMENT
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set macro_width [um [[[lindex $macros(write_buffer) 0] getMaster] getWidth]]

# A macro pin whose centre lies on or near a track of the layer above makes
# the router drop a via onto it, whose enclosure then clashes with the
# neighbouring pins and the macro's own supply pins. A column moves west by
# whole sites until its pins lie in the middle quarter between two of those
# tracks (the site width is off the track pitch, so a few sites reach it).
set above_layer [[[ord::get_db] getTech] findLayer $floorplan(pin_ver_layer)]
lassign [[$block findTrackGrid $above_layer] getGridPatternX 0] above_origin above_count above_step
set pin_offsets {}
set sample [[lindex $macros(write_buffer) 0] getMaster]
foreach inst [concat {*}[lmap role [array names macros] {set macros($role)}]] {
  set master [$inst getMaster]
  if {[$master getWidth] != [$sample getWidth]} {
    error "macros of different widths: [$master getName]"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set pin_offsets [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}
proc clear_of_tracks {x orient} {
  global dbu site_width above_origin above_step pin_offsets sample
  for {set step 0} {$step < 16} {incr step} {
    set left [expr {round($x * $dbu)}]
    set near_track 0
    foreach offset [dict keys $pin_offsets] {
      set centre [expr {$orient eq "MY" ? $left + [$sample getWidth] - $offset : $left + $offset}]
      set phase [expr {($centre - $above_origin) % $above_step}]
      if {min($phase, $above_step - $phase) < 3 * $above_step / 8} {
        set near_track 1
      }
    }
    if {!$near_track} {
      return $x
    }
    set x [expr {$x - $site_width}]
  }
  error "no site keeps the macro pins off the $::floorplan(pin_ver_layer) tracks"
}

# The macros' pins are on M4, which runs along the rows, so a macro's y
# must be a multiple of both the row height and the M4 track pitch for its
# pins to sit on tracks. Off-track pins leave the router no access point.
set pin_layer [[[ord::get_db] getTech] findLayer $floorplan(pin_hor_layer)]
set pin_grid [$block findTrackGrid $pin_layer]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_dbu [$site getHeight]
set macro_step [um [expr {$row_dbu / [gcd $row_dbu $track_step] * $track_step}]]

if {$floorplan(arrangement) eq "columns"} {
  # Columns are worked out from the east edge inwards. The kit's macros have
  # their pins on the west edge, so R0 faces west and MY faces east.
  set east_band [expr {$floorplan(east_band) * $width}]
  set x_flag [clear_of_tracks [snap_down [expr {$width - $east_band - $macro_width}] $site_width] R0]
  set x_count [clear_of_tracks [snap_down [expr {$x_flag - $floorplan(centre_channel) - $macro_width}] $site_width] MY]
  set x_buffer_east [clear_of_tracks [snap_down [expr {$x_count - $floorplan(abut_gap) - $macro_width}] $site_width] R0]
  set x_buffer_west [clear_of_tracks [snap_down [expr {$x_buffer_east - $floorplan(write_buffer_channel) - $macro_width}] $site_width] MY]
  set x_header [clear_of_tracks [snap_down [expr {$x_buffer_west - $floorplan(abut_gap) - $macro_width}] $site_width] R0]
  set x_tag [clear_of_tracks [snap_down [expr {$width - $floorplan(tag_setback) - $macro_width}] $site_width] MY]
  if {$x_header < $floorplan(west_band_min)} {
    error [format "west band %.2f um is under %.2f um" $x_header $floorplan(west_band_min)]
  }
  if {$x_tag - ($x_flag + $macro_width) < 2 * $floorplan(halo_other) + 10.0} {
    error "no room for logic between the flag store and the tag tables"
  }

  # A column is stacked from north to south, each macro on the next free
  # step of the macro grid.
  proc place_column {insts x orient centre} {
    global row_height macro_step
    set total 0.0
    foreach inst $insts {
      set total [expr {$total + [um [[$inst getMaster] getHeight]] + $row_height}]
    }
    set top [snap_up [expr {$centre + $total / 2.0}] $macro_step]
    foreach inst $insts {
      set y [snap_down [expr {$top - [um [[$inst getMaster] getHeight]]}] $macro_step]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      set top $y
    }
  }

  set centre [expr {$height / 2.0}]
  set west_column [lrange $macros(write_buffer) 0 4]
  set east_column [lrange $macros(write_buffer) 5 end]
  place_column $west_column $x_buffer_west MY $centre
  place_column $east_column $x_buffer_east R0 $centre
  place_column $macros(header) $x_header R0 $centre
  place_column $macros(count) $x_count MY $centre
  place_column $macros(flag) $x_flag R0 $centre

  # One tag table per port slice, port 0 northmost
  set slice [expr {$height / 4.0}]
  foreach inst $macros(tag) {
    set port [name_index [$inst getName]]
    place_column [list $inst] $x_tag MY [expr {$height - ($port + 0.5) * $slice}]
  }

} elseif {$floorplan(arrangement) eq "row"} {
  # In a row, an MY macro and the R0 macro east of it face a channel, and
  # an R0 macro and the MY macro east of it stand back to back.
  proc row_gap {west east channel} {
    if {$west eq "MY" && $east eq "R0"} {
      return $channel
    }
    if {$west eq "R0" && $east eq "MY"} {
      return $::floorplan(abut_gap)
    }
    error "a $west macro cannot stand west of an $east macro in a row"
  }
  proc row_width {orients channel} {
    set total [expr {[llength $orients] * $::macro_width}]
    foreach west [lrange $orients 0 end-1] east [lrange $orients 1 end] {
      set total [expr {$total + [row_gap $west $east $channel]}]
    }
    return $total
  }

  # A row is placed from its east end westwards, since clear_of_tracks
  # moves a macro west.
  proc place_row {insts orients x_east y channel} {
    global macro_width site_width
    set east ""
    foreach inst [lreverse $insts] orient [lreverse $orients] {
      set gap [expr {$east eq "" ? 0.0 : [row_gap $orient $east $channel]}]
      set x [clear_of_tracks [snap_down [expr {$x_east - $gap - $macro_width}] $site_width] $orient]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      set x_east $x
      set east $orient
    }
  }

  # Pairs face a shared channel and the odd macro out stands at the named
  # end, back to back with its neighbour and its pins facing away.
  proc paired_row {insts single} {
    set orients {}
    foreach inst $insts {
      lappend orients [expr {[llength $orients] % 2 ? "R0" : "MY"}]
    }
    if {[llength $insts] % 2 && $single eq "west"} {
      set insts [concat [lrange $insts end end] [lrange $insts 0 end-1]]
      set orients [concat R0 [lrange $orients 0 end-1]]
    }
    return [list $insts $orients]
  }

  proc bounds {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    return [list [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
      [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
      [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
      [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
  }

  # SOUTH BAND
  set centre_x [expr {$width / 2.0}]
  set ingress_west [expr {$centre_x - $floorplan(ingress_width) / 2.0}]
  set ingress_east [expr {$centre_x + $floorplan(ingress_width) / 2.0}]
  lassign $macros(table) issue epoch
  place_row [list $issue] MY $ingress_west 0.0 0.0
  set east_group [list $epoch {*}$macros(header)]
  set east_orients {R0 MY}
  place_row $east_group $east_orients [expr {$ingress_east + [row_width $east_orients 0.0]}] 0.0 0.0

  # WRITE BUFFER ROW
  lassign [paired_row $macros(write_buffer) $floorplan(write_buffer_single)] buffer_insts buffer_orients
  set buffer_y [snap_up $floorplan(south_band) $macro_step]
  set buffer_width [row_width $buffer_orients $floorplan(write_buffer_channel)]
  place_row $buffer_insts $buffer_orients [expr {$centre_x + $buffer_width / 2.0}] $buffer_y $floorplan(write_buffer_channel)
  lassign [bounds $macros(write_buffer)] buffer_x0 buffer_y0 buffer_x1 buffer_y1

  # COMPLETION GROUP
  lassign [paired_row [concat $macros(flag) $macros(ack)] $floorplan(completion_single)] group_insts group_orients
  set group_y [snap_up [expr {$buffer_y1 + $floorplan(completion_gap)}] $macro_step]
  set group_width [row_width $group_orients $floorplan(completion_channel)]
  place_row $group_insts $group_orients [expr {$centre_x + $group_width / 2.0}] $group_y $floorplan(completion_channel)
  lassign [bounds $group_insts] group_x0 group_y0 group_x1 group_y1
  set group_centre_x [expr {($group_x0 + $group_x1) / 2.0}]
  set group_centre_y [expr {($group_y0 + $group_y1) / 2.0}]

  # TAG TABLES
  # One tag table per port slice, port 0 westmost, centred in its slice
  # behind the port's registers, with its pins towards the middle of the die
  set slice [expr {$width / [llength $macros(tag)]}]
  foreach inst $macros(tag) {
    set port [name_index [$inst getName]]
    set slice_x [expr {($port + 0.5) * $slice}]
    set orient [expr {$slice_x < $centre_x ? "MY" : "R0"}]
    set x [clear_of_tracks [snap_down [expr {$slice_x - $macro_width / 2.0}] $site_width] $orient]
    set y [snap_down [expr {$height - $floorplan(tag_setback) - [um [[$inst getMaster] getHeight]]}] $macro_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }

} else {
  error "unknown macro arrangement $floorplan(arrangement)"
}

# MACRO CHECKS
# Inside the die and apart by at least the abutment gap
set all_macros [concat {*}[lmap role [array names macros] {set macros($role)}]]
set die_box [$block getDieArea]
set gap_dbu [expr {round($floorplan(abut_gap) * $dbu)}]
foreach inst $all_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die_box xMin] || [$box yMin] < [$die_box yMin] || [$box xMax] > [$die_box xMax] || [$box yMax] > [$die_box yMax]} {
    error "[$inst getName] lies outside the die"
  }
  foreach other $all_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] + $gap_dbu && [$other_box xMin] < [$box xMax] + $gap_dbu
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] and [$other getName] are closer than $floorplan(abut_gap) um"
    }
  }
}

set off_track 0
foreach inst [concat {*}[lmap role [array names macros] {set macros($role)}]] {
  $inst setPlacementStatus FIRM
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] is [$inst getOrient], the pin check knows R0 and MY"
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $pin_layer} {
          continue
        }
        set y [expr {[[$inst getBBox] yMin] + ([$box yMin] + [$box yMax]) / 2}]
        if {($y - $track_origin) % $track_step != 0} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track > 0} {
  error "$off_track macro pin shapes lie off the $floorplan(pin_hor_layer) tracks"
}

# HALOS
# Each macro gets the wider halo on its pin side. tapcell cuts rows with
# one halo for every side, so the rows are cut here first and tapcell then
# finds nothing left to cut.
set keepouts {}
set pin_halo [expr {round($floorplan(halo_pin) * $dbu)}]
set other_halo [expr {round($floorplan(halo_other) * $dbu)}]
foreach inst [concat {*}[lmap role [array names macros] {set macros($role)}]] {
  if {[$inst getOrient] eq "MY"} {
    set west $other_halo
    set east $pin_halo
  } else {
    set west $pin_halo
    set east $other_halo
  }
  odb::dbBox_create $inst $west $other_halo $east $other_halo
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box xMax] + $east}] \
    [expr {[$box yMin] - $other_halo}] [expr {[$box yMax] + $other_halo}]]
}

set site_step [$site getWidth]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 x1 y0 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set remaining {}
    foreach span $spans {
      lassign $span a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend remaining $span
        continue
      }
      if {$x0 > $a} { lappend remaining [list $a $x0] }
      if {$x1 < $b} { lappend remaining [list $x1 $b] }
    }
    set spans $remaining
  }
  if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut_rows
  set part 0
  foreach span $spans {
    lassign $span a b
    set start [expr {$origin + int(ceil(double($a - $origin) / $site_step)) * $site_step}]
    set count [expr {int(floor(double($b - $start) / $site_step))}]
    if {$count < 4} {
      continue
    }
    odb::dbRow_create $block ${name}_$part $site $start $y $orient HORIZONTAL $count $site_step
    incr part
  }
}
puts "rows cut around macros: $cut_rows"

# TAPS
tapcell -distance $floorplan(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
  -halo_width_x 0 -halo_width_y 0

# Short rows beside macros get no tap from tapcell, so each such row gets
# one at its west end. A row too short for a tap is removed.
set tap_master [[ord::get_db] findMaster $kit(tap)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set bbox [$inst getBBox]
    dict set tapped [$bbox yMin] [$bbox xMin] 1
  }
}
set added_taps 0
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach tap_x [dict keys [dict get $tapped [$box yMin]]] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  if {[$box dx] < [$tap_master getWidth]} {
    odb::dbRow_destroy $row
    incr removed_rows
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added_taps
}
puts "short rows: $added_taps taps added, $removed_rows rows removed"

# REPORT
set report [open $out/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, area %.1f um2, aspect %.3f" $width $height [expr {$width * $height}] [expr {$height / $width}]]
puts $report [format "cell area %.1f um2, macro area %.1f um2, utilization %.3f" $cell_area $macro_area [expr {($cell_area + $macro_area) / ($width * $height)}]]
if {$floorplan(arrangement) eq "columns"} {
  puts $report [format "west band %.2f um, east band %.2f um" $x_header $east_band]
} else {
  puts $report [format "south band %.2f um, write buffer row %.2f um, north band %.2f um" \
    $buffer_y0 [expr {$buffer_y1 - $buffer_y0}] [expr {$height - $buffer_y1}]]
  puts $report [format "write buffer row from %.2f to %.2f um, ends %.2f and %.2f um" \
    $buffer_x0 $buffer_x1 $buffer_x0 [expr {$width - $buffer_x1}]]
  puts $report [format "completion group centre %.2f %.2f um, tag tables %s um from it" $group_centre_x $group_centre_y \
    [join [lmap inst $macros(tag) {
      lassign [bounds [list $inst]] x0 y0 x1 y1
      format %.1f [expr {abs(($x0 + $x1) / 2.0 - $group_centre_x) + abs(($y0 + $y1) / 2.0 - $group_centre_y)}]
    }] {, }]]
}
puts $report "macro placement:"
foreach {role master pattern count} $roles {
  foreach inst $macros($role) {
    set box [$inst getBBox]
    puts $report [format "  %-13s %-52s %-3s %8.3f %8.3f %8.3f %8.3f" $role [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $report
puts [read [open $out/floorplan.rpt]]

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
