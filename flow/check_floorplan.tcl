source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] pin_rules.tcl]

# The stitched DEF is the default input; CHECK_DEF names another one.
set def $flow(build)/scan/wou_scan.def
if {[info exists ::env(CHECK_DEF)]} {
  set def $::env(CHECK_DEF)
}
set floorplan_report $flow(build)/floorplan/floorplan.rpt
set padding_file $flow(build)/floorplan/padding.tcl
foreach file [list $def $floorplan_report $padding_file] {
  if {![file readable $file]} {
    error "input missing: $file"
  }
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set failures {}
proc check {name ok detail} {
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    lappend ::failures $name
  }
}

# OUTLINE
set aspect [expr {double([$die dy]) / [$die dx]}]
check aspect [expr {abs($aspect - $floorplan(aspect)) <= 0.01 * $floorplan(aspect)}] [format "%.4f" $aspect]

set file [open $floorplan_report]
set text [read $file]
close $file
if {![regexp {utilization ([0-9.]+)} $text -> start_utilization]} {
  set start_utilization -1
  check floorplan_report 0 "no utilization in $floorplan_report"
}
check utilization_setting [expr {$floorplan(utilization) == 0.52}] "$floorplan(utilization)"
if {$floorplan(frozen_width) eq ""} {
  check starting_utilization [expr {abs($start_utilization - 0.52) <= 0.005}] "$start_utilization"
} else {
  check frozen_width [expr {abs([$die dx] - $floorplan(frozen_width) * $dbu) < $dbu}] "$floorplan(frozen_width) um"
}
lassign $checks(die_size) die_width die_height
check die_size [expr {abs([$die dx] - $die_width * $dbu) < 1 && abs([$die dy] - $die_height * $dbu) < 1}] \
  [format "%.3f x %.3f um, wanted %s x %s um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  $die_width $die_height]
lassign $checks(die_area) area_min area_max
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
check die_area [expr {$die_area >= $area_min && $die_area <= $area_max}] [format "%.1f um2, wanted %s to %s um2" \
  $die_area $area_min $area_max]

# DENSITY
# Every band of the floorplan is measured, and the product's own bands
# must be among them.
set band_spans [floorplan_bands $block]
set bands [dict keys $band_spans]
set missing {}
foreach band $checks(bands) {
  if {$band ni $bands} {
    lappend missing $band
  }
}
check bands [expr {[llength $missing] == 0}] "[llength $bands] bands[expr {[llength $missing] ? ", missing $missing" : ""}]"
set densities [band_density $block]
dict for {band figures} $densities {
  lassign $figures used free density
  check density_$band [expr {$density <= $place(band_density_limit)}] [format "%.3f" $density]
}
foreach band $bands {
  if {![dict exists $densities $band]} {
    check density_$band 0 "not measured"
  }
}

# MACROS
set grid [expr {round($floorplan(manufacturing_grid) * $dbu)}]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
# Roles by master and instance path, as the floorplan finds them
set expected $floorplan(macro_roles)
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set role ""
  foreach {candidate master pattern count} $expected {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      set role $candidate
    }
  }
  lappend roles($role) $inst
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set on_sites [expr {([$box xMin] - [$die xMin]) % $site_width == 0 && ([$box yMin] - [$die yMin]) % $row_height == 0}]
  check macro_place [expr {$inside && $on_grid && $on_sites && [$inst isFixed] || $inside && $on_grid && $on_sites && [$inst getPlacementStatus] eq "FIRM"}] \
    "$name [$inst getPlacementStatus] inside=$inside grid=$on_grid sites=$on_sites"
  set halo [$inst getHalo]
  check macro_halo [expr {$halo ne "NULL"}] $name
}
set expected_count 0
foreach {role master pattern count} $expected {
  incr expected_count $count
}
check macro_count [expr {[llength $macros] == $expected_count}] [llength $macros]
foreach {role master pattern count} $expected {
  if {![info exists roles($role)]} {
    set roles($role) {}
  }
  check macros_$role [expr {[llength $roles($role)] == $count}] [llength $roles($role)]
}
check macros_unknown [expr {![info exists roles()]}] "macros matching no role"

