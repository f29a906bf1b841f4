Hand-off views for chip integration
===================================

Run r10 built the hand-off views with ``make handoff THREADS=4`` from the
final database of run r06 (a copy of its ``build/flow/final``, with the
layout frozen since run r04). The layout was not rebuilt. The views of run
r06 had three faults for the chip: the abstract blocked M6 and M7 whole,
so the reserved tracks were closed to the chip's nets, the ``clk`` pin shape
reached 0.1 um outside the outline, and the hand-off recorded neither its
commit nor its database. The scan chains went out as the stitch stage's text
record.

What each view holds
--------------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``wou.gds``
     - a copy of the final merged GDS with fill, the one DRC and LVS read
   * - ``wou.lef``
     - outline 116.802 x 233.820 um, origin, site ``asap7sc7p5t`` (2,163 by
       866 sites), 2,254 pins on their edges (``clk`` clipped to the
       outline), ``VDD`` and ``VSS`` on 23 M9 straps, bloated obstructions on
       M1 to M5 and M8, corridor obstructions on M6 and M7
   * - ``wou_func_SS.lib``, ``wou_func_FF.lib``
     - functional mode with the functional constraints less their driving
       cells, one session a corner, with the block's SPEF
   * - ``wou.v``, ``wou_power.v``
     - the routed netlist without and with supply pins
   * - ``wou_SS.spef``, ``wou_FF.spef``
     - one extraction with the PDK's only rule set, written once per corner
   * - ``wou_func.sdc``, ``wou_shift.sdc``
     - the committed constraints, which source the sign-off helper
   * - ``wou_func_resolved.sdc``, ``wou_shift_resolved.sdc``
     - written after reading the committed constraints on the routed
       database with the SS SPEF, so every port delay carries its reference
       register
   * - ``wou_scan.stil``
     - not built, see below
   * - ``manifest.txt``
     - commit, checksums of the database, DEF, GDS and sign-off helper, a
       checksum per view, and the one database that every session read

The abstract is written twice from the database with the overlay's
reserved-track blockages taken out of the session: once bloated, which gives
every layer but M6 and M7, and once in detail, which gives the real shapes
on M6 and M7. On those layers each reserved track keeps a corridor of its
wire width and spacing each side (0.096 um), and the rest is covered with a
design rule width of 0.032 um. Detailed shapes closer to a reserved track
than the spacing for their width stay in the abstract as drawn. The session
reported::

  outline 116.802 x 233.82 um, 2163 x 866 sites of asap7sc7p5t
  M6: 914 of 3653 tracks reserved
  M7: 457 of 1825 tracks reserved
  M6: 5272 layout shapes closer to a reserved track than their spacing
  M7: 0 layout shapes closer to a reserved track than their spacing
  pin shapes clipped to the outline: clk

Reserved tracks in the abstract
-------------------------------

``make check-lef`` reads the abstract, the PDK's technology LEF and the
final DEF. It takes the reserved tracks as the overlay picks them (the first
of the grid and every fourth after it), checks that the DEF's blockages sit
exactly there, and counts the tracks on which a wire of the layer's width
keeps the spacing of the PDK's table from every obstruction and pin over the
whole outline. The spacing is that of the wider of the two shapes, or of a
stated design rule width. Supply shapes get no exception, because a chip
wire on the track must keep the same spacing to them. The check also holds
every pin to its edge and layer, inside the outline, ``clk`` within 1 um of
the west edge, and the fabric ports in order from north to south.

.. list-table::
   :header-rows: 1

   * - abstract
     - M6 open
     - M7 open
     - pins
     - result
   * - run r06's (layers blocked whole)
     - 0 of 914
     - 0 of 457
     - ``clk`` outside the outline
     - FAIL, 3 failures
   * - run r10's, M6 and M7 replaced by one full rectangle each
     - 0 of 914
     - 0 of 457
     - pass
     - FAIL, 2 failures
   * - run r10's
     - 732 of 914
     - 457 of 457
     - pass
     - FAIL, 1 failure
   * - run r10's without the detailed M6 shapes
     - 914 of 914
     - 457 of 457
     - pass
     - pass

