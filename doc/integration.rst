=================
Integration notes
=================

The write ordering unit is a flat hard block in two products of one
netlist. ``wou`` is placed between the PCIe controller to its west and the
coherent fabric to its east. ``wou_square`` (section "Release 1.5") fits a
square slot with the PCIe controller to its south and the fabric to its
north. Their ports and behaviour are in the document "Write ordering unit
interface", and the design in the document "Write ordering unit design
specification". These notes give what the chip needs to place, connect,
power, clock and time each of them. Sections "Release 1.5.2" and "Release
1.5.1" give the metal-only revisions of both, and the sections after
"Release 1.5" are about ``wou``.

The figures come from run r16, which signs off release 1.3, built by the
flow at commit 8a873e6. The hand-off views were built from that layout, and
the checks named below were run on it.

Release 1.5.2
=============

Release 1.5.2 keeps the register port's acknowledge through a core reset
(document "Write ordering unit interface", section "Resets"), as a second
metal-only revision of both products, on each product's release 1.5.1
layout. For the chip:

- The base layers, outline, pins, pin order, abstract and clock tree are
  release 1.5's (the sign-off's ``frozen`` check against each product's
  release 1.5.1 layout). A chip that holds a release 1.5.1 part takes 1.5.2
  by new masks M1 to M4 and V1 to V3 (7 of 42 layers), and V4 and the
  layers above keep release 1.5.1's masks.
- The ID reads 0x574F5522 on both products.
- The change uses 3 spare cells in ``wou`` and 4 in ``wou_square``, which
  the hand-off's spare-cell list marks with the 44 and 35 of release
  1.5.1. The scan chains and their definitions are release 1.5's.
- The hand-off views are built from each layout of release 1.5.2 (``make
  signoff-patch``, under ``build/patch2/handoff`` and
  ``build/wou_square/patch2/handoff``).
- Both releases' databases are read back from DEF, so the timing models
  compare directly. No table of either product's model moved by more than
  1.3 ps from release 1.5.1 (``views/model_moves.py``, SS and FF). The
  largest moves are 0.2 ps at ``m3_axi_awaddr[6]`` in ``wou`` and 1.2 ps
  at ``reg_req``'s setup in ``wou_square``.

Release 1.5.1
=============

Release 1.5.1 adds CTRL.flag_hold (document "Write ordering unit
interface", section "Flag release hold") to both products as a
metal-only revision of each product's release 1.5 layout. For the chip:

- The base layers, outline, pins, pin order, abstract and clock tree are
  release 1.5's (the sign-off's ``frozen`` check against each product's
  release 1.5 layout). A chip that holds a release 1.5 part takes 1.5.1
  by new masks M1 to M6 and V1 to V5 (11 of 42 layers). V6, M7 with its
  clock trunks and reserved tracks, and the M8 and M9 supply keep their
  masks.
- The ID reads 0x574F5521 on both products.
- The spare-cell list of the hand-off marks the cells that the patch
  used: 44 in ``wou`` and 35 in ``wou_square``, among them one spare flop
  each, which carries the hold and is on no scan chain. The scan chains
  and their definitions are release 1.5's.
- The hand-off views are built from each patched layout (``make
  signoff-patch``, under ``build/patch/handoff`` and
  ``build/wou_square/patch/handoff``).

Timing model of 1.5.1
---------------------

The patched database is read back from the spliced DEF, and a database
read from DEF extracts 25 to 30% less wire resistance on the same wires
than the router's database that built release 1.5's models. So the 1.5.1
models are faster than 1.5's at nearly every port, although no port net
changed. Against models built the same way from release 1.5's DEF, the
patch itself moves the ports as follows (SS and FF, ps, largest change of
any table of the interface, ``views/model_moves.py``):

.. list-table::
   :header-rows: 1

   * - interface
     - 1.5 to 1.5.1, ``wou``
     - patch alone, ``wou``
     - 1.5 to 1.5.1, ``wou_square``
     - patch alone, ``wou_square``
   * - ``s_axi_`` input constraints
     - +11.7 / -15.0
     - +1.0 / -0.9
     - +11.1 / -14.0
     - below 0.1
   * - ``s_axi_`` clock to output
     - -19.7
     - -0.3
     - -17.7
     - below 0.1
   * - ``m0_axi_`` to ``m3_axi_`` input constraints
     - +13.3 / -14.9
     - +1.2
     - +11.6 / -14.1
     - +0.9 / -0.7
   * - ``m0_axi_`` to ``m3_axi_`` clock to output
     - -127.2
     - +1.7
     - -135.6
     - -1.3
   * - ``reg_`` input constraints
     - -2.3
     - below 0.1
     - -6.2 / +3.1
     - +0.2
   * - ``reg_`` clock to output
     - -6.1
     - +0.5
     - -140.9
     - +0.9
   * - ``clk`` minimum period
     - +10.4
     - +18.9
     - -4.8
     - below 0.1

