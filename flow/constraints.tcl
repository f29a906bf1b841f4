# Constraints of the layout stages after placement. The caller sets
# ::clock_tree_built before sourcing this file.

# An object query in the SDC that matches nothing stops the run, so that a
# constraint never silently drops out.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {![file readable $flow(sdc)]} {
  error "constraints missing: $flow(sdc)"
}
read_sdc $flow(sdc)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename sdc_$command $command
}

# The functional constraints hold scan_en low. The layout lets it float, so
# that each path from a flop to the next flop's SI is timed as well and gets
# its hold repair from the same passes as the functional paths.
unset_case_analysis [get_ports scan_en]

# Shift mode times the register port's crossings as paths of one tester
# clock, but the functional constraints drop hold between clk and reg_clk.
# The layout restores that hold check, so that it repairs the crossings
# too. Both clocks have an edge at time zero, which gives the hold check of
# shift mode.
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The functional constraints give the scan inputs 470 ps maximum and 0
# minimum. The layout states the minimum again, shift mode's 0 against the
# main clock's mean arrival, so that hold repair also covers each scan_in
# pin's path to the first flop of its chain.
set_input_delay {*}[at_mean_arrival [lindex $scan(clock_ports) 0]] -min 0 [get_ports scan_in*]
