source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $flow(threads)

foreach name {VIEW_DB VIEW_CORNER VIEW_SDC VIEW_SPEF VIEW_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
foreach file [list $::env(VIEW_DB) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file readable $file]} {
    error "input missing: $file"
  }
}

# One corner a session, since with several loaded every view would take
# the slow corner's clock-to-output.
read_db $::env(VIEW_DB)
foreach lib $kit(libs,$corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The port delays count from the register at the mean clock arrival, which
# the constraints can only find with the wires annotated, so they are read
# again, and the parasitics after them for the output loads.
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# A Liberty model, or the constraints with every port delay and clock
# arrival resolved for this layout, for a tool that cannot source the
# sign-off helper
switch [file extension $::env(VIEW_RESULT)] {
  .lib {
    set library wou_$corner
    if {[info exists ::env(VIEW_LIBRARY)]} {
      set library $::env(VIEW_LIBRARY)
    }
    write_timing_model -library_name $library -cell_name wou $::env(VIEW_RESULT)
  }
  .sdc {
    write_sdc $::env(VIEW_RESULT)
  }
  default {
    error "unknown view $::env(VIEW_RESULT)"
  }
}
