source [file join [file dirname [info script]] config.tcl]

foreach name {PICTURE_DEF PICTURE_TREE PICTURE_TRUNK} {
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

# CLOCK OBJECTS ONLY
# The viewer without a window takes few display settings, so everything
# but the clock nets, the cells on them and the macros is taken out of this
# session's copy of the design. The routing obstructions go too, or the
# reserved tracks of M6 and M7 would cover the die.
set keep {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" || [[$inst getMaster] isBlock]} {
      dict set keep [$inst getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    odb::dbNet_destroy $net
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
puts "drawn: [llength [$block getInsts]] instances, [llength [$block getNets]] clock nets"

# PICTURES
# One with every clock wire, one with M6 and M7 alone, where the trunk and
# the upper levels of the tree run.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {0.2 * $dbu}]
set hidden {Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Pin\ Names}
foreach {png layers} [list $::env(PICTURE_TREE) {} $::env(PICTURE_TRUNK) {M1 M2 M3 M4 M5 M8 M9}] {
  set settings [gui::DisplayControlMap]
  foreach name $hidden {
    $settings set $name false
  }
  foreach layer $layers {
    $settings set Layers/$layer false
  }
  file delete $png
  gui::save_image $png {*}$area 0 $resolution $settings
  if {![file exists $png]} {
    error "no picture written to $png"
  }
}
