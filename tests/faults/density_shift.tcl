source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]
source [file join $flow(root) flow bands.tcl]

set final $flow(build)/final
read_db $final/wou.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EAST BAND CELLS INTO THE WEST BAND
# Cells of a quarter of the west band's free area move there, which lifts
# its density by 25 points. Fill cells count as used area in this session.
set bands [floorplan_bands $block]
lassign [dict get $bands west_band] west_x0 west_x1
lassign [dict get $bands east_band] east_x0 east_x1
set free [lindex [dict get [band_density $block] west_band] 1]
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
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre < $east_x0 || $centre >= $east_x1} {
    continue
  }
  $inst setLocation [expr {($west_x0 + $west_x1 - [$box dx]) / 2}] [$box yMin]
  set moved_area [expr {$moved_area + double([$box dx]) * [$box dy]}]
  incr moved
}
if {$moved_area < $wanted} {
  error "only [expr {$moved_area / $dbu / $dbu}] um2 found in the east band"
}
puts [format "fault: %d cells (%.1f um2) moved from the east band into the west band" $moved [expr {$moved_area / $dbu / $dbu}]]

write_db $final/wou.odb
write_def $final/wou.def
