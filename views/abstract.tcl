source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
set_thread_count $flow(threads)

foreach name {VIEW_DB VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(VIEW_DB)]} {
  error "input missing: $::env(VIEW_DB)"
}

read_db $::env(VIEW_DB)
write_abstract_lef $::env(VIEW_OUT)/wou.lef
write_verilog $::env(VIEW_OUT)/wou.v
write_verilog -include_pwr_gnd $::env(VIEW_OUT)/wou_power.v