Every move of the patch alone above 2 ps is ``wou``'s minimum period,
which follows the scheduler's paths through the hold (+18.9 ps at SS).
Every other move above 2 ps comes from the database (run record r22). We
have not determined which of the two extractions is the closer one. Each
model agrees with the flat timing of its own layout within 0.7 ps (``make
model-compare``), and the sign-off times both releases with its own
extraction.

Release 1.5
===========

Release 1.5 has two products, both layouts of release 1.4's synthesized
netlist. ``make signoff`` builds, signs off and hands off each of them in
turn from one synthesis.

- ``wou`` is release 1.4's layout, unchanged. Its final DEF and netlist
  keep release 1.4's checksums (``eco/base.sha256``), which ``make
  signoff`` checks among ``wou``'s own checks, so the sections below and
  section "Release 1.4" still hold for it. Its hand-off views are built
  again from the same database, under ``build/handoff``.
- ``wou_square`` is the same netlist in a square slot, with ``wou``'s
  function, registers, ID, clocks, port budgets and resets (document
  "Write ordering unit interface", section "Square derivative"). Its
  hand-off views come from its own layout, under
  ``build/wou_square/handoff`` after ``make signoff``, with the same files
  and manifest as ``wou``'s (section "Hand-off views"). The files keep the
  names ``wou.*``, because the module is ``wou`` in both products.

The rest of this section is about ``wou_square``.

Outline and placement of wou_square
-----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 165.240 x 165.240 um, 27,304.3 um2, origin at the southwest corner
   * - site
     - ``asap7sc7p5t`` (0.054 x 0.270 um), 3,060 by 612 sites
   * - orientation
     - R0 only, because the pin edges are fixed
   * - routing layers used inside
     - M1 to M7 for signals, M8 and M9 for the power mesh
   * - layers open to the chip over the block
     - the reserved M6 and M7 tracks for signals, M9 for the supply

The host port faces south and the fabric ports north, so the PCIe
controller lies to the block's south and the fabric to its north. ``clk``
enters at the southwest corner, as in ``wou``, so that corner goes towards
the host-interface PLL, which stays beside the PCIe controller.

Pins of wou_square
------------------

Every signal pin sits on the outline and inside it. Spans are along the
edge from the southwest corner, as the pin step placed them
(``floorplan/pins.rpt``, run r19).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - ``s_axi_``
     - south
     - M5
     - x 61.74 to 103.50
   * - ``m0_axi_``
     - north
     - M5
     - x 9.52 to 31.98
   * - ``m1_axi_``
     - north
     - M5
     - x 50.75 to 73.21
   * - ``m2_axi_``
     - north
     - M5
     - x 91.93 to 114.68
   * - ``m3_axi_``
     - north
     - M5
     - x 133.21 to 155.96
   * - ``reg_``, ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - M4
     - y 37.93 to 49.74
   * - ``clk``
     - south, at the southwest corner
     - M5
     - x 0.108, y 0 to 0.2
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - see below

The host and fabric pins take one M5 track a pin, 0.061 to 0.062 um on
average, and leave free the tracks that the M5 supply straps block. Each
pin is 0.084 um deep, every second one of them 0.180 um, so that the V4
cuts of neighbouring pins do not stand side by side.
The register port's pins take every second M4 track and ``clk`` is
0.200 um deep. Within each interface the pins keep ``wou``'s order, so
each fabric port's pins run west to east in the order in which ``wou``'s
run north to south. No signal pin is on M6 or M7. The release run's LEF
abstract holds every pin shape (run r21).

Reserved tracks and supply of wou_square
----------------------------------------

