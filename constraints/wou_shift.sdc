source /opt/signoff/sdc.tcl

# TESTER CLOCK
# Times are in ps and capacitances in fF, the units of the PDK's Liberty.
# One tester clock drives both clock pins, so the two domains are timed
# together and the register port holds no crossing in this mode.
create_clock -name test_clk -period 10000 [get_ports {clk reg_clk}]
set_clock_uncertainty -setup 35 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# The layout sources this file again once the clock tree is built, with
# ::clock_tree_built set to 1. Port delays then count from the mean clock
# arrival at the registers (at_mean_arrival gives a reference pin).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Shift holds scan_en high, which also opens every clock gate, and test_mode
# high, which takes both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get 10% each way.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# PORTS
# Every port, the scan chain ends and the resets included, has 3.0 ns
# outside the block on the tester clock.
set tester_arrival [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$tester_arrival -max 3000 $inputs
set_input_delay {*}$tester_arrival -min 0 $inputs
set_output_delay {*}$tester_arrival -max 3000 $outputs
set_output_delay {*}$tester_arrival -min 0 $outputs

# RESET SYNCHRONIZERS
# With scan_en held high every scan flop loads its scan input, so the first
# synchronizer stage never samples the reset pin in this mode, and test_mode
# takes the resets around the synchronizers anyway. The hold check from the
# pin to that stage's D input therefore guards nothing.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [get_pins u_*_reset_sync.sync_stage1*/D]

# REGISTER PORT CROSSING
# In functional mode these registers sit on either side of an asynchronous
# crossing that has no hold check. Here both clocks are the tester clock,
# but scan_en is high, so the receiving flops load their scan inputs and
# never sample D. Their D-pin hold checks guard nothing in this mode.
set_false_path -hold -from [get_cells {u_regs.hold_* u_regs.read_hold*}] -to [get_pins {u_regs.core_*/D u_regs.reg_rdata*/D}]