On the fully blocked layers the check reported::

  M6: 0 of 914 reserved tracks open over the outline
  FAIL M6: 914 of 914 reserved tracks blocked
  M7: 0 of 457 reserved tracks open over the outline
  FAIL M7: 457 of 457 reserved tracks blocked
  FAIL check-lef: 2 failures

On the hand-off abstract it reported::

  M6: 732 of 914 reserved tracks open over the outline
    track at 89.616 um blocked by obstruction 0.885 89.421 0.939 89.555
    track at 89.360 um blocked by obstruction 0.885 89.421 0.939 89.555
  FAIL M6: 182 of 914 reserved tracks blocked
  M7: 457 of 457 reserved tracks open over the outline

The 182 tracks pass the power grid's via stacks from M5 to M8. Each stack
has two cuts by two, which gives an M6 landing pad 0.054 um wide and
0.134 um tall, centred between two reserved tracks. Its edges are 0.045 um
from the reserved wires on either side, which keeps the minimum spacing of
0.032 um, but the PDK's spacing table asks 0.072 um for a shape wider than
0.033 um. Eight single-cut pads at y 90.035 to 90.089 um (x 73.8 to
81.1 um, where M5 straps end at y 90.108 um) are 0.023 um from a reserved
track, closer than even the minimum spacing. The DRC deck that sign-off runs
asks only the minimum spacing on M6 (M6.S.1, 32 nm). With that spacing in
place of the table, a trial copy of the check found 913 of 914 M6 tracks
open, all but the one at y 90.128 um beside those eight pads. We keep the
table, because the chip's router reads it and will not route those tracks. The layout's own
rule count (rule 3, shapes on reserved tracks) is 0, because nothing lies on
the tracks themselves. A stack with a single cut row on M6 gives a pad
0.054 um tall and leaves 0.085 um each side. That is a change of the power
grid, which this run did not make.

Timing models against flat timing
---------------------------------

``make model-compare`` reads each functional model under a top that holds
the model alone, with the clocks, uncertainty, loads, case analysis and 5%
cell-delay derates of the functional constraints, and times the flat routed
netlist with the same constraints less driving cells and the same SPEF. Both
put the compared ports at zero delay against the clock edge at the clock
pin. Inputs give the setup and hold that the model states for them, and
outputs their latest and earliest clock-to-output, in ps.

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - SS flat
     - SS model
     - FF flat
     - FF model
   * - ``s_axi_awvalid``
     - setup / hold
     - 53.8 / 171.0
     - 53.8 / 171.0
     - -9.3 / 122.6
     - -9.3 / 122.6
   * - ``s_axi_wdata[0]``
     - setup / hold
     - -46.0 / 147.1
     - -46.0 / 147.1
     - -60.9 / 118.0
     - -60.9 / 118.0
   * - ``s_axi_awready``
     - max / min
     - 580.9 / 395.1
     - 581.5 / 395.0
     - 331.1 / 222.0
     - 331.5 / 221.8
   * - ``s_axi_bvalid``
     - max / min
     - 567.6 / 404.6
     - 568.2 / 404.3
     - 323.0 / 224.0
     - 323.4 / 223.9
   * - ``m0_axi_bvalid``
     - setup / hold
     - 46.2 / 105.5
     - 46.2 / 105.7
     - -12.3 / 97.0
     - -12.3 / 97.0
   * - ``m0_axi_wdata[0]``
     - max / min
     - 578.3 / 500.3
     - 579.2 / 500.0
     - 307.7 / 269.0
     - 308.1 / 268.8
   * - ``m1_axi_bvalid``
     - setup / hold
     - 27.9 / 110.7
     - 27.9 / 110.7
     - -29.6 / 102.6
     - -29.6 / 102.6
   * - ``m1_axi_wdata[0]``
     - max / min
     - 522.5 / 448.2
     - 523.5 / 448.2
     - 284.4 / 246.6
     - 284.9 / 246.6
   * - ``m2_axi_bvalid``
     - setup / hold
     - -36.9 / 161.9
     - -36.9 / 162.2
     - -49.0 / 116.5
     - -49.0 / 116.6
   * - ``m2_axi_wdata[0]``
     - max / min
     - 645.3 / 562.1
     - 646.3 / 562.0
     - 338.2 / 295.3
     - 338.7 / 295.0
   * - ``m3_axi_bvalid``
     - setup / hold
     - -48.6 / 169.8
     - -48.6 / 169.8
     - -54.2 / 121.0
     - -54.2 / 121.0
   * - ``m3_axi_wdata[0]``
     - max / min
     - 603.3 / 528.1
     - 604.1 / 527.9
     - 340.7 / 298.2
     - 341.2 / 298.1
   * - ``reg_addr[0]``
     - setup / hold
     - -108.4 / 207.0
     - -108.4 / 207.0
     - -61.5 / 110.7
     - -61.5 / 110.7
   * - ``reg_rdata[0]``
     - max / min
     - 573.8 / 499.7
     - 574.4 / 499.4
     - 276.1 / 242.0
     - 276.5 / 242.0