One track in four on M6 and M7 is kept free of the block's own shapes over
the whole outline. They lie on the same grid as in ``wou``, the M6 tracks
at y = 0.016 + 0.256 k um and the M7 tracks at x = 0.016 + 0.256 k um,
646 on each layer (floorplan stage's overlay report, run r20). ``make check-lef`` counts the
tracks open in the abstract (run r21).

``VDD`` and ``VSS`` are pins on M9 straps of 1.6 um over the full height
of the block, each net every 10.24 um, as in ``wou``. The release run's
abstract gives their places, and its sign-off gives the power and the IR
drop of the square (run r21).

Timing model of wou_square
--------------------------

The square's Liberty models are its own, built from its final layout. The
port budgets and constraints are ``wou``'s, but the pins, the placement
and the clock trunk moved, so the figures at each port differ from
``wou``'s models. The host port's registers stand in the south band near
the clock pin and the fabric ports' registers along the north edge. On
the ports that ``make model-compare`` samples, the square's models differ
from release 1.4's as follows (run r21 against run r17, SS, ps):

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - ``wou``
     - ``wou_square``
   * - ``m0_axi_`` to ``m3_axi_`` W data
     - clock to output, max
     - 504.5 to 570.6
     - 433.5 to 447.7
   * - ``m0_axi_`` to ``m3_axi_`` B valid
     - input setup
     - -56.3 to +0.5
     - -21.4 to -4.8
   * - ``s_axi_`` W data
     - input setup
     - -67.1
     - -26.5
   * - ``reg_addr``
     - input setup
     - -119.8
     - +78.7
   * - ``reg_rdata``
     - clock to output, max
     - 494.5
     - 567.2

The register port's pins moved to the west edge, about 40 um from its
registers, so its figures grew most. Each stays within its port budget,
which the sign-off checks at every corner.

Metal revisions
---------------

Each product counts its metal revision on its own (ID[3:0]). The square
holds spare cells and the eight revision tie cells by ``wou``'s rules, and
the chip's flow keeps them as it does for ``wou``. The metal-only patch
stages (``make signoff-patch``) serve ``wou`` alone in this release. Their
base checksums and patch configuration are ``wou``'s, so release 1.5 has
no metal-only path for ``wou_square``.

Release 1.4
===========

Release 1.4 replaces release 1.3 in the same footprint. The outline, every
signal pin and the pin order are those of release 1.3, and the function is
unchanged apart from the ID register.

- Software sees ID read 0x574F5520, where releases 1.0 to 1.3 read
  0x574F5501. ID[7:4] is the base revision, 2 in release 1.4, and ID[3:0]
  the metal revision, 0 in a base release. A driver can rely on STATUS.idle
  alone before a core reset only where ID[7:4] is 2 or more, and it cannot
  tell releases 1.2, 1.2.1 and 1.3 apart by the ID. The document "Write
  ordering unit interface", section "Identification", gives the rule.
- The block holds eight tie cells for the metal revision, two for each
  bit, abutted beside the cell that reads the bit and fixed. Four of them
  drive a net without a load. The chip's flow must keep them all, as it
  keeps the spare cells, because a later metal-only revision flips a bit
  by moving its load from one tie's net to the other's. A flip changes M1,
  M2 and V1 only (run r18).
- The timing models were built again from release 1.4's layout (run r17).
  At SS the model moved most at ``s_axi_awready`` and ``s_axi_bvalid``,
  whose clock-to-output rose from 555.4 to 639.2 ps and from 557.5 to
  631.6 ps. ``reg_rdata[0]`` fell from 547.9 to 494.5 ps. Input setup
  went from -18.7 to -67.1 ps at ``s_axi_wdata[0]``, from -72.2 to
  +0.5 ps at ``m0_axi_bvalid``, from -37.8 to -9.3 ps at
  ``m3_axi_bvalid`` and from -131.1 to -119.8 ps at ``reg_addr[0]``. Every
  port still meets its budget against the mean clock arrival, and the
  model agrees with flat timing within 0.7 ps.

Release 1.3
===========

Release 1.3 is a 1 GHz speed grade of the unit, with ``clk`` at 1.000 ns
where release 1.2.1 had 850 MHz (1.176 ns). It is a drop-in replacement for
release 1.2.1, with the same footprint and the same function.

- The outline (116.802 x 233.820 um), the 21 register files and their
  places, the supply pins and the reserved tracks are those of release
  1.2.1, and so is the shape of the LEF abstract. Every signal pin keeps its
  layer, shape, edge and order. The sign-off's ``frozen`` check compares
  ports, pins, pin order and outline with a footprint cut from release
  1.2.1's final layout, and in run r16 it found no change.
- The function is that of release 1.2.1, whose STATUS.idle change is now
  in the committed RTL. Two RTL changes made for timing are not seen at the
  ports. The tag tables' outstanding bits and count follow a registered
  copy of the AW handshake one cycle later, and the enable of each W output
  clock gate meets ``mP_axi_wready`` in one AND-OR gate. The locked bench
  passes unchanged.
- ``reg_clk``, scan shift, the port budgets and the clock uncertainty are
  unchanged (section "Boundary timing"). The budgets are absolute times, so
  the chip's part of each boundary path is what it was, and the shorter
  period comes out of the block's part.
- The spare cells were placed again for the new layout, and none of them is
  used (section "Spare cells"). There is no metal-only change yet.

The layout closed at 1.0 ns also serves the 850 MHz parts, because every
path is timed against the one core clock or against the absolute port
budgets. The bench repeats its register test with ``clk`` at 1.176 ns, and
it passed in run r16.

The Liberty models of release 1.3 against those of release 1.2.1 (run
r15's hand-off), at the ports compared in section "Boundary timing", in
ps:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - SS, 1.2.1 / 1.3
     - FF, 1.2.1 / 1.3
   * - ``s_axi_awvalid``
     - setup
     - 118.8 / 79.8
     - 19.6 / -1.8
   * - ``s_axi_awvalid``
     - hold
     - 152.3 / 179.9
     - 133.9 / 161.0
   * - ``s_axi_wdata[0]``
     - setup
     - -43.6 / -18.7
     - -74.4 / -71.4
   * - ``s_axi_wdata[0]``
     - hold
     - 153.8 / 170.9
     - 136.7 / 154.6
   * - ``s_axi_awready``
     - clock to output, max
     - 597.3 / 555.4
     - 345.0 / 345.1
   * - ``s_axi_awready``
     - clock to output, min
     - 411.9 / 453.1
     - 246.9 / 279.6
   * - ``s_axi_bvalid``
     - clock to output, max
     - 577.9 / 557.5
     - 336.1 / 337.5
   * - ``s_axi_bvalid``
     - clock to output, min
     - 430.7 / 464.9
     - 255.5 / 285.4
   * - ``m0_axi_bvalid``
     - setup
     - -30.5 / -72.2
     - -60.2 / -78.5
   * - ``m0_axi_bvalid``
     - hold
     - 161.5 / 216.0
     - 133.3 / 161.1
   * - ``m0_axi_wdata[0]``
     - clock to output, max
     - 474.5 / 488.1
     - 289.0 / 313.5
   * - ``m0_axi_wdata[0]``
     - clock to output, min
     - 397.8 / 415.8
     - 244.2 / 266.0
   * - ``m1_axi_bvalid``
     - setup
     - -14.2 / -77.2
     - -55.6 / -67.4
   * - ``m1_axi_bvalid``
     - hold
     - 138.9 / 207.2
     - 122.3 / 143.1
   * - ``m1_axi_wdata[0]``
     - clock to output, max
     - 459.8 / 513.3
     - 286.2 / 325.6
   * - ``m1_axi_wdata[0]``
     - clock to output, min
     - 391.8 / 437.5
     - 244.0 / 277.4
   * - ``m2_axi_bvalid``
     - setup
     - -46.9 / -82.7
     - -72.2 / -92.3
   * - ``m2_axi_bvalid``
     - hold
     - 166.3 / 204.1
     - 136.6 / 159.3
   * - ``m2_axi_wdata[0]``
     - clock to output, max
     - 561.4 / 494.4
     - 330.6 / 313.9
   * - ``m2_axi_wdata[0]``
     - clock to output, min
     - 471.7 / 423.8
     - 284.2 / 267.8
   * - ``m3_axi_bvalid``
     - setup
     - -22.2 / -37.8
     - -64.1 / -72.2
   * - ``m3_axi_bvalid``
     - hold
     - 176.2 / 199.1
     - 143.2 / 159.2
   * - ``m3_axi_wdata[0]``
     - clock to output, max
     - 489.8 / 505.0
     - 316.9 / 315.3
   * - ``m3_axi_wdata[0]``
     - clock to output, min
     - 416.7 / 428.5
     - 272.0 / 270.4
   * - ``reg_addr[0]``
     - setup
     - -120.4 / -131.1
     - -96.4 / -103.4
   * - ``reg_addr[0]``
     - hold
     - 219.5 / 231.9
     - 147.2 / 155.5
   * - ``reg_rdata[0]``
     - clock to output, max
     - 491.1 / 547.9
     - 271.2 / 300.3
   * - ``reg_rdata[0]``
     - clock to output, min
     - 418.8 / 470.3
     - 237.2 / 261.8

For the chip this means:

- The inputs ask for more hold at every compared port, from 12.4 ps
  (``reg_addr[0]``) to 68.3 ps (``m1_axi_bvalid``) more at SS. Most ask
  for less setup (up to 63.0 ps less), but ``s_axi_wdata[0]`` asks for
  24.9 ps more at SS.
- The outputs moved both ways. ``m2_axi_wdata[0]`` and ``s_axi_awready``
  are valid 67.0 and 41.9 ps earlier at SS, ``m1_axi_wdata[0]`` 53.5 ps
  later. The earliest change of most outputs comes later, but that of
  ``m2_axi_wdata[0]`` 47.9 ps sooner, which the fabric's inputs must hold
  against.
- ``reg_rdata[0]`` leaves 56.8 ps later at SS, against its unchanged
  budget of 2.2 ns in the 5.0 ns ``reg_clk`` period.
- The chip times the boundary at 1.000 ns for the 1 GHz parts and at
  1.176 ns for the 850 MHz parts, with the same models.

Release 1.2.1
=============

Release 1.2.1 (run r15) was release 1.2's layout with a metal-only patch,
which made STATUS.idle read 1 only when no host B response is held in the
unit either. Release 1.3 replaces it in the same footprint and with the
same function.

Outline and placement
=====================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 116.802 x 233.820 um, origin at the southwest corner
   * - site
     - ``asap7sc7p5t`` (0.054 x 0.270 um), 2,163 by 866 sites
   * - orientation
     - R0 only, because the pin edges are fixed
   * - routing layers used inside
     - M1 to M7 for signals, M8 and M9 for the power mesh
   * - layers open to the chip over the block
     - the reserved M6 and M7 tracks for signals, M9 for the supply

The block is placed on the chip's site grid with its southwest corner towards
the host-interface PLL, because ``clk`` enters there.

Pins
====

Every signal pin sits on the outline, on the layer of its edge, and inside
it. Spans are along the edge from the southwest corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - span (um)
   * - ``s_axi_``
     - west
     - M4
     - y 46.8 to 187.0
   * - ``m0_axi_``
     - east
     - M4
     - y 176.4 to 211.6
   * - ``m1_axi_``
     - east
     - M4
     - y 139.2 to 174.3
   * - ``m2_axi_``
     - east
     - M4
     - y 80.7 to 115.8
   * - ``m3_axi_``
     - east
     - M4
     - y 22.2 to 57.4
   * - ``reg_wdata``
     - south
     - M5
     - x 11.8 to 103.6
   * - ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_we``, ``reg_ack``,
       ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``test_mode``
     - south
     - M5
     - x 85.9 to 91.8
   * - ``scan_in``
     - south
     - M5
     - x 103.6 to 105.1
   * - ``scan_out``
     - south
     - M5
     - x 63.4 to 69.5
   * - ``scan_en``
     - south
     - M5
     - x 61.5
   * - ``clk``
     - south, at the southwest corner
     - M5
     - x 0.108, y 0 to 0.2
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - see below

The fabric ports have no AWSIZE or AWBURST. Tie the fabric's AWSIZE to 5 (32
bytes) and AWBURST to 1 (INCR). AWLEN bits [7:3] are always 0. There are no
cache, protection or QoS signals on either side.

Reserved tracks
===============

One track in four on M6 and M7 is kept free of the block's own shapes over
the whole outline for the chip's nets. They are the first track of the
block's grid and every fourth after it.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - reserved tracks
     - count
   * - M6
     - horizontal
     - y = 0.016 + 0.256 k um
     - 914
   * - M7
     - vertical
     - x = 0.016 + 0.256 k um
     - 457

The chip's M6 and M7 track grids must line up with these. In the abstract
each reserved track has an open corridor of 0.096 um (its 0.032 um wire and
0.032 um spacing each side). Everything between corridors is an obstruction
drawn with a design rule width of 0.032 um, because the block's own wires
there are single-width. No layout shape comes closer to a reserved track
than the spacing its own width asks for.

The power grid's M5 to M8 via stacks have one row of cuts, so their M6 and
M7 landing pads keep the LEF's spacing of 0.072 um from the reserved tracks.
The 11 stacks that would have come closer were left out of the grid. The own
check ``make check-lef`` counts the reserved tracks that are open over the
whole outline, with no exception for supply shapes. In run r16 all 914 M6
tracks and all 457 M7 tracks were open, so the chip may route on every
reserved track.

Power
=====

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run the full
height of the block. The chip connects to them from above, anywhere along
their length.

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - width
     - first strap at x
     - pitch
   * - ``VDD``
     - 11
     - 1.6 um
     - 7.232 um
     - 10.24 um
   * - ``VSS``
     - 12
     - 1.6 um
     - 2.112 um
     - 10.24 um

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power at the workload, TT, ``clk`` at 1 GHz
     - 80.9 mW, 58.3 mW of it in the register files (estimate)
     - sign-off, run r16
   * - leakage, TT
     - 2.89 mW, 0.18 mW of it in standard cells (estimate)
     - sign-off, run r16
   * - current at 0.7 V (TT)
     - 116 mA, about 10.5 mA a ``VDD`` strap (estimate)
     - from the power, run r16
   * - current at 0.63 V (SS), same power
     - 128 mA, about 11.7 mA a ``VDD`` strap (estimate)
     - from the power, run r16
   * - static IR drop inside the block, ``VDD``
     - 0.59% (estimate)
     - sign-off, run r16
   * - static IR drop inside the block, ``VSS``
     - 0.69% (estimate)
     - sign-off, run r16

The power is an estimate because the register files have a typical view
only and their power is the specification's 3.0 mW per 128x64 and 2.0 mW per
64x64 macro. The drop rests on that power and is an estimate too. Sign-off
reports power at TT only, so the SS current assumes the same power. The drop
limit of 3% is shared between the block and the chip, because their drops
add.

The block uses 0.69% at most, which leaves the chip 2.3% to the M9 pins.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``clk``
     - 1 GHz (1.000 ns)
     - host-interface PLL
   * - ``reg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
     - register network
   * - ``clk`` and ``reg_clk`` in scan shift
     - 100 MHz (10.0 ns), one tester clock on both pins
     - tester

Inside, ``clk`` runs from the southwest corner to the east band on M6 and
M7. The block's own targets are 80 ps of skew and 350 ps of insertion delay
at SS.

The chip's tree must treat each clock pin as a sink with the insertion delay
below. The Liberty models give it as the clock tree path at the pin, for a
20 ps slew at the pin.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - tree path, rise, min to max (model)
     - register arrivals, mid (clock check)
     - insertion (clock check)
   * - ``clk``
     - SS
     - 241.3 to 310.3 ps
     - 255.4 to 316.0 ps
     - 337.7 ps
   * - ``clk``
     - FF
     - 176.1 to 229.0 ps
     - 184.7 to 227.8 ps
     - 243.5 ps
   * - ``reg_clk``
     - SS
     - 303.9 to 316.4 ps
     - 307.5 to 308.8 ps
     - 329.9 ps
   * - ``reg_clk``
     - FF
     - 186.2 to 192.6 ps
     - 186.8 to 188.1 ps
     - 200.1 ps

The clock check (``make check-clock-tree``) counts from the input driver of
the constraints (BUFx4_ASAP7_75t_L) and applies the 5% derates, so its
insertion is the latest late arrival. Its mid arrivals are midway between
the early and late values. The figures are from run r16 and use the
sign-off command's extraction, which the check reads unless
``CLOCK_PARASITICS=handoff`` names the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - skew of ``clk``
     - SS
     - FF
   * - all sinks, register file clock pins included (estimate)
     - 60.5 ps
     - 47.0 ps
   * - registers
     - 60.5 ps
     - 43.1 ps
   * - port registers
     - 60.4 ps
     - 43.0 ps

The skew of ``reg_clk`` was 1.3 ps at both corners. The register files are
clocked about 40 ps before the registers' median. Their clock arrivals rest
on their typical view and are estimates. At SS they arrive from 263.9 to
299.4 ps, inside the registers' range, and at FF one of them arrives first
of all sinks (180.8 ps).

Boundary timing
===============

Every port is registered inside the block. The budgets are what the block
assumes of the chip, taken against the mean clock arrival at the block's
boundary registers, with 0 as the minimum delay. The specification's limit
for a port register of ``clk`` is 50 ps from that mean (5% of the period).
In run r16 the furthest lay 35.0 ps from it at SS.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``s_axi_``
     - 470 ps
     - 3.0 ns
   * - ``mP_axi_``
     - 590 ps
     - 3.0 ns
   * - ``reg_``
     - 2.2 ns
     - 3.0 ns
   * - ``scan_in``, ``scan_out``
     - 470 ps
     - 3.0 ns
   * - ``rst_n``
     - 0, with the path inside bounded by one ``clk`` period and no hold
       check
     - 3.0 ns
   * - ``reg_rst_n``
     - 2.2 ns, with the path inside bounded by one ``reg_clk`` period and
       no hold check
     - 3.0 ns

Inputs are assumed to be driven by BUFx4_ASAP7_75t_L and outputs to see
5 fF. Uncertainty is 35 ps for setup and 8 ps for hold. ``scan_en`` and
``test_mode`` are held at 0 in functional mode and at 1 in shift. The block is
timed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and 10% on its
register files, whose timing is typical only, and hold also at FF.

The functional Liberty models hold the block's own figures, so the chip
times the boundary against them rather than against the budgets. The models
carry the 5% derates in their setup and hold checks but not in their delay
arcs. The chip must therefore apply its cell-delay derate of 5% to the model
as to any cell, and no check derate.

Read so, the models agree with flat timing of the routed netlist with its
parasitics within 0.5 ps at every compared port, against a tolerance of 5.0
ps (``make model-compare``, run r16). A few of the compared ports follow,
with the port's clock edge at the clock pin and all figures in ps:

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - ``s_axi_awvalid``
     - setup
     - 79.8
     - 79.8
     - -1.8
     - -1.8
   * - ``s_axi_awvalid``
     - hold
     - 179.9
     - 179.9
     - 161.0
     - 161.0
   * - ``s_axi_awready``
     - clock to output, max
     - 555.4
     - 555.0
     - 345.1
     - 345.0
   * - ``s_axi_awready``
     - clock to output, min
     - 453.1
     - 453.4
     - 279.6
     - 279.8
   * - ``m0_axi_bvalid``
     - setup
     - -72.2
     - -72.2
     - -78.5
     - -78.5
   * - ``m0_axi_bvalid``
     - hold
     - 216.0
     - 216.0
     - 161.1
     - 161.1
   * - ``m2_axi_wdata[0]``
     - clock to output, max
     - 494.4
     - 494.1
     - 313.9
     - 313.6
   * - ``m2_axi_wdata[0]``
     - clock to output, min
     - 423.8
     - 423.8
     - 267.8
     - 267.8
   * - ``reg_addr[0]``
     - setup
     - -131.1
     - -131.1
     - -103.4
     - -103.4
   * - ``reg_addr[0]``
     - hold
     - 231.9
     - 231.9
     - 155.5
     - 155.5
   * - ``reg_rdata[0]``
     - clock to output, max
     - 547.9
     - 547.8
     - 300.3
     - 299.8
   * - ``reg_rdata[0]``
     - clock to output, min
     - 470.3
     - 470.3
     - 261.8
     - 261.8

The hold figures at the inputs are large because the data must outlast the
block's own insertion delay.

The enable check of a clock gate is modelled like a register's setup and
hold. The gate cell's own check from its enable to its clock pin becomes a
setup or hold arc from the input port to the model's ``clk`` pin, indexed
by the slews at the two pins. Its value is the data delay from the port to
the enable, less the clock arrival at the gate's own clock pin, plus the
cell's check. That arrival comes from the routed tree at the gate, about
130 ps at SS, because the gates hang on taps high in the tree, and not from
the registers' latency. The worst setup of ``s_axi_awvalid`` ends at such a
check, at the ingress AW clock gates. Paths from ``mP_axi_wready`` end at
such checks too, at the W output clock gates, and in run r16 the block's
worst setup path at SS is one of them (from ``m3_axi_wready``, 18.0 ps of
slack). The derates are inside the check, and the chip adds its own tree
latency up to the ``clk`` pin as for any cell.

The model writer states every input check with each output loaded to its
driver's limit, whatever load the constraints set. The block therefore
drives every output port through a buffer whose output net reaches the pin
and nothing else, so no output's load reaches a path inside the block and
the input checks of the model hold at any legal load. In release 1.1,
``s_axi_awready`` was also read inside on the path to those gates, and the
model stated the setup of ``s_axi_awvalid`` 7.3 ps above flat timing.

Resets
======

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized inside on its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - rule
   * - ``rst_n``
     - 32 ``clk`` cycles
     - asserted only together with a reset of the host controller's write
       channels and of the fabric ports' write channels that discards every
       outstanding write
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - asserted with the register-port master
   * - both at power-up
     - each its own minimum, with both clocks running
     - asserted together, released in any order

The ``rst_n`` rule matters, because the fabric tags restart after a core
reset. An old B for a reused tag would complete a new write and could
release a flag early, and a fabric W burst cut by the reset would stay
unfinished. After ``rst_n`` rises, the unit clears its tables before it
raises ``s_axi_awready`` and ``s_axi_wready``. The register port works
during that time and STATUS.init_done shows the end of it. The document
"Write ordering unit interface", section "Resets", gives the edges at which
the outputs fall and rise, and the rest.

Scan
====

There are 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``, balanced
to within one flop. Chains 0 to 3 hold 1,040 flops and chains 4 to 15 hold
1,039, 16,628 in all (run r16). Each ``scan_out`` is the AND of its chain's
last cell and ``test_mode``, so it is low while ``test_mode`` is low. The
tester must:

- hold ``test_mode`` high for the whole of scan test and low in functional
  operation, because it takes both resets straight from their pins,
- drive ``clk`` and ``reg_clk`` from one tester clock at up to 100 MHz,
- hold ``scan_en`` high to shift, which also enables every clock gate.

The spare flops are on no chain (see "Spare cells"). The flops are SDFH
scan flops with an inverting output, so a chain may invert between scan
cells. Chain 6 passes once from ``clk`` flops to ``reg_clk`` flops, through
a lockup latch (``scan_lockup_6``) that is open while ``clk`` is low. The
chain definitions, with every scan cell, its clock and its inversion, are
the STIL file of the hand-off.

Spare cells
===========

The base layers hold clusters of spare cells for fixes made in the metal
and via layers alone. The document "Write ordering unit design
specification", section "Spare cells", gives the mix, the count and how the
clusters are spread. A cluster ``spare_c<NNN>`` holds 12 cells, or 13 with a
clock gate, and its cells are named ``spare_c<NNN>_<kind>_<k>``.

- Every input of a cluster is held low by the cluster's TIELOx1
  (``spare_c<NNN>_tie``) through the net ``spare_c<NNN>_low``. An ECO frees
  an input by cutting its branch of that net above the cell.
- The outputs are open.
- A spare flop (SDFHx1) has its clock pin on a leaf net of ``clk`` and D,
  SE and SI on the tie net. It is on no scan chain, so a flop taken into
  use stays out of scan unless the ECO also stitches it.
- A spare clock gate (ICGx1, in every second cluster) has CLK, ENA and SE
  on the tie net. An ECO moves CLK to a leaf net of ``clk`` and SE to
  ``scan_en``, as for every other gate of the block.
- The cells are FIRM (FIXED in the DEF) and dont_touch in the final
  database. The chip's flow must keep them, although they drive nothing.

``wou_spares.txt`` lists every spare cell on one line: instance, cell,
lower-left corner in um from the block's origin, orientation, placement
status, each input pin with its net, its outputs with their nets where a
change joined them, and its use: ``free``, ``used`` by a change, or ``tie``
for a cluster's tie cell. It is written by the flow from the final
database.

Release 1.3 has 1,238 spare cells in 99 clusters, by the specification's
rule of 2.2% of the cells placed at the spare stage. Of them 1,139 are
free, 99 are tie cells and none is used. Release 1.2.1 had 1,200 in 96
clusters, five of them used by its patch. The mix and tie of a cluster and
the reach that the clusters must meet are unchanged.

Hand-off views
==============

``make handoff`` builds every view from the final database of the layout,
the one that sign-off reads, and writes a manifest with the source commit,
the checksums of the database, DEF and GDS, and the checksum of each view.
It fails, naming the file, when an input is missing.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``wou.gds``
     - the merged layout with fill, as DRC and LVS read it
   * - LEF abstract
     - ``wou.lef``
     - outline, site, pins, obstructions with the reserved corridors
   * - Liberty
     - ``wou_func_SS.lib``, ``wou_func_FF.lib``
     - functional timing models, one session each
   * - netlist
     - ``wou.v``, ``wou_power.v``
     - the routed netlist without and with supply pins
   * - SPEF
     - ``wou_SS.spef``, ``wou_FF.spef``
     - parasitics of the routed block
   * - SDC, as committed
     - ``wou_func.sdc``, ``wou_shift.sdc``
     - the constraints per mode, which source the sign-off helper
       ``/opt/signoff/sdc.tcl``
   * - SDC, resolved
     - ``wou_func_resolved.sdc``, ``wou_shift_resolved.sdc``
     - the same with every port delay resolved on the final layout at SS,
       for tools that cannot source the helper
   * - scan chains
     - ``wou_scan.stil``
     - chain definitions from the final layout
   * - spare cells
     - ``wou_spares.txt``
     - every spare cell with its place, orientation, placement status, the
       net on each input and output, and whether a change uses it
   * - manifest
     - ``manifest.txt``
     - commit, sources and checksums

Note these limits of the views:

- The PDK has one set of extraction rules, so both SPEF files hold the same
  extraction.
- The resolved constraints name reference registers inside the block, so
  they serve its netlist and not its timing model.
- There is no shift-mode model, because the model writer puts the tester
  clock on ``clk`` alone and leaves ``reg_clk`` without a clock. Shift has
  3.0 ns budgets at 10 ns and the block meets it with ns to spare. A chip
  that times shift across the boundary uses the netlist, SPEF and resolved
  shift constraints.
- Every view that contains the register files rests on their typical view
  and is an estimate there.

The views of run r16, the chain definitions and the spare-cell list
included, were built from the final layout of release 1.3. ``make signoff``
builds them under ``build/handoff``. A metal-only change on release 1.3
(``make signoff-patch``) builds its views under ``build/patch/handoff`` and
adds ``wou_masks.txt``, the layers whose masks differ from the base, from
the mask-layer check. Release 1.3 has no such change, so its hand-off has
no mask list.
