source [file join [file dirname [info script]] config.tcl]
set out $flow(build)/place

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
read_def $out/wou_place.def
save_image -resolution 0.1 $out/wou_place.png
if {![file exists $out/wou_place.png]} {
  error "no picture written"
}
