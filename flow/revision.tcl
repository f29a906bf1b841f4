source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)
set out $flow(build)/floorplan

read_db $out/3_overlay.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PAIRS
# Each metal revision bit has a tie cell of either value, found by the
# wrapper's instance path. Exactly one of the two nets has loads.
set pairs {}
for {set bit 0} {$bit < $floorplan(revision_bits)} {incr bit} {
  set wrapper $floorplan(revision_wrapper)$bit
  set pair {}
  foreach {value master pin} [list low $kit(tie_low) L high $kit(tie_high) H] {
    set inst [$block findInst $wrapper.u_tie_$value]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "revision bit $bit: no $master named $wrapper.u_tie_$value"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "revision bit $bit: $wrapper.u_tie_$value has no net"
    }
    lappend pair $inst $net
  }
  lappend pairs $bit $pair
}

# NET NAMES AND PROTECTION
# Each tie keeps a net of its own under the wrapper's name, so that a
# metal-only change finds both by name. Neither cell nor net may be
# buffered, resized or shared by later repair.
foreach {bit pair} $pairs {
  lassign $pair low_inst low_net high_inst high_net
  if {$low_net eq $high_net} {
    error "revision bit $bit: both ties on one net"
  }
  set loaded 0
  foreach {value net} [list low $low_net high $high_net] {
    set name $floorplan(revision_wrapper)$bit.tie_$value
    if {[$net getName] ne $name} {
      if {[$block findNet $name] ne "NULL"} {
        error "revision bit $bit: net name $name is taken"
      }
      $net rename $name
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      incr loaded
    }
    $net setDoNotTouch 1
  }
  if {$loaded != 1} {
    error "revision bit $bit: $loaded of its two tie nets have loads, expected exactly one"
  }
  $low_inst setDoNotTouch 1
  $high_inst setDoNotTouch 1
}

# PLACEMENT
# The pairs go in consecutive rows above the register port, each pair
# abutted (low, then high). A pair slides east by whole sites until it
# overlaps no cell placed before it, such as a tap.
set rdata_x {}
foreach bterm [$block getBTerms] {
  if {[string match reg_rdata* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend rdata_x $x
  }
}
if {[llength $rdata_x] == 0} {
  error "no reg_rdata pin is placed"
}
set centre_x [expr {int([tcl::mathop::+ {*}$rdata_x] / [llength $rdata_x])}]
set rise [expr {round($floorplan(revision_rise) * $dbu)}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $rise && [$box xMin] <= $centre_x && [$box xMax] > $centre_x} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] < $floorplan(revision_bits)} {
  error "fewer than $floorplan(revision_bits) rows above the register port at x [expr {double($centre_x) / $dbu}] um"
}

set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set report [open $out/revision.rpt w]
set row_index 0
foreach {bit pair} $pairs {
  lassign $pair low_inst low_net high_inst high_net
  lassign [lindex $rows $row_index] y row
  incr row_index
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + (($centre_x - $origin_x) / $site_width) * $site_width}]
  set width [expr {[[$low_inst getMaster] getWidth] + [[$high_inst getMaster] getWidth]}]
  set height [[$low_inst getMaster] getHeight]
  set row_end [[$row getBBox] xMax]
  while 1 {
    if {$x + $width > $row_end} {
      error "revision bit $bit: no room in the row at y [expr {double($y) / $dbu}] um"
    }
    set clear 1
    foreach box $placed_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x + $width && $bx1 > $x && $by0 < $y + $height && $by1 > $y} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    incr x $site_width
  }
  $low_inst setOrient [$row getOrient]
  $low_inst setLocation $x $y
  $low_inst setPlacementStatus FIRM
  set high_x [expr {$x + [[$low_inst getMaster] getWidth]}]
  $high_inst setOrient [$row getOrient]
  $high_inst setLocation $high_x $y
  $high_inst setPlacementStatus FIRM
  lappend placed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set read [expr {[llength [$low_net getITerms]] > 1 ? "low" : "high"}]
  puts $report [format "bit %d  %-34s %-34s at %8.3f %8.3f um, reads %s" $bit [$low_inst getName] [$high_inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $read]
}
close $report
puts [read [open $out/revision.rpt]]

write_db $out/3_revision.odb
