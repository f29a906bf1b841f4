source [file join [file dirname [info script]] config.tcl]

foreach name {PICTURE_DEF PICTURE_NETS PICTURE_WHOLE PICTURE_ZOOM PICTURE_BOXES} {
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
set die [$block getDieArea]

set changed [dict create]
set list [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# THE PATCH ALONE
# Only the rerouted nets keep their wires; fillers, taps and obstructions
# would cover the cells.
set box_x0 [$die xMax]
set box_y0 [$die yMax]
set box_x1 [$die xMin]
set box_y1 [$die yMin]
set used {}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]]} {
    odb::dbNet_destroy $net
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set box_x0 [expr {min($box_x0, [$box xMin])}]
    set box_y0 [expr {min($box_y0, [$box yMin])}]
    set box_x1 [expr {max($box_x1, [$box xMax])}]
    set box_y1 [expr {max($box_y1, [$box yMax])}]
    set inst [$iterm getInst]
    if {[string match $spares(prefix)* [$inst getName]] && ![string match $spares(prefix)*_low [$net getName]]} {
      dict set used [$inst getName] $inst
    } elseif {![string match $spares(prefix)* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
      dict set used [$inst getName] $inst
    }
  }
}
if {[dict size $used] == 0} {
  error "no used spare cell or revision tie on the rerouted nets"
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] getName] eq $kit(tap)} {
    odb::dbInst_destroy $inst
  }
}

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
proc microns {values} {
  lmap value $values {expr {$value / double($::dbu)}}
}

# Whole layout at 0.2 um a pixel, and the patch's area, 5 um wider each
# side, at 0.02 um a pixel
set margin [expr {5 * $dbu}]
set zoom [list [expr {max([$die xMin], $box_x0 - $margin)}] [expr {max([$die yMin], $box_y0 - $margin)}] \
  [expr {min([$die xMax], $box_x1 + $margin)}] [expr {min([$die yMax], $box_y1 + $margin)}]]
set whole_resolution [expr {0.2 * $dbu}]
set zoom_resolution [expr {0.02 * $dbu}]
draw $::env(PICTURE_WHOLE) [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] $whole_resolution
draw $::env(PICTURE_ZOOM) [microns $zoom] $zoom_resolution

# Rectangles in each picture's pixels (origin at the top left): the zoomed
# area in the whole layout, each used spare cell and revision tie in the zoom
set boxes [open $::env(PICTURE_BOXES) w]
lassign $zoom x0 y0 x1 y1
puts $boxes [format "whole rectangle %d,%d %d,%d" [expr {round(($x0 - [$die xMin]) / $whole_resolution)}] \
  [expr {round(([$die yMax] - $y1) / $whole_resolution)}] [expr {round(($x1 - [$die xMin]) / $whole_resolution)}] \
  [expr {round(([$die yMax] - $y0) / $whole_resolution)}]]
dict for {name inst} $used {
  set box [$inst getBBox]
  puts $boxes [format "zoom rectangle %d,%d %d,%d" [expr {round(([$box xMin] - $x0) / $zoom_resolution)}] \
    [expr {round(($y1 - [$box yMax]) / $zoom_resolution)}] [expr {round(([$box xMax] - $x0) / $zoom_resolution)}] \
    [expr {round(($y1 - [$box yMin]) / $zoom_resolution)}]]
}
close $boxes
puts "drawn: [dict size $changed] rerouted nets, [dict size $used] used spare cells and revision ties"
