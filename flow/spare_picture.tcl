source [file join [file dirname [info script]] config.tcl]

foreach name {PICTURE_DEF PICTURE_CELLS PICTURE_SPARES} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS WITHOUT WIRES
# Wires and routing obstructions would cover the cells, so this session's
# copy of the design keeps its cells and macros alone.
foreach net [$block getNets] {
  odb::dbNet_destroy $net
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] getName] eq $kit(tap)} {
    odb::dbInst_destroy $inst
  }
}

set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {0.2 * $dbu}]
proc draw {png area resolution} {
  set settings [gui::DisplayControlMap]
  foreach name {Misc/Instances/Names Misc/Instances/Pins {Misc/Instances/Pin Names}} {
    $settings set $name false
  }
  file delete $png
  gui::save_image $png {*}$area 0 $resolution $settings
  if {![file exists $png]} {
    error "no picture written to $png"
  }
}
draw $::env(PICTURE_CELLS) $area $resolution

# SPARE CLUSTERS
# Each cluster's extent, widened by 2 um, as a rectangle in the picture's
# pixels (origin at the top left) for the drawing step that follows.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp "^$spares(prefix)(c\\d+)_" [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $clusters] == 0} {
  error "no spare cluster found"
}
set margin [expr {2 * $dbu}]
set boxes [open $::env(PICTURE_SPARES) w]
dict for {cluster shapes} $clusters {
  set x0 [expr {[tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 0}]] - $margin - [$die xMin]}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]] - $margin - [$die yMin]}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]] + $margin - [$die xMin]}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]] + $margin - [$die yMin]}]
  set height [expr {[$die dy]}]
  puts $boxes [format "rectangle %d,%d %d,%d" [expr {round($x0 / $resolution)}] [expr {round(($height - $y1) / $resolution)}] \
    [expr {round($x1 / $resolution)}] [expr {round(($height - $y0) / $resolution)}]]
}
close $boxes
puts "drawn: [dict size $clusters] spare clusters"
