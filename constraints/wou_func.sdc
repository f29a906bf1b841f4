source /opt/signoff/sdc.tcl

# CORE CLOCK
# Times are in ps and capacitances in fF, the units of the PDK's Liberty.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER PORT CLOCK
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# The layout sources this file again once the clock tree is built, with
# ::clock_tree_built set to 1. Port delays then count from the mean clock
# arrival at the registers (at_mean_arrival gives a reference pin).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS
# Scan shift and the reset synchronizer bypass are used only on the tester,
# so functional timing holds both pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# HOST SLAVE
set core_arrival [at_mean_arrival clk]
set host_inputs [get_ports {s_axi_awvalid s_axi_awid* s_axi_awaddr* s_axi_awlen* s_axi_awsize* s_axi_awburst* s_axi_awuser* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_wlast s_axi_bready}]
set host_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bid* s_axi_bresp*}]
set_input_delay {*}$core_arrival -max 470 $host_inputs
set_input_delay {*}$core_arrival -min 0 $host_inputs
set_output_delay {*}$core_arrival -max 470 $host_outputs
set_output_delay {*}$core_arrival -min 0 $host_outputs

# FABRIC MASTERS
set fabric_inputs {}
set fabric_outputs {}
foreach port {0 1 2 3} {
    lappend fabric_inputs {*}[get_ports "m${port}_axi_awready m${port}_axi_wready m${port}_axi_bvalid m${port}_axi_bid* m${port}_axi_bresp*"]
    lappend fabric_outputs {*}[get_ports "m${port}_axi_awvalid m${port}_axi_awid* m${port}_axi_awaddr* m${port}_axi_awlen* m${port}_axi_wvalid m${port}_axi_wdata* m${port}_axi_wstrb* m${port}_axi_wlast m${port}_axi_bready"]
}
set_input_delay {*}$core_arrival -max 590 $fabric_inputs
set_input_delay {*}$core_arrival -min 0 $fabric_inputs
set_output_delay {*}$core_arrival -max 590 $fabric_outputs
set_output_delay {*}$core_arrival -min 0 $fabric_outputs

# REGISTER PORT
set register_arrival [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_arrival -max 2200 $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max 2200 $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# SCAN PINS
# In functional mode the chains still run from scan_in to scan_out, but
# nothing outside uses them. They get the host side's budget so that their
# wires stay short and the tester's shift paths are not left untimed.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival clk] -max 470 $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max 470 $scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_outputs

# RESETS
# Each reset pin is asynchronous and meets only its own two-flop synchronizer.
# The bound of one period of that clock keeps the pin's wire short, and hold
# is not checked because the synchronizer absorbs any arrival time.
# The pins get an arrival at the clock edge, because a path that starts at a
# port with no input delay is reported unconstrained and the maximum delay
# would not bind. The maximum delay still replaces the clock relation.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -max 2200 [get_ports reg_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 5000
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER PORT CROSSING
# Request and acknowledge pass two-flop synchronizers, and the held address,
# write data and read data are stable while they are sampled. One core
# period bounds every crossing wire, so the first stage sees a settled level
# and held data arrive before the synchronized strobe. Hold is meaningless
# between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
