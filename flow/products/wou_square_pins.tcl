# STYLES
# A style gives its layers, the pitch in tracks of each layer and the depth
# of the pin shapes into the die (um), raised where needed to the layer's
# minimum area. Staggered pins take every free M5 track, and every
# second pin reaches the stagger in M4 tracks deeper, so that the V4 cuts of
# neighbouring pins need not stand side by side (0.024 um apart against the
# cut spacing of 0.034 um). Alternating pins take M5 and M3 in turn, two
# tracks of their own layer apart, each M3 pin midway between its M5
# neighbours.
set pins(styles) {
  clock        {layers M5 tracks 1 depth 0.200}
  double_m4    {layers M4 tracks 2 depth 0.084}
  staggered    {layers M5 tracks 1 depth 0.084 stagger 2}
  alternating  {layers {M5 M3} tracks 2 depth 0.084}
}
# Staggered fabric pins routed clean in the pin trial of port 0, as did
# alternating ones, but with fewer vias and router repairs, and they bring
# each bus to the chip on one layer.
set pins(fabric_style) staggered

# ZONES
# Supply shapes on a pin's layer within this distance (um) of the edge keep
# pins off the tracks that they block, so that every pin can also leave the
# edge on its own track. Half the M5 straps stop a little short of the
# edge and would otherwise block the tracks of the pins in front of them.
set pins(zone_reach) 1.0

# ORDER
# Each group keeps the clockwise order of its pins in release 1.2.1
set pins(order) $flow(root)/signoff/footprint/wou_release_1.2.1.def

# GROUPS
# A port belongs to the first group whose pattern matches its name. A span
# runs along the edge (um from its west or south end), and the group is
# centred in it or starts at its start. The fabric ports take the style
# that pins(fabric_style) names. The host port also takes one M5 track a
# pin, because at two tracks it would reach under the south band's tables.
#  group    side   ports                                style       span             alignment
set pins(groups) {
  clock    south  {^clk$}                               clock       {0.096 5.0}      start
  host     south  {^s_axi_}                             staggered   {5.0 160.24}     centre
  port_0   north  {^m0_axi_}                            fabric      {0.0 41.31}      centre
  port_1   north  {^m1_axi_}                            fabric      {41.31 82.62}    centre
  port_2   north  {^m2_axi_}                            fabric      {82.62 123.93}   centre
  port_3   north  {^m3_axi_}                            fabric      {123.93 165.24}  centre
  control  west   {^(reg_|rst_n$|scan_|test_mode$)}     double_m4   {5.0 82.62}      centre
}