# ORIENTATION
# The kit's macros have their pins on the west edge in R0 and MX, and on
# the east edge in MY and R180.
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
  }
  return none
}
foreach {role master pattern count} $expected {
  if {![dict exists $checks(macro_orientations) $role]} {
    check orient_$role 0 "no orientation rule"
  }
}
foreach {role rule} $checks(macro_orientations) {
  if {![info exists roles($role)]} {
    error "orientation rule for a role that floorplan(macro_roles) does not name: $role"
  }
  switch -- $rule {
    columns {
      set middle [expr {([$die xMin] + [$die xMax]) / 2}]
      set column_x [lsort -integer -unique [lmap inst $roles($role) {[$inst getBBox] xMin}]]
      foreach inst $roles($role) {
        set west [expr {[[$inst getBBox] xMin] == [lindex $column_x 0]}]
        set want [expr {$west ? "MY" : "R0"}]
        check orient_$role [expr {[$inst getOrient] eq $want && [[$inst getBBox] xMax] <= $middle}] "[$inst getName] [$inst getOrient]"
      }
    }
    channel {
      # A macro's pins face the gap to the nearest macro or die edge on its
      # pin side. Two macros whose pins face one gap share it as their
      # channel. Of an odd count, one macro may face a channel of its own.
      set faces {}
      foreach inst $roles($role) {
        set box [$inst getBBox]
        set side [pin_side $inst]
        set gap [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        set neighbour ""
        foreach other $macros {
          set other_box [$other getBBox]
          if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
          }
          set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
          if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set neighbour $other
          }
        }
        dict set faces $inst [list $side $gap $neighbour]
      }
      set singles {}
      foreach inst $roles($role) {
        lassign [dict get $faces $inst] side gap neighbour
        set partner [expr {$neighbour ne "" && [dict exists $faces $neighbour] && [lindex [dict get $faces $neighbour] 2] eq $inst}]
        dict set faces $inst [list $side $gap $neighbour $partner]
        if {!$partner} {
          lappend singles $inst
        }
      }
      set wide [expr {round($checks(channel_min) * $dbu)}]
      foreach inst $roles($role) {
        lassign [dict get $faces $inst] side gap neighbour partner
        set detail [format "%s %s, pins face %.3f um" [$inst getName] [$inst getOrient] [expr {double($gap) / $dbu}]]
        if {[$inst getOrient] ni {R0 MY}} {
          check orient_$role 0 "$detail, turned or flipped in y"
        } elseif {$partner} {
          check orient_$role [expr {$gap >= $wide}] "$detail shared with [$neighbour getName]"
        } else {
          set against [expr {$neighbour eq "" ? "the die edge" : [$neighbour getName]}]
          check orient_$role [expr {$gap >= $wide && [llength $singles] <= [llength $roles($role)] % 2}] \
            "$detail of its own up to $against, unpaired macros: [llength $singles]"
        }
      }
    }
    default {
      foreach inst $roles($role) {
        check orient_$role [expr {[$inst getOrient] in $rule}] "[$inst getName] [$inst getOrient]"
      }
    }
  }
}

