# Settings of the layout stages, sourced first by every stage script.

set flow(root) [file dirname [file dirname [file normalize [info script]]]]
set flow(build) $flow(root)/build/flow
set flow(top) wou
set flow(product) wou
set flow(netlist) $flow(build)/synth/wou.v
set flow(sdc) $flow(root)/constraints/wou_func.sdc

# Paths that make passes down
if {[info exists ::env(FLOW_NETLIST)]} {
  set flow(netlist) $::env(FLOW_NETLIST)
}
if {[info exists ::env(FLOW_SDC)]} {
  set flow(sdc) $::env(FLOW_SDC)
}
if {[info exists ::env(FLOW_BUILD)]} {
  set flow(build) $::env(FLOW_BUILD)
}
if {[info exists ::env(FLOW_PRODUCT)]} {
  set flow(product) $::env(FLOW_PRODUCT)
}

if {![info exists ::env(THREADS)]} {
  error "THREADS is not set"
}
set flow(threads) $::env(THREADS)

# PDK
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set"
}
set kit(dir) $::env(FLOW_HOME)/platforms/asap7
set kit(vt) {R L SL}
set kit(tech_lef) $kit(dir)/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) {}
foreach vt $kit(vt) {
  lappend kit(cell_lefs) $kit(dir)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set kit(macros) {fakeregfile_128x64 fakeregfile_64x64}
set kit(macro_lefs) {}
set kit(macro_libs) {}
foreach macro $kit(macros) {
  lappend kit(macro_lefs) $kit(dir)/lef/$macro.lef
  lappend kit(macro_libs) $kit(dir)/lib/NLDM/$macro.lib
}
set kit(tracks) $kit(dir)/openRoad/make_tracks.tcl
set kit(rc) $kit(dir)/setRC.tcl
set kit(site) asap7sc7p5t

# Liberty by corner; the macros have a typical view only
foreach corner {SS TT FF} {
  set kit(libs,$corner) {}
  foreach vt $kit(vt) {
    set dir $kit(dir)/lib/NLDM
    lappend kit(libs,$corner) $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend kit(libs,$corner) $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend kit(libs,$corner) $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
  }
  set kit(libs,$corner) [concat $kit(libs,$corner) $kit(macro_libs)]
}
foreach file [concat $kit(tech_lef) $kit(cell_lefs) $kit(macro_lefs) $kit(libs,SS) $kit(libs,FF) $kit(tracks) $kit(rc)] {
  if {![file readable $file]} {
    error "PDK file missing: $file"
  }
}
set kit(tap) TAPCELL_ASAP7_75t_R
set kit(tie_low) TIELOx1_ASAP7_75t_R
set kit(tie_high) TIEHIx1_ASAP7_75t_R
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
set kit(hold_cells) {*/HB1xp67_ASAP7* */HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}

# FLOORPLAN
# Outline, pins, macro arrangement and bands are the product's, below.
set floorplan(halo_pin) 2.0
set floorplan(halo_other) 0.54
# Abutted columns keep this gap, since the macros' obstructions reach their
# edges on M1 to M3 and the router needs metal spacing between them.
set floorplan(abut_gap) 0.108
set floorplan(manufacturing_grid) 0.001
set floorplan(tap_distance) 25
set floorplan(pin_hor_layer) M4
set floorplan(pin_ver_layer) M5
# Metal revision tie pairs, found by the wrapper's path
set floorplan(revision_wrapper) u_regs.u_revision_
set floorplan(revision_bits) 4

# OVERLAY
set overlay(padding_sites) 1
set overlay(padding_min_signal_pins) 4
set overlay(reserved_layers) {M6 M7}
set overlay(reserved_every) 4
set overlay(clock_layers) {M6 M7}

# RULE CHECK
# Lower-layer shapes of a clock net above the leaf level count as pin
# access where their whole length lies within this distance (um) of the
# net's pins. The router's access jogs reach about 0.9 um from a pin.
set rules(pin_access) 1.0

# POWER
# Most of the current is the macros' (about 7 mW each at the workload), so
# the macro straps and the M5 to M8 stacks carry the drop. A stack keeps its
# M6 and M7 landing pads between two reserved tracks. A chip net on a
# reserved track must keep the LEF's spacing table (0.072 um beside a pad)
# from them, so a stack has one row of cuts, which keeps its M6 pad 0.085 um
# from the reserved tracks on each side, and two columns.
set pdn(rail_layers) {M1 M2}
set pdn(strap_layer) M5
set pdn(strap_width) 0.12
set pdn(strap_pitch) 2.56
set pdn(mesh_layers) {M8 M9}
set pdn(mesh_width) 0.48
set pdn(mesh_pitch) 5.12
set pdn(top_width) 1.6
set pdn(top_pitch) 10.24
set pdn(stack_rows) 1
set pdn(stack_columns) 2
set pdn(stack_cut_pitch) 0.08
set pdn(reserved_clearance) 0.072
set pdn(macro_strap_width) 0.12
set pdn(macro_strap_pitch) 1.024
# Supply (V) and workload power (W) at the typical corner, for the drop estimate
set pdn(supply) 0.7
set pdn(workload_power) 0.175
set pdn(macro_power) {fakeregfile_128x64 3.0e-3 fakeregfile_64x64 2.0e-3}
set pdn(drop_limit) 0.02

# ROUTING
set route(signal_layers) M1-M7
set route(min_signal_layer) M2
set route(max_signal_layer) M7
# Clock nets above the leaf level, as the router takes them, on the
# overlay's clock layers. Leaf nets route as signals.
set route(clock_layers) M6-M7
set route(supply_pin_layer) M9
set route(layer_adjustment) 0.25
# Detailed routing starts only within these misses at global route (ps)
set route(setup_miss_allowed) 25
set route(hold_miss_allowed) 5
set route(filler_masters) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SPARE CELLS
# Clusters of unused cells for fixes in the metal layers alone, placed after
# global placement and fixed there. A change of spares(change_gates) gates
# and spares(change_flops) flops should find them within spares(reach) um,
# so clusters go where they bring the most placed cells up to spares(cover)
# clusters in reach, until spares(share) of the placed cells are spares.
# Every second cluster also holds a clock gate. All inputs are tied low
# through the cluster's own tie cell, and the flops' clock pins hang on clk,
# so a spare flop needs no new clock wiring.
set spares(prefix) spare_
set spares(share) 0.022
set spares(reach) 15.0
set spares(cover) 2
set spares(change_gates) 20
set spares(change_flops) 2
set spares(covered_pct) 90             ;# placed cells, percent, that must have them in reach
set spares(bin) 2.0                      ;# um, bins of placed cells
set spares(candidate) 6.0                ;# um, windows whose cell centre may take a cluster
set spares(cells) {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spares(gate_cells) {ICGx1_ASAP7_75t_R}
set spares(tie) TIELOx1_ASAP7_75t_R
set spares(clock) clk
set spares(max_spread) 4.0               ;# um from a cluster's target after legalization

# SCAN
# Chains start and end on the south edge. A lockup latch, open while its
# clock is low, sits where a chain passes from the first clock's flops to the
# second's. Flops whose name matches scan(not_last) never end a chain. Each
# chain's end reaches scan_out through an AND with test_mode, because the
# flops there have no reset.
set scan(chains) 16
set scan(clock_ports) {clk reg_clk}
set scan(lockup_master) DLLx1_ASAP7_75t_R
set scan(port_buffer) BUFx2_ASAP7_75t_R
set scan(not_last) {*sync_stage1*}
set scan(test_mode) test_mode
set scan(out_gate) AND2x2_ASAP7_75t_R
# Once the clock tree stands, each chain is stitched again down the tree
# (scan_reorder.tcl). Among branches or leaves of one node, one whose clock
# arrives later than the flop left costs this many um for each ps.
set scan(late_step_cost) 2.0

# CLOCK TREE
# SLVT buffers keep the insertion delay at the slow corner down, since the
# tree behind a clock gate spans up to half the die. Trunk and branch nets
# run on the clock layers of the overlay, so their wire estimate comes from
# those layers too.
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts(root_buffer) BUFx16f_ASAP7_75t_SL
set cts(macro_buffer) BUFx12f_ASAP7_75t_L
set cts(trunk_buffer) BUFx24_ASAP7_75t_SL
set cts(hub_buffer) BUFx24_ASAP7_75t_SL
# Cells at the root of each branch, fastest first. Branch balance steps an
# early branch down its ladder.
set cts(tap_ladder) {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set cts(gate_ladder) {ICGx3_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx1_ASAP7_75t_SL ICGx3_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_R}
set cts(trunk_step) 200                  ;# um between trunk repeaters
set cts(tap_sinks) 600                   ;# direct loads per tap
set cts(tap_span) 60                     ;# um along its band that one tap's registers may span
# The centre buffer sits at the middle of every tap, or level with the taps
# of the band named here. Registers are grouped by the bands listed in
# cts(bands), or by every band of the floorplan. Small gates are always
# grouped by every band.
set cts(centre_band) ""
set cts(bands) {}
# Gates of more than cts(small_gate_sinks) and at most this many registers
# hang on a hub of their own below the centre buffer (0: none).
set cts(deep_gate_sinks) 0
set cts(small_gate_sinks) 32             ;# registers of a gate that hangs on its band's gate tap
set cts(balance_rounds) 12
set cts(balance_reference) latest
# With the macros at the flops' median arrival, 644 of the 1,995 register-file
# inputs missed hold at FF before repair (worst -27.0 ps), while setup into
# the macros kept +146 ps at SS (run r09). Clocking them 40 ps early at SS
# clears most of those misses (295 left, worst -22.1 ps, run r14) and keeps
# the skew over registers and macros within its target. At 50 ps, branch
# balance after the macros hang on the tree left one register file 85 ps
# before the latest register (run r14).
set cts(macro_offset) 40
set cts(macro_reach) {25 50 100}
set cts(macro_tolerance) 10
# The register port's clock is delayed by SLVT buffers to 20 to 30 ps after
# the core clock's median at SS. The core clock's trunk wires shrink less
# than buffers do from SS to FF, and at the median the request synchronizer
# missed hold at FF in shift mode by 36 ps. A later clock would cut into
# the hold of the register port's inputs in shift mode.
set cts(delay_buffer) BUFx2_ASAP7_75t_SL
set cts(balance_tolerance) 10
set cts(balance_offset) 30
set cts(branch_tolerance) 10
set cts(balance_buffers) 40
set cts(cluster_size) 32
set cts(cluster_diameter) 38
set cts(corners) {SS FF}
set cts(setup_margin) 0
set cts(hold_margin) 10
set cts(skew_target) 80
set cts(insertion_target) 350

# ECO
# Repair runs when a slack (ps) falls below its margin, or a slew or load
# limit is broken at the first corner of cts(corners).
set eco(setup_margin) 0
# Sign-off times each corner alone, so its reference for port delays (the
# register at the mean clock arrival) can differ from the layout's, which
# has both corners loaded. A scan input that the route stage's extraction
# put at +6 ps or more missed hold at FF by 0.6 ps at sign-off (commits
# 1038528 and d013507). The ECO pads every end under 10 ps.
set eco(hold_margin) 10

# ELECTRICAL
# Hold buffers are sized for delay, not for their loads, so every hold
# repair is followed by repair_design. The margins (percent of the
# Liberty limits) cover the step from estimated to extracted wires.
set electrical(slew_margin) 10
set electrical(cap_margin) 10

# PLACEMENT
set place(density) 0.60
set place(timing_driven) 1
set place(routability_driven) 1
set place(band_density_limit) 0.65
set place(output_buffer) BUFx3_ASAP7_75t_SL
# Constant pins of one register file and one value share a tie cell, up to
# this many pins within this span (um) along the macro's pin edge.
set place(tie_pins) 8
set place(tie_span) 10.0

# PRODUCT
# What one product's layout does differently, sourced last so that it can
# also replace a shared setting
set product_settings $flow(root)/flow/products/$flow(product).tcl
if {![file readable $product_settings]} {
  error "no settings for product $flow(product): $product_settings"
}
source $product_settings
