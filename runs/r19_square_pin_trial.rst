Pin trial of the square derivative
==================================

The square derivative ``wou_square`` has no footprint from which to copy
its pins. They come from a pin step that reads a table of the product's
own (``flow/products/wou_square_pins.tcl``) with the side, order, style,
layer and pitch of each pin group, and that keeps the pins off the tracks
that supply straps block. Review finding U4 asks for a routed trial of one
fabric port that decides between two pin styles before the first full
run. Run r19 is that trial. It also records what the pin step found on the
square's own power grid and why the host port moved to one track a pin.

The run: commit 9b49fa9, ``make PRODUCT=wou_square place THREADS=4`` on
release 1.4's synthesized netlist, then ``make PRODUCT=wou_square
pin-trial PIN_TRIAL_GROUP=port_0 PIN_TRIAL_STYLE=staggered THREADS=4``,
and the same with the style ``alternating`` and with the group ``host``.
The pin figures come from ``floorplan/pins.rpt`` and
``floorplan/floorplan.rpt`` and the trial figures from
``pin_trial/<group>/<style>/pin_trial.rpt``, all under
``build/wou_square/flow``. The trials route on the placed design
(``place/wou_place.def``). An earlier round on a macro placement that was
never committed gave the same ranking, and its figures are not repeated
here.

Supply straps at the edges
--------------------------

The pin step takes its supply zones from the square's own grid
(``floorplan/2_pdn.odb``), with every M5 supply shape within 1.0 um of the
edge and the spacing of the technology LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - M5 tracks
     - free
     - blocked
     - um per free track
   * - north
     - 3,443
     - 2,669
     - 22.5%
     - 0.0619
   * - south
     - 3,443
     - 2,669
     - 22.5%
     - 0.0619

101 M5 core straps reach the north edge, 51 of VDD and 50 of VSS. Every
2.56 um holds one VDD and one VSS strap, 0.768 um apart. A strap of
0.12 um with 0.072 um of spacing on each side blocks six tracks, so 12 of
the 2.56 / 0.048 = 53.3 tracks of a pitch are lost, one track in 4.4. The
plan, review finding U4 and the specification counted one strap a pitch
and one track in nine. One M5 track a pin therefore averages about
0.062 um and not 0.054 to 0.055 um.

The specification also held that the core's M5 straps of release 1.4 are
VDD only, with VSS straps only north of the northmost macros. ``wou``'s own
grid (its ``2_pdn.odb``) has VDD and VSS M5 straps at full height as well,
near x = 1 to 12 um.

Pin table as built
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 10 8 8 15 14 9 11

   * - group
     - side
     - style
     - layer
     - pitch
     - span in the table (um)
     - pins placed (um)
     - width (um)
     - um a pin
   * - ``clk``
     - south
     - clock
     - M5
     - 1 track
     - 0.096 to 5.0, from its start
     - x 0.108
     -
     -
   * - host, ``s_axi_`` (673)
     - south
     - staggered
     - M5
     - 1 track
     - 5.0 to 160.24, centred
     - 61.740 to 103.500
     - 41.760
     - 0.0621
   * - port 0, ``m0_axi_`` (367)
     - north
     - staggered
     - M5
     - 1 track
     - 0 to 41.31, centred
     - 9.516 to 31.980
     - 22.464
     - 0.0614
   * - port 1
     - north
     - staggered
     - M5
     - 1 track
     - 41.31 to 82.62, centred
     - 50.748 to 73.212
     - 22.464
     - 0.0614
   * - port 2
     - north
     - staggered
     - M5
     - 1 track
     - 82.62 to 123.93, centred
     - 91.932 to 114.684
     - 22.752
     - 0.0622
   * - port 3
     - north
     - staggered
     - M5
     - 1 track
     - 123.93 to 165.24, centred
     - 133.212 to 155.964
     - 22.752
     - 0.0622
   * - control, ``reg_``, ``rst_n``, scan, ``test_mode`` (110)
     - west
     - two M4 tracks
     - M4
     - 2 tracks
     - 5.0 to 82.62, centred
     - y 37.932 to 49.740
     - 11.808
     - 0.1083

