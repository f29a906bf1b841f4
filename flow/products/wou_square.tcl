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

# PINS
set floorplan(pin_table) $flow(root)/flow/products/wou_square_pins.tcl
