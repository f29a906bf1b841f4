source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $flow(threads)

foreach name {VIEW_DB VIEW_OUT VIEW_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(VIEW_DB)]} {
  error "input missing: $::env(VIEW_DB)"
}
set rc_rules $kit(dir)/rcx_patterns.rules
if {![file readable $rc_rules]} {
  error "extraction rules missing: $rc_rules"
}

read_db $::env(VIEW_DB)

# The platform gives M8 and M9 no resistance. They carry only the supply
# mesh, and take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The PDK's rules hold one model, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rc_rules
foreach corner $::env(VIEW_CORNERS) {
  write_spef $::env(VIEW_OUT)/wou_$corner.spef
}