# ORDER
# Port tables are numbered by the first number after their role's path.
proc role_index {role inst} {
  foreach {candidate master pattern count} $::floorplan(macro_roles) {
    if {$candidate eq $role} {
      break
    }
  }
  if {![regexp "$pattern\\D*?(\\d+)" [$inst getName] -> index]} {
    error "no number in [$inst getName]"
  }
  return $index
}
proc by_index {role insts} {
  return [lsort -command [list apply {{role a b} {expr {[role_index $role $a] - [role_index $role $b]}}} $role] $insts]
}
proc inside_band {inst band} {
  lassign [dict get $::band_spans $band] x0 x1 y0 y1
  set x [centre_x $inst]
  set y [centre_y $inst]
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
foreach {rule arguments} $checks(macro_order) {
  switch -- $rule {
    mid_height {
      foreach role $arguments {
        foreach inst $roles($role) {
          set centre_y [expr {[centre_y $inst] - [$die yMin]}]
          check mid_height [expr {abs($centre_y - [$die dy] / 2) < [$die dy] / 4}] [$inst getName]
        }
      }
    }
    tag_column {
      lassign $arguments tag flag
      set previous ""
      foreach inst [by_index $tag $roles($tag)] {
        check tag_east [expr {[centre_x $inst] > [centre_x [lindex $roles($flag) 0]]}] [$inst getName]
        if {$previous ne ""} {
          check tag_order [expr {[[$inst getBBox] yMax] <= [[$previous getBBox] yMin]}] "[$inst getName] south of [$previous getName]"
        }
        set previous $inst
      }
    }
    tag_slices {
      lassign $arguments tag slice
      set previous ""
      foreach inst [by_index $tag $roles($tag)] {
        set band $slice[role_index $tag $inst]
        check tag_slice [expr {[dict exists $band_spans $band] && [inside_band $inst $band]}] "[$inst getName] in $band"
        if {$previous ne ""} {
          check tag_order [expr {[[$inst getBBox] xMin] >= [[$previous getBBox] xMax]}] "[$inst getName] east of [$previous getName]"
        }
        set previous $inst
      }
    }
    in_band {
      set band [lindex $arguments 0]
      foreach role [lrange $arguments 1 end] {
        foreach inst $roles($role) {
          check macro_band [expr {[dict exists $band_spans $band] && [inside_band $inst $band]}] "[$inst getName] in $band"
        }
      }
    }
    one_row {
      lassign $arguments role low high
      set bottoms [lsort -unique [lmap inst $roles($role) {[$inst getBBox] yMin}]]
      set centre [expr {double([centre_y [lindex $roles($role) 0]] - [$die yMin]) / [$die dy]}]
      check row_$role [expr {[llength $bottoms] == 1 && $centre >= $low && $centre <= $high}] \
        [format "%d rows, centre at %.3f of the height" [llength $bottoms] $centre]
    }
    completion_between {
      # The group's centre lies between the two ports' tag tables.
      lassign $arguments tag first second
      set group [concat {*}[lmap role [lrange $arguments 3 end] {set roles($role)}]]
      set ports [by_index $tag $roles($tag)]
      set west [centre_x [lindex $ports $first]]
      set east [centre_x [lindex $ports $second]]
      set centre [expr {[tcl::mathop::+ {*}[lmap inst $group {centre_x $inst}]] / double([llength $group])}]
      check completion_between [expr {$centre > $west && $centre < $east}] [format "%d macros centred at %.3f um, tag tables %d and %d at %.3f and %.3f um" \
        [llength $group] [expr {$centre / $dbu}] $first $second [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
    }
    default {
      error "macro order rule not understood: $rule"
    }
  }
}

# Rows keep out of every macro halo.
set intruding 0
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {![[$inst getMaster] isBlock] || $halo eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  set pin_side [expr {[pin_side $inst] eq "east" ? [$halo xMax] : [$halo xMin]}]
  check halo_pin_side [expr {abs($pin_side - $floorplan(halo_pin) * $dbu) < 1}] "[$inst getName] [expr {double($pin_side) / $dbu}] um"
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr intruding
    }
  }
}
check halo_rows [expr {$intruding == 0}] "$intruding rows inside macro halos"

# PINS
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set wrong {}
set wrong_layers {}
set reserved_pins {}
set extents {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes 0
  set side_fault ""
  set layer_fault ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$box getTechLayer] getName]
      if {$side_fault eq ""} {
        set side_fault [pin_side_fault $name $coordinates $die_box $dbu]
      }
      if {$layer_fault eq ""} {
        set layer_fault [pin_layer_fault $name $layer]
      }
      if {$layer in $overlay(reserved_layers)} {
        lappend reserved_pins "$name on $layer"
      }
      set port [fabric_port $name]
      if {$port >= 0} {
        dict lappend extents $port [fabric_extent $coordinates]
      }
    }
  }
  if {$shapes == 0} {
    lappend wrong "$name unplaced"
  }
  if {$side_fault ne ""} {
    lappend wrong $side_fault
  }
  if {$layer_fault ne ""} {
    lappend wrong_layers $layer_fault
  }
}
check pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [lrange $wrong 0 4] : "all ports on their edges"}]
check pin_layers [expr {[llength $wrong_layers] == 0}] \
  [expr {[llength $wrong_layers] ? "[llength $wrong_layers] pins, first [lrange $wrong_layers 0 4]" : "every signal pin on its layer"}]