Every pin is 0.084 um deep, except ``clk``, which is 0.200 um deep as in
``wou``. In the staggered style every second pin is 0.180 um deep, two M4
tracks further in, so that the V4 cuts of neighbouring pins, 0.024 um
apart against a cut spacing of 0.034 um, do not stand side by side. The
shapes have the layer's minimum width. The supply pins stay on M9, and no
pin is on M6 or M7.

The four staggered fabric ports take 90.4 um of the 165.24 um north edge.
That leaves 9.5 um to the northwest corner, 9.3 um to the northeast corner
and at least 18.5 um between neighbouring ports. In the alternating style
the ports come out about as wide, 22.176, 22.176, 22.512 and 22.416 um, or
0.0606 to 0.0615 um a pin. Its M5 pins take two tracks each and its M3
pins sit between them. The M3 pins cannot use the strap zones either,
because the straps' via stacks put M3 pads within 1 um of the edge.

Host port at one track
----------------------

The plan put ``s_axi_`` at two M5 tracks, which with the straps as counted
above takes 81.9 um. The south band's tables leave 75.7 um between their
halos and 79.7 um between the macro edges. ``floorplan.rpt`` has the
issue table at x 34.074 to 42.434 um with its pins east and the epoch
table from x 122.094 um with its pins west. At two tracks, the pin step's macro check stopped the
floorplan stage on 54 pins that lay over those tables or their halos. The
host port therefore takes the staggered style as well, 41.76 um centred at
x = 82.6 um. Should a later floorplan move the south band's tables apart,
the host port can return to two tracks.

Routed trial
------------

Each trial routes only its group's nets and holds every other net, 58,469
nets for port 0 and 58,163 for the host port. In the alternating style
the fabric port's M5 pins are at two tracks and its M3 pins between them.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - port 0, staggered
     - port 0, alternating
     - host, staggered
     - host, alternating
   * - nets routed
     - 367 of 367
     - 367 of 367
     - 668 of 668
     - 668 of 668
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - pins without access
     - 0
     - 0
     - 0
     - 0
   * - violations at detailed iterations 0, 1, and on
     - 132, 39, 24, 10, 5, 0
     - 132, 53, 35, 19, 10, 0
     - 0
     - 26, 0
   * - wire length
     - 31,449.8 um, 85.69 um a net
     - 31,457.7 um, 85.72 um a net
     - 783.5 um, 1.17 um a net
     - 915.5 um, 1.37 um a net
   * - vias
     - 3,534, 9.63 a net
     - 3,770, 10.27 a net
     - 2,678, 4.01 a net
     - 3,214, 4.81 a net
   * - pins left on their own track with no via near the pin
     - 194 of 367
     - 89 of 367
     -
     -

Five host ports have no load: ``s_axi_awaddr[0]`` to ``[3]`` and
``s_axi_wlast``. Their nets reach no cell, so the trial lists them apart
and routes 668 nets. The router's own summary counted no loops, no vias
beside their pins and no faults on held wiring in all four trials.

From ``pin_trial/port_0/staggered/pin_trial.rpt``::

  group: port_0
  style: staggered
  pins: port_0   north staggered   M5       367 pins     9.516 to   31.980 um  22.464 um wide  0.0614 um a pin
  held nets: 58469
  ports without a load: 0
  nets routed: 367 of 367
  router violations: 0
  pins without access: 0
  nets without wires: 0
  wire length: 31449.8 um, 85.69 um a net
  vias: 3534, 9.63 a net

From ``pin_trial/port_0/alternating/pin_trial.rpt``::

  pins: port_0   north alternating M5/M3    367 pins     9.612 to   31.788 um  22.176 um wide  0.0606 um a pin
  router violations: 0
  pins without access: 0
  vias: 3770, 10.27 a net

