source [file join [file dirname [info script]] config.tcl]

# The placed design is drawn unless PICTURE_DEF and PICTURE_PNG name another.
set def $flow(build)/place/wou_place.def
set png $flow(build)/place/wou_place.png
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
  set png $::env(PICTURE_PNG)
}

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $def
file delete $png

# The supply grid covers a routed design, so it is left out of the picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $png
if {![file exists $png]} {
  error "no picture written"
}