check pin_reserved_layers [expr {[llength $reserved_pins] == 0}] \
  "[llength $reserved_pins] signal pins on $overlay(reserved_layers)[expr {[llength $reserved_pins] ? ", first [lrange $reserved_pins 0 4]" : ""}]"
foreach result [fabric_port_results $extents] {
  check {*}$result
}

# LAYERS
check signal_layers [expr {$route(signal_layers) eq "M1-M7" && $route(max_signal_layer) eq "M7"}] "$route(signal_layers), routed up to $route(max_signal_layer)"
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  check supply_pins_$net_name [expr {[dict keys $layers] eq $route(supply_pin_layer)}] "[dict keys $layers]"
}

# PADDING
# The masters are found again by the same query as the overlay, and the
# placement's padding command must name exactly these.
set padded {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    dict set padded [get_property $cell name] 1
  }
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= $overlay(padding_min_signal_pins)} {
      dict set padded [$master getName] 1
    }
  }
}
set file [open $padding_file]
set text [read $file]
close $file
set listed {}
set sites ""
regexp {\-masters \{([^\}]*)\}} $text -> listed
regexp {\-left (\d+) \-right (\d+)} $text -> left right
check padding_masters [expr {[lsort $listed] eq [lsort [dict keys $padded]] && [llength $listed] > 0}] "[llength $listed] listed, [dict size $padded] by query"
check padding_sites [expr {[info exists left] && $left == $overlay(padding_sites) && $right == $overlay(padding_sites)}] "left and right"

# RESERVED TRACKS
foreach name $overlay(reserved_layers) {
  set layer [$tech findLayer $name]
  set track_grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set full [expr {$horizontal ? [$box dx] >= [$die dx] : [$box dy] >= [$die dy]}]
    if {$full} {
      dict set covered [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  set index 0
  foreach track $tracks {
    if {$index % $overlay(reserved_every) == 0 && ![dict exists $covered $track]} {
      incr missing
    }
    incr index
  }
  set wanted [expr {($index + $overlay(reserved_every) - 1) / $overlay(reserved_every)}]
  check reserved_$name [expr {$missing == 0 && [dict size $covered] == $wanted}] "[dict size $covered] of $index tracks kept free, $missing missing"
}

# SCAN
# Lockup latches are the scan stage's own and are counted with the chains.
set plain 0
set scan_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $scan(lockup_master)} {
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    continue
  }
  if {[$master findMTerm SE] eq "NULL"} {
    incr plain
  } elseif {![string match $spares(prefix)* [$inst getName]]} {
    incr scan_count
  }
}
check scan_flops [expr {$plain == 0 && $scan_count > 0}] "$scan_count scan flops, $plain plain flops"

