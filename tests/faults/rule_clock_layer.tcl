source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]
source [file join $flow(root) flow clock_nets.tcl]
source [file join $flow(root) flow wires.tcl]

set final $flow(build)/final
read_db $final/wou.odb
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M2 UNDER A CLOCK TRUNK
# A 4 um piece of M2 is added under the middle of the first trunk wire that
# runs 20 um or more on a clock layer, away from the pins at its ends.
set trunk NULL
foreach pair [clock_nets $block $scan(clock_ports)] {
  lassign $pair net kind
  if {$kind ne "trunk"} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer in $overlay(clock_layers) && max($x1 - $x0, $y1 - $y0) >= 20 * $dbu} {
      set trunk $net
      break
    }
  }
  if {$trunk ne "NULL"} {
    break
  }
}
if {$trunk eq "NULL"} {
  error "no clock trunk wire of 20 um found"
}
set x [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2}]
set half [expr {2 * $dbu}]

# The piece is drawn as a wire of its own and appended to the trunk's wire.
set scratch [odb::dbNet_create $block fault_scratch]
set wire [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {$x - $half}] $y
$encoder addPoint [expr {$x + $half}] $y
$encoder end
[$trunk getWire] append $wire
odb::dbNet_destroy $scratch
puts [format "fault: M2 piece on %s at (%.3f %.3f)" [$trunk getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

write_db $final/wou.odb
write_def $final/wou.def
