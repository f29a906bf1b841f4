source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]
source [file join $flow(root) flow bands.tcl]

set final $flow(build)/final
read_db $final/wou.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS MOVED INTO ONE BAND
# Cells of a quarter of the target band's free area move there, which lifts
# its density by 25 points. Fill cells count as used area in this session.
# The cells come from the east band into the west band, or from the two
# bands that DENSITY_BANDS names.
set source_band east_band
set target_band west_band
if {[info exists ::env(DENSITY_BANDS)]} {
  lassign $::env(DENSITY_BANDS) source_band target_band
}
set bands [floorplan_bands $block]
foreach band [list $source_band $target_band] {
  if {![dict exists $bands $band]} {
    error "no band $band among [dict keys $bands]"
  }
}
lassign [dict get $bands $source_band] source_x0 source_x1 source_y0 source_y1
lassign [dict get $bands $target_band] target_x0 target_x1 target_y0 target_y1
set free [lindex [dict get [band_density $block] $target_band] 1]
set wanted [expr {0.25 * $free * $dbu * $dbu}]
set moved_area 0.0
set moved 0
foreach inst [$block getInsts] {
  if {$moved_area >= $wanted} {
    break
  }
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $source_x0 || $x >= $source_x1 || $y < $source_y0 || $y >= $source_y1} {
    continue
  }
  set new_y [$box yMin]
  if {$y < $target_y0 || $y >= $target_y1} {
    set new_y [expr {($target_y0 + $target_y1 - [$box dy]) / 2}]
  }
  $inst setLocation [expr {($target_x0 + $target_x1 - [$box dx]) / 2}] $new_y
  set moved_area [expr {$moved_area + double([$box dx]) * [$box dy]}]
  incr moved
}
if {$moved_area < $wanted} {
  error "only [expr {$moved_area / $dbu / $dbu}] um2 found in $source_band"
}
puts [format "fault: %d cells (%.1f um2) moved from %s into %s" $moved [expr {$moved_area / $dbu / $dbu}] $source_band $target_band]

write_db $final/wou.odb
write_def $final/wou.def
