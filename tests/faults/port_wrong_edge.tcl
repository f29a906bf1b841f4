source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set scan_dir $flow(build)/scan
read_db $scan_dir/wou_scan.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set die [$block getDieArea]

# PORT 2 ON THE EAST EDGE
# deliberate test bug: every m2_axi_ pin moves onto the east edge, on the
# horizontal pin layer, one pin every second track north from the middle
# of the edge, each as long as its own shape was.
set layer [$tech findLayer $floorplan(pin_hor_layer)]
set tracks [[$block findTrackGrid $layer] getGridY]
set half_width [expr {[$layer getWidth] / 2}]
set index [lsearch -sorted -integer -bisect $tracks [expr {([$die yMin] + [$die yMax]) / 2}]]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match m2_axi_* [$bterm getName]]} {
    continue
  }
  set length 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set length [expr {max($length, [$box dx], [$box dy])}]
    }
    odb::dbBPin_destroy $bpin
  }
  set y [lindex $tracks $index]
  if {$y eq "" || $length == 0} {
    error "no track left or no shape for [$bterm getName]"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $length}] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  $bpin setPlacementStatus PLACED
  incr index 2
  incr moved
}
if {$moved == 0} {
  error "no m2_axi_ pins found"
}
puts "fault: $moved m2_axi_ pins moved onto the east edge on [$layer getName]"

write_db $scan_dir/wou_scan.odb
write_def $scan_dir/wou_scan.def
