# The tall outline of releases 1.0 to 1.4. Its names, band order and pins
# stay as released, since the chip's floorplan and the metal-only patches
# depend on them.

# OUTLINE
set floorplan(utilization) 0.52
set floorplan(aspect) 2.0
# Die width in um, frozen with the RTL from the synthesized area of its
# first full pass (8,712 um2 of cells and 5,477.5 um2 of macros at 52%)
set floorplan(frozen_width) 116.802

# MACROS
# Role, master, instance path and count of each macro group
set floorplan(macro_roles) {
  header       fakeregfile_64x64  {u_header_queue[./\\]}                        1
  write_buffer fakeregfile_128x64 {u_write_buffer[./\\]u_(data|strobe)_bank}   9
  count        fakeregfile_128x64 {u_(issue_tables[./\\]u_(issue|epoch)_sram|completion[./\\]u_ack_count)} 3
  flag         fakeregfile_64x64  {u_completion[./\\]u_flag_store[./\\]u_bank}  4
  tag          fakeregfile_64x64  {u_completion[./\\]u_tag_table}               4
}
# The count tables go north to south as issue, epoch, acknowledge.
set floorplan(macro_order) {count {issue_sram epoch_sram ack_count}}

# MACRO COLUMNS
set floorplan(arrangement) columns
set floorplan(west_band_min) 14.0
set floorplan(east_band) 0.30
set floorplan(write_buffer_channel) 12.0
set floorplan(centre_channel) 12.0
set floorplan(tag_setback) 8.0

# PINS
# Signal pins of release 1.2.1, which the chip's floorplan holds
set floorplan(pin_footprint) $flow(root)/signoff/footprint/wou_release_1.2.1.def

# CHECKS
# Outline of release 1.2.1 and the specification's area limit
set checks(die_size) {116.802 233.820}
set checks(die_area) {27310 27311}

# Signal pins by port name: edge and layers, as the integration notes give
# them. The first matching row counts.
set checks(pin_rules) {
  {s_axi_*   west  M4}
  {m*_axi_*  east  M4}
  {reg_*     south M5}
  {scan_*    south M5}
  {test_mode south M5}
  {rst_n     south M5}
  {clk       south M5}
}
# um from the corner
set checks(pin_corner) {clk southwest 5.0}
# Port k's name with %s for k, port count, and where port k+1 lies
set checks(fabric_ports) {m%s_axi_ 4 south}

# The write buffer's west column faces east and its east column west
set checks(macro_orientations) {write_buffer columns header R0 count MY flag R0 tag MY}
# Count tables and flag store at mid height, tag tables east of the flag
# store with port 0 northmost
set checks(macro_order) {
  mid_height {count flag}
  tag_column {tag flag}
}
set checks(bands) {west_band write_buffer_channel centre east_band}
