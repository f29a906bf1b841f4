source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
source [file join $flow(root) flow bands.tcl]

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  error "input missing: [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : {CHECK_DEF is not set}}]"
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill cells would count as used area, so they are taken out of this
# session's copy before the bands are measured. Nothing is written back.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts "fill cells left out: $fillers"
puts [format "core %.1f um2, macros %.1f um2, standard cells %.1f um2" $core_area $macro_area $cell_area]
puts [format "utilization of the core %.1f%%, standard cells in the free rows %.1f%%" \
  [expr {100.0 * ($macro_area + $cell_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}]]

# DENSITY PER BAND
set limit $place(band_density_limit)
set over {}
puts [format "%-22s %10s %10s %8s" band "cells um2" "free um2" density]
dict for {band figures} [band_density $block] {
  lassign $figures used free density
  puts [format "%-22s %10.1f %10.1f %7.1f%%" $band $used $free [expr {100.0 * $density}]]
  if {$density > $limit} {
    lappend over $band
  }
}
if {[llength $over] > 0} {
  puts "FAIL density over [expr {100.0 * $limit}]% in [join $over {, }]"
  error "band density over the limit"
}
puts "every band at or below [expr {100.0 * $limit}]%"
