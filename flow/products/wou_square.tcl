# The square derivative: release 1.4's netlist in a 165.240 um square slot,
# host port south, fabric ports north.

# OUTLINE
# 3,060 sites by 612 rows, fixed by the slot
set floorplan(utilization) 0.52
set floorplan(aspect) 1.0
set floorplan(frozen_width) 165.240

# MACROS
set floorplan(arrangement) row

# PINS
set floorplan(pin_table) $flow(root)/flow/products/wou_square_pins.tcl
