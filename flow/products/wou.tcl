# The tall outline of releases 1.0 to 1.4. Its names, band order and pins
# stay as released, since the chip's floorplan and the metal-only patches
# depend on them.

# OUTLINE
set floorplan(utilization) 0.52
set floorplan(aspect) 2.0
# Die width in um, frozen with the RTL from the synthesized area of its
# first full pass (8,712 um2 of cells and 5,477.5 um2 of macros at 52%)
set floorplan(frozen_width) 116.802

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
