source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]

set final $flow(build)/final
read_db $final/wou.odb
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M6 ON A RESERVED TRACK
# The reserved track nearest the middle of the die gets a 5 um piece of M6
# of the s_axi_awvalid net.
set layer [$tech findLayer M6]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set middle [expr {[llength $tracks] / 2 / $overlay(reserved_every) * $overlay(reserved_every)}]
set track [lindex $tracks $middle]
set half [expr {5 * $dbu / 2}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
if {$horizontal} {
  set points [list [expr {$centre_x - $half}] $track [expr {$centre_x + $half}] $track]
} else {
  set points [list $track [expr {$centre_y - $half}] $track [expr {$centre_y + $half}]]
}
set net [[$block findBTerm s_axi_awvalid] getNet]
if {[$net getWire] eq "NULL"} {
  error "[$net getName] has no wire"
}

# The piece is drawn as a wire of its own and appended to the net's wire.
set scratch [odb::dbNet_create $block fault_scratch]
set wire [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [lindex $points 0] [lindex $points 1]
$encoder addPoint [lindex $points 2] [lindex $points 3]
$encoder end
[$net getWire] append $wire
odb::dbNet_destroy $scratch
puts [format "fault: M6 piece of %s on reserved track %d at %.3f um" [$net getName] $middle [expr {double($track) / $dbu}]]

write_db $final/wou.odb
write_def $final/wou.def