Decision
--------

Both styles routed with no violation and no pin without access. The
fabric ports keep the staggered style, which ``pins(fabric_style)`` names
in ``flow/products/wou_square_pins.tcl``, and the host port takes it too.

The block's router reaches staggered pins more easily, as measured. It
needs 6% fewer vias a net on port 0 (9.63 against 10.27) and 17% fewer on
the host port (4.01 against 4.81). It repairs fewer violations on the way,
with 10 left after iteration 3 on port 0 against 19, and none at all on
the host port against 26 at the first iteration. Over half of the
staggered pins are left straight on their own M5 track.

The chip's side is reasoning and was not measured. With staggered pins
each bus arrives on one layer, M5, as a plain run of wires at one track.
The alternating style would need half of each bus on M3 outside the
block, a narrower and lower layer, at a pitch that differs from the M5
half.

What the trial does not show
----------------------------

Each trial routes its group alone, and a group routed alone is forgiving.
On the earlier placement two denser styles also routed clean alone, M5 and
M3 alternately at one track each (0.030 um a pin) and M3 alone at one
track (0.041 um a pin). A clean trial therefore does not prove that the
full run routes the pins clean with every net in place. The full run's
DRC and pin access counts answer that (run r21).

Checks seen to fail
-------------------

Each case below was a deliberate bad input, except the first, which is
the square's real floorplan with ``s_axi_`` at two tracks.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - result
   * - host port at two M5 tracks on the square's floorplan
     - the stage stops with ``54 pin faults: {s_axi_awaddr[0] on
       u_issue_tables.u_issue_sram.u_macro or its halo} ...``
   * - a pin moved 5 nm off its track
     - ``m0_axi_awaddr[0] off the M5 tracks``
   * - a pin moved onto its neighbour's track
     - ``m0_axi_awaddr[11] on the track of m0_axi_awaddr[0]``
   * - a pin moved into a strap zone
     - ``m0_axi_awaddr[38] in a supply zone of M5``
   * - a port's pin removed
     - ``m1_axi_bready has 0 pin shapes`` (the message now reads ``has no
       pin``)
   * - the control group left out of the table
     - ``port reg_ack is in no pin group``
   * - the host span shrunk to 5 to 60 um
     - ``group host: 673 pins do not fit ...``
   * - pins on M1
     - ``group port_0: 367 pins do not fit ...``, because the M1 rails
       take the whole edge
   * - ``pin-trial`` with an unknown style, with ``PRODUCT=wou`` or
       without a style
     - stops with an error
   * - ``pin-trial`` on a scratch copy of the trial script that deletes
       one net's wire and moves one pin away from its wire
     - ``1 pins without access``, ``1 nets without wires``, exit status 1

``wou`` unchanged
-----------------

``make layout THREADS=4 && make patch-base-check`` passed after the pin
step's commits, the last time on a tree that differs from commit 9b49fa9
only in a comment of ``flow/pin_trial.tcl``. Each time the floorplan stage
ran again because its inputs had changed, and ``build/flow/final/wou.def``
and ``wou.v`` matched ``eco/base.sha256``. The power grid step alone on
``wou``'s ``1_floorplan.odb`` also wrote a ``2_pdn.def`` identical byte for
byte to the one from before the change.

Not run or not checked
----------------------

- The full routed run of the square with every net in place (run r21).
- ``flow/scan_stitch.tcl`` orders its strips by the x of each ``scan_in``
  pin. On the square's west edge every ``scan_in`` pin has x = 0, so the
  order falls back to the chain number. ``make PRODUCT=wou_square scan``
  passes with chains of 1,039 to 1,040 flops, but the strips do not follow
  the pins.
- At the time of this run ``make PRODUCT=wou_square check-floorplan``
  failed ``pin_sides`` and ``port_order``, because the floorplan check still
  held ``wou``'s sides. It takes the sides from the product's settings
  since commit 274f7dd.