# PORT NETS
# No output port's net is read inside the block.
set read_back {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend read_back [$bterm getName]
      break
    }
  }
}
check port_nets [expr {[llength $read_back] == 0}] "[llength $read_back] output port nets read inside[expr {[llength $read_back] ? ", first [lindex $read_back 0]" : ""}]"

# SPARE CELLS
# Every spare is fixed and has each input on its cluster's tie cell, the
# clock pins of its flops aside, which are on the clock port's net. The
# count and the reach are those that the spare stage was set to give.
set spare_cells 0
set design_cells 0
set loose 0
set untied 0
set clusters {}
set design_points {}
set clock_net [[$block findBTerm $spares(clock)] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $kit(tap) || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {![regexp "^$spares(prefix)(c\\d+)_" [$inst getName] -> cluster]} {
    incr design_cells
    lappend design_points [list $x $y]
    continue
  }
  incr spare_cells
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    incr loose
  }
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  set kind logic
  if {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_sequential]} {
    set kind flop
  } elseif {[string match TIE* [$master getName]]} {
    set kind tie
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted ${spares(prefix)}${cluster}_low
    if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
      set ok [expr {$net ne "NULL" && ([$net getName] eq [$clock_net getName] || [$net getSigType] eq "CLOCK"
        || [string match clk* [$net getName]])}]
    } else {
      set ok [expr {$net ne "NULL" && [$net getName] eq $wanted}]
    }
    if {!$ok} {
      incr untied
    }
  }
  dict lappend clusters $cluster [list $x $y $kind]
}
set share [expr {$design_cells > 0 ? 100.0 * $spare_cells / $design_cells : 0}]
check spare_share [expr {$share >= 1.0 && $share <= 2.5}] [format "%d spare cells in %d clusters, %.2f%% of %d placed cells" \
  $spare_cells [dict size $clusters] $share $design_cells]
check spare_fixed [expr {$spare_cells > 0 && $loose == 0}] "$loose spare cells not fixed"
check spare_ties [expr {$spare_cells > 0 && $untied == 0}] "$untied spare inputs off their cluster's tie cell or the clock"

set centres {}
dict for {cluster members} $clusters {
  set logic 0
  set flops 0
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member x y kind
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    switch $kind {
      logic { incr logic }
      flop { incr flops }
    }
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $logic $flops]
}
set reach [expr {$spares(reach) * $dbu}]
set short 0
set unreached 0
foreach point $design_points {
  lassign $point x y
  set logic 0
  set flops 0
  set nearest 1e12
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$distance <= $reach} {
      incr logic [lindex $centre 2]
      incr flops [lindex $centre 3]
    }
  }
  if {$nearest > $reach} {
    incr unreached
  }
  if {$logic < $spares(change_gates) || $flops < $spares(change_flops)} {
    incr short
  }
}
set covered [expr {[llength $design_points] > 0 ? 100.0 * ([llength $design_points] - $short) / [llength $design_points] : 0}]
check spare_reach [expr {[llength $centres] > 0 && $unreached == 0 && $covered >= $spares(covered_pct)}] \
  [format "%d placed cells without a cluster within %.1f um; %.1f%% with %d spare gates and %d spare flops within it" \
  $unreached $spares(reach) $covered $spares(change_gates) $spares(change_flops)]

