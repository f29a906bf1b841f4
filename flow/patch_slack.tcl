source [file join [file dirname [info script]] config.tcl]
set_thread_count $flow(threads)

foreach name {PATCH_SLACK_DEF PATCH_SLACK_SPEF PATCH_SLACK_SDC PATCH_SLACK_NETS PATCH_SLACK_OUT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "PATCH_SLACK_OUT"} {
    error "$name is not set or names no file"
  }
}

# READ
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
  read_lef $lef
}
foreach lib $kit(libs,SS) {
  read_liberty $lib
}
read_def $::env(PATCH_SLACK_DEF)
read_spef $::env(PATCH_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATCH_SLACK_SDC)

# SLACK OF EACH NET
# The worst setup slack of the paths through the net's driver pin, or
# through its input port.
set list [open $::env(PATCH_SLACK_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
set out [open $::env(PATCH_SLACK_OUT).part w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "net $name is not in the base"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
  }
  if {[llength $drivers] != 1} {
    error "net $name has [llength $drivers] drivers"
  }
  set slack [get_property $drivers slack_max]
  puts $out "$name $slack"
}
close $out
file rename -force $::env(PATCH_SLACK_OUT).part $::env(PATCH_SLACK_OUT)
puts "slack of [llength $names] nets in $::env(PATCH_SLACK_OUT)"
