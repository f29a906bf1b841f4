source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] wires.tcl]
set_thread_count $flow(threads)
set input $flow(build)/cts
set out $flow(build)/route
file mkdir $out

# READ
define_corners {*}$cts(corners)
foreach corner $cts(corners) {
  foreach lib $kit(libs,$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $input/wou_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source $kit(rc)
set_dont_use $kit(dont_use)
source $flow(build)/floorplan/padding.tcl

# LAYERS
# Signals on M2 to M7 with pin access on M1, clock nets above the leaf
# level on the overlay's clock layers. The reserved tracks of M6 and M7 are
# routing obstructions in the database, so no setting is needed for them.
set_routing_layers -signal $route(min_signal_layer)-$route(max_signal_layer) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(min_signal_layer)-$route(max_signal_layer) $route(layer_adjustment)

# GLOBAL ROUTE
# Overflow stops the run here.
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# The constraints are read again with the global route's wires, so that the
# port budgets count from the register at the mean arrival with wires, as
# sign-off's do.
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -global_routing

# ANTENNAS
# The PDK's LEF has no antenna rules, so the check is expected to be clean
# and a violation stops the run rather than being repaired blindly.
check_antennas -report_file $out/antenna_global.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0} {
  error "$antenna_nets antenna violations at global route"
}

# TIMING REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)
repair_design -slew_margin $electrical(slew_margin) -cap_margin $electrical(cap_margin)
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.rpt
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
estimate_parasitics -global_routing

write_slack $out/global_timing.rpt
report_design_area >> $out/global_timing.rpt
report_checks -path_delay max -corner [lindex $cts(corners) 0] -group_path_count 10 -digits 1 > $out/global_worst_setup.rpt
puts [read [open $out/global_timing.rpt]]
write_db $out/5_1_global.odb
write_def $out/5_1_global.def

# Detailed routing starts only when setup at global route is nearly met.
lassign [corner_slack] setup_slack setup_total hold_slack hold_total
if {$setup_slack < -$route(setup_miss_allowed) || $hold_slack < -$route(hold_miss_allowed)} {
  error [format "slack at global route %.1f ps setup, %.1f ps hold: detailed routing not started" $setup_slack $hold_slack]
}

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $route(min_signal_layer) \
  -top_routing_layer $route(max_signal_layer) -verbose 1
set clock_reroutes [reroute_clock_faults $block $scan(clock_ports) $overlay(clock_layers) $rules(pin_access) $out/drc_clock.rpt]
set violations [detailed_route_num_drvs]
check_antennas -report_file $out/antenna_detailed.rpt
set antenna_nets [ant::antenna_violation_count]

write_db $out/5_2_route.odb
write_def $out/5_2_route.def

# REPORTS
# Parasitics are extracted after the checkpoint is written, because the
# extraction drops the router's patches.
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $out/5_2_route.spef
source [file join [file dirname [info script]] constraints.tcl]
foreach corner $cts(corners) {
  read_spef -corner $corner $out/5_2_route.spef
}
write_slack $out/timing.rpt
report_checks -path_delay max -corner [lindex $cts(corners) 0] -group_path_count 10 -digits 1 > $out/worst_setup.rpt
report_checks -path_delay min -corner [lindex $cts(corners) end] -group_path_count 10 -digits 1 > $out/worst_hold.rpt
report_wire_length -summary > $out/wire_length.rpt
set report [open $out/route.rpt w]
puts $report "clock nets routed again on the clock layers: $clock_reroutes"
puts $report "router violations: $violations"
puts $report "antenna violations: $antenna_nets"
close $report
puts [read [open $out/route.rpt]]
puts [read [open $out/timing.rpt]]
if {$violations > 0 || $antenna_nets > 0} {
  error "routing left $violations violations and $antenna_nets antenna violations, see $out/drc.rpt"
}