# METAL REVISION
# Each revision bit has its two tie cells fixed side by side, at most two
# sites apart, each on a net of its own. Exactly one net has loads, it is
# driven by its tie alone, and it reaches the bit's read register through
# logic only.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set revision_faults {}
for {set bit 0} {$bit < $floorplan(revision_bits)} {incr bit} {
  set wrapper $floorplan(revision_wrapper)$bit
  set ties {}
  foreach {value master pin} [list low $kit(tie_low) L high $kit(tie_high) H] {
    set inst [$block findInst $wrapper.u_tie_$value]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend revision_faults "bit $bit: no $master $wrapper.u_tie_$value"
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend revision_faults "bit $bit: $value tie not fixed"
    }
    dict set ties $value [list $inst [[$inst findITerm $pin] getNet]]
  }
  if {[dict size $ties] != 2} {
    continue
  }
  lassign [dict get $ties low] low_inst low_net
  lassign [dict get $ties high] high_inst high_net
  if {$low_net eq "NULL" || $high_net eq "NULL" || $low_net eq $high_net} {
    lappend revision_faults "bit $bit: the ties have no nets of their own"
    continue
  }
  set low_box [$low_inst getBBox]
  set high_box [$high_inst getBBox]
  set gap [expr {max([$low_box xMin], [$high_box xMin]) - min([$low_box xMax], [$high_box xMax])}]
  if {[$low_box yMin] != [$high_box yMin] || $gap > 2 * $site_width} {
    lappend revision_faults "bit $bit: ties [expr {double($gap) / $site_width}] sites apart or in different rows"
  }
  set read {}
  foreach value {low high} {
    set net [lindex [dict get $ties $value] 1]
    set drivers 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        incr drivers
      } else {
        lappend loads $iterm
      }
    }
    if {$drivers != 1 || [llength [$net getBTerms]] > 0} {
      lappend revision_faults "bit $bit: net [$net getName] has $drivers drivers and [llength [$net getBTerms]] ports"
    }
    if {[llength $loads] > 0} {
      lappend read $value $loads
    }
  }
  if {[llength $read] != 2} {
    lappend revision_faults "bit $bit: [expr {[llength $read] / 2}] of the two tie nets have loads"
    continue
  }

  # Forward through logic cells, at most eight levels, to a register input
  set target "u_regs.read_hold\[$bit\]"
  set reached 0
  set front [lindex $read 1]
  set seen {}
  for {set level 0} {$level < 8 && [llength $front] > 0 && !$reached} {incr level} {
    set next {}
    foreach iterm $front {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$cell ne "" && [get_property $cell is_sequential]} {
        if {[string first $target $name] == 0 && [[$iterm getMTerm] getName] eq "D"} {
          set reached 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  if {!$reached} {
    lappend revision_faults "bit $bit: the [lindex $read 0] tie's net does not reach $target"
  }
}
check revision_ties [expr {[llength $revision_faults] == 0}] \
  "$floorplan(revision_bits) bits[expr {[llength $revision_faults] ? ", [llength $revision_faults] faults, first: [lindex $revision_faults 0]" : ", each pair fixed, abutted and reaching its read register"}]"

# CHAINS
# The hand-off file of the scan stage, traced from the netlist there.
set chains_file [file join [file dirname $def] wou_scan_chains.txt]
set lengths {}
set bad_ends 0
set bad_lockups 0
set on_chains 0
if {[file readable $chains_file]} {
  set file [open $chains_file]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      chain {
        lappend lengths [lindex $line 7]
        set clocks [llength [split [lindex $line 9] ,]]
        set lockups 0
      }
      flop {
        incr on_chains
        set last [lindex $line 4]
      }
      lockup {
        incr lockups
      }
      end {
        if {[string match $scan(not_last) $last]} {
          incr bad_ends
        }
        if {$lockups != $clocks - 1 || $lockups > 1} {
          incr bad_lockups
        }
      }
    }
  }
  close $file
}
check chain_count [expr {[llength $lengths] == $scan(chains)}] "[llength $lengths] chains in $chains_file"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check chain_balance [expr {$spread <= 1}] "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
check chain_flops [expr {$on_chains == $scan_count}] "$on_chains of $scan_count scan flops on chains"
check chain_ends [expr {$bad_ends == 0}] "$bad_ends chains end on a synchronizer's first stage"
check chain_lockups [expr {$bad_lockups == 0}] "$bad_lockups chains change clock without exactly one lockup latch"

if {[llength $failures] > 0} {
  error "floorplan check failed: [lsort -unique $failures]"
}
puts "floorplan check passed"
