# The square derivative: release 1.4's netlist in a 165.240 um square slot,
# host port south, fabric ports north.

# OUTLINE
# 3,060 sites by 612 rows, fixed by the slot
set floorplan(utilization) 0.52
set floorplan(aspect) 1.0
set floorplan(frozen_width) 165.240

# MACROS
# Role, master, instance path and count of each macro group
set floorplan(macro_roles) {
  header       fakeregfile_64x64  {u_header_queue[./\\]}                        1
  table        fakeregfile_128x64 {u_issue_tables[./\\]u_(issue|epoch)_sram}    2
  write_buffer fakeregfile_128x64 {u_write_buffer[./\\]u_(data|strobe)_bank}   9
  flag         fakeregfile_64x64  {u_completion[./\\]u_flag_store[./\\]u_bank}  4
  ack          fakeregfile_128x64 {u_completion[./\\]u_ack_count}               1
  tag          fakeregfile_64x64  {u_completion[./\\]u_tag_table}               4
}
# Issue table west, epoch table east
set floorplan(macro_order) {table {issue_sram epoch_sram}}
set floorplan(arrangement) row

# South band: the issue table west of the ingress logic and the epoch
# table east of it face it, and the header queue stands back to back with
# the epoch table, its pins towards the row's east end, where its read side
# crosses to the ports. The tables' pin edges are this far apart, centred
# over the s_axi_ pins (about 73 um).
set floorplan(ingress_width) 80.0
# The tables' 33.6 um and their halo, and a few rows along the row
set floorplan(south_band) 36.0

# Write buffer row: four pairs facing a channel (MY west, R0 east) and the
# strobe bank alone at the east end, 124 um of macros centred on the die,
# which leaves about 20 um at each end for the signals that pass the row
# below M5. A channel serves two banks: 128 read bits leave it northwards
# and 128 data bits, the two mask nets and 32 address and enable bits
# enter it from the south, about 290 wires across it at the top of the
# read pins. At 60.3 vertical tracks a um on M3, M5 and M7 they take 4.8
# um; the 2 um pin halos, pin access and the beat registers make it 12 um.
set floorplan(write_buffer_channel) 12.0
set floorplan(write_buffer_single) east

# Completion group: the flag store banks as two pairs like the write
# buffer, with the acknowledge count table at the west end, centred on the
# die just north of the write buffer row. The merger, count pipeline and
# release scheduler fill its channels and the rows around it.
set floorplan(completion_channel) 12.0
set floorplan(completion_single) west
set floorplan(completion_gap) 4.0

# Tag tables: one centred in each port slice, pins towards the middle of
# the die, with the port's registers between it and the north edge. The
# outer slices' tables are then about twice as far from the completion
# group as the inner ones, as in wou. Placed at one distance from the group,
# the outer tables stood deep in the band, away from their ports'
# registers, and their free lists' paths became the worst of the placement.
set floorplan(tag_setback) 24.0

# BANDS
# South band, write buffer row and north band meet at the write buffer's
# edges. The north band is also measured by port slice, equal parts of the
# width with port 0 west, and over the completion group's macros.
set floorplan(port_slices) {port_0 port_1 port_2 port_3}
set floorplan(completion_roles) {flag ack}

# PINS
set floorplan(pin_table) $flow(root)/flow/products/wou_square_pins.tcl

# CLOCK TREE
# The trunk runs from the clock pin at the southwest corner to a centre
# buffer level with port 1's taps, beside the completion group. From there
# one hub a band feeds each port slice at the slices' centres and the south
# band and the write buffer row below, so the south band's registers, which
# lie beside the clock pin, reach the clock no earlier than the north
# band's.
set cts(centre_band) port_1
# The completion group's registers join the port slices around it, while
# its small gates keep a gate tap of their own. As a band of its own it
# got two taps of about 150 registers each beside the centre buffer, whose
# shallow trees arrived 40 ps before the slices' taps even on the slowest
# tap cell. With its small gates on the slices' gate taps, those trees
# spread over the slices and the gates' registers came 30 ps late.
set cts(bands) {south_band write_buffer_row port_0 port_1 port_2 port_3}
# The gates of 64 registers hang on a hub below the centre buffer, and
# branches balance towards the median branch. On the gate hub beside the
# centre they arrived at 245 to 253 ps on the slowest gate cell, and
# balanced towards the latest branch (325 ps) the skew stayed at 90 ps.
# Hung on their band's gate taps, they deepened those taps' trees, and the
# small gates behind them came at 335 ps on the fastest gate cell. With
# every large gate below the centre, the gates of 576 registers came at
# 331 ps on the fastest gate cell.
set cts(deep_gate_sinks) 64
set cts(balance_reference) median
# Macro clocks come 15 ps before the registers' median. With 40 ps they
# arrived from 216 ps, and the skew over registers and macros was 98.7 ps
# after routing, with the registers at 76.6 ps.
set cts(macro_offset) 15

# CHECKS
# The slot and the specification's area limit
set checks(die_size) {165.240 165.240}
set checks(die_area) {27304 27305}

# The fabric ports' layers are those of the pin table's fabric style. The
# table is read in an interpreter of its own, because its pins() array
# would clash with variables of the stage scripts.
set pin_reader [interp create]
$pin_reader eval [list array set flow [array get flow]]
$pin_reader eval [list source $floorplan(pin_table)]
set fabric_layers [$pin_reader eval {dict get $pins(styles) $pins(fabric_style) layers}]
interp delete $pin_reader

# Signal pins by port name: edge, layers and, where given, the part of the
# edge from its south or west end. The first matching row counts.
set checks(pin_rules) [list \
  {s_axi_*   south M5} \
  [list m*_axi_* north $fabric_layers] \
  {reg_*     west  M4 {0.0 0.5}} \
  {rst_n     west  M4 {0.0 0.5}} \
  {scan_*    west  M4 {0.0 0.5}} \
  {test_mode west  M4 {0.0 0.5}} \
  {clk       south M5}]
# um from the corner
set checks(pin_corner) {clk southwest 5.0}
# Port k's name with %s for k, port count, and where port k+1 lies
set checks(fabric_ports) {m%s_axi_ 4 east}

# N and FN only, never turned or flipped in y. The write buffer's pins face
# channels that two macros share, but for one single.
set checks(macro_orientations) {
  write_buffer channel
  header       {R0 MY}
  table        {R0 MY}
  flag         {R0 MY}
  ack          {R0 MY}
  tag          {R0 MY}
}
# A channel holds both macros' pin halos at least
set checks(channel_min) [expr {2 * $floorplan(halo_pin)}]
# Write buffer in one row at about a third of the height, the tables and
# header queue in the south band, tag table k in port slice k, and the
# completion group between ports 1 and 2
set checks(macro_order) {
  one_row            {write_buffer 0.25 0.42}
  in_band            {south_band table header}
  tag_slices         {tag port_}
  completion_between {tag 1 2 ack flag}
}
set checks(bands) {south_band write_buffer_row completion port_0 port_1 port_2 port_3 north_band}
