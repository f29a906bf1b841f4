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
# One with every clock wire and clock cell, one with the scripted trunk
# alone: the pin's net, the repeater, centre and hub nets, their buffers,
# the taps and the clock gates they feed.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {0.2 * $dbu}]
proc draw {png area resolution} {
  set settings [gui::DisplayControlMap]
  foreach name {Misc/Instances/Names Misc/Instances/Pins {Misc/Instances/Pin Names} Blockages/Placement Blockages/Routing} {
    $settings set $name false
  }
  file delete $png
  gui::save_image $png {*}$area 0 $resolution $settings
  if {![file exists $png]} {
    error "no picture written to $png"
  }
}
draw $::env(PICTURE_TREE) $area $resolution

set trunk_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name eq [lindex $scan(clock_ports) 0] || [string match clk_trunk_* $name] || [string match clk_hub_* $name]} {
    dict set trunk_nets $name 1
  }
}
if {[dict size $trunk_nets] == 0} {
  error "no trunk net found"
}
set keep {}
dict for {name flag} $trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set keep [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $trunk_nets [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "trunk: [dict size $trunk_nets] nets, [llength [$block getInsts]] cells and macros"
draw $::env(PICTURE_TRUNK) $area $resolution