The largest difference is 1.0 ps, against the comparison's tolerance of
5 ps. The FF model has its own clock-to-output (331.5 ps at
``s_axi_awready`` against 581.5 ps at SS), so one session a corner kept the
slow corner out of it. Without the cell-delay derates at the model, its
setup and hold stayed the same but every clock-to-output moved by up to
29.8 ps, and the comparison failed::

  m3_axi_wdata[0]  clock_to_output_max      603.3     575.3 <
  largest difference 29.8 ps, tolerance 5.0 ps
  FAIL 14 figures of the model differ from flat timing by more than 5.0 ps

The model writer therefore derates the paths behind the checks but not the
delay arcs. The integration notes tell the chip to derate the model's cell
delays as any cell's. The writer warned that it leaves out exceptions with
``-through`` or ``-to`` (the register port's crossing bounds), which can
only make the model tighter.

The shift mode gets no model. A shift model was written and then dropped,
because the writer puts the one tester clock on ``clk`` and leaves
``reg_clk`` without a clock pin, so every ``reg_clk`` check referred to
``clk``. Shift has 3.0 ns budgets at 10 ns, and sign-off in run r06 gave
+3,552.5 ps of setup and +3.5 ps of hold in that mode. A chip that times
shift across the boundary can use the netlist, the SPEF and the resolved
shift constraints.

Clock figures
-------------

``make check-clock-tree`` ran on the same database with the hand-off SPEF,
in all four mode and corner pairs, and passed. For ``clk`` at SS the mid
arrivals spread from 241.0 to 289.9 ps (skew 49.0 ps) with 310.5 ps of
insertion, and at FF from 149.8 to 183.3 ps with 196.0 ps. The models' clock
tree paths at ``clk``, for a 20 ps slew, are 229.0 to 288.0 ps at SS and
145.2 to 184.5 ps at FF. Both are in the integration notes.

Chain definitions
-----------------

The chain definitions are to come from the final layout as
``build/flow/final/wou_scan.stil``, written during ``make final``. That file
does not exist on this branch yet, so ``make handoff`` stopped there::

  build/handoff/wou_scan.stil: input missing: build/flow/final/wou_scan.stil

Every other view was built (``make -k``). The manifest rule was exercised
once with a placeholder STIL file, which was removed again. It listed the
commit, the four sources and 16 views, and one database read by every
session.

Not run
-------

- No layout stage and no sign-off run. The figures are those of run r06's
  database and come again from the closing run.
- The views were not read by any chip-level tool, and the GDS was copied,
  not checked again.
- The LEF check covers the reserved tracks and pins, not the obstructions
  on M1 to M5, M8 and M9, which are the layout tool's own bloated abstract.
- The resolved constraints were written at SS only.
