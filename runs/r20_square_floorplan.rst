Floorplan and clock trunk of the square derivative
==================================================

Run r20 gathers the development runs of ``wou_square``'s layout: six
floorplan trials, v1 to v6, which placed the tag tables and the completion
group, and nine full layouts, runs 1 to 9, which built the ``clk`` trunk
for the square's bands. None of them is a release. The floorplan and its
band densities at placement answer the first part of review finding U1.
The routed run's congestion map and layout picture, its second part, are
run r21's.

Floorplan trials
----------------

Each trial is ``make PRODUCT=wou_square place-global THREADS=4`` on
release 1.4's synthesized netlist. The trials came before the pin step's
table (run r19) and used a pin table of their own, which was never
committed. It put ``s_axi_`` on the south edge at two M5 tracks, centred
and 64.6 um long, and each fabric port centred on its quarter of the north
edge at an average pitch of 0.054 um, port 0 west, with the pins in the
order of release 1.2.1's footprint. The register port went on M4 on the
southern half of the west edge and ``clk`` at the southwest corner.

Density is the free-area cell density of each band (``place/place.rpt``),
against the limit of 0.65. Slack is the worst setup slack at placement
(``place/timing.rpt``, SS, ideal clocks). Overflow comes from a trial
global route of the scan stage's database with the route stage's layer
settings and no clock tree, and counts the tracks over the adjusted
capacity. Every edge still had free tracks. The trial route script is not
part of the flow, and its counts only compare the trials with each other
and with ``wou``.

The same measures on ``wou``, with release 1.4's flow in the same clone,
gave a worst slack of +33.4 ps (``m2_axi_awready`` to port 2's
``aw_address_high``) and 217 tracks of overflow.

.. list-table::
   :header-rows: 1

   * - ``wou`` band
     - density
   * - ``west_band``
     - 0.501
   * - ``write_buffer_channel``
     - 0.544
   * - ``centre``
     - 0.546
   * - ``east_band``
     - 0.543

These are common to all six trials. In the DEF, R0 is the kit's N (pins
west) and MY its FN (pins east).

- The south band is 36.72 um high. The issue table (MY, x = 34.07 um) and
  the epoch table (R0, x = 122.09 um) face each other with their pin edges
  80 um apart around the ``s_axi_`` pins, and the header queue (MY,
  x = 130.84 um) stands back to back with the epoch table. All three stand
  on the south edge.
- The write buffer row runs from y = 36.72 to 70.32 um as four MY and R0
  pairs facing 12 um channels, neighbouring pairs back to back, then the
  strobe bank (MY) at the east end. Its macros run from x = 18.52 to
  144.39 um, which leaves 18.52 and 20.85 um at the ends.
- The completion group stands at y = 75.60 um, 4 um above the row, with the
  acknowledge table (R0) at its west end and the flag store banks as two
  MY and R0 pairs around 12 um channels, centred on the die.

.. list-table::
   :header-rows: 1
   :widths: 5 27 6 6 6 6 6 6 6 6 9 7

   * - trial
     - change and reason
     - south
     - row
     - completion
     - port 0
     - port 1
     - port 2
     - port 3
     - north
     - worst slack (ps)
     - overflow
   * - v1
     - Tag tables on a diamond of 50 um (Manhattan) around the completion
       group's centre, so that all four are about equally far (50.6, 49.4,
       48.9 and 50.3 um). Tables 0 and 3 stand level with the group at
       y = 77.76 um, tables 1 and 2 north of it.
     - 0.508
     - 0.509
     - 0.535
     - 0.488
     - 0.548
     - 0.566
     - 0.521
     - 0.528
     - +28.7
     - not run
   * - v2
     - Tag tables in a line, each centred in its slice, their tops 24 um
       below the north edge (y = 112.32 to 140.32 um), pins towards the
       middle.
     - 0.506
     - 0.494
     - 0.536
     - 0.497
     - 0.551
     - 0.565
     - 0.530
     - 0.533
     - +45.1
     - 356
   * - v3
     - v2 with each tag table 12 um towards the middle, off its port's pin
       cluster, where v2's route had its hot spots.
     - 0.510
     - 0.490
     - 0.549
     - 0.487
     - 0.542
     - 0.566
     - 0.536
     - 0.530
     - +37.4
     - 1,210
   * - v4
     - v2 with a setback of 30 um, to give the ports' wires more room north
       of the tag tables.
     - 0.509
     - 0.491
     - 0.531
     - 0.488
     - 0.556
     - 0.562
     - 0.528
     - 0.530
     - +39.3
     - 1,114
   * - v5
     - v2 with a setback of 16 um, to leave the path from the group to the
       port registers open.
     - 0.501
     - 0.518
     - 0.545
     - 0.484
     - 0.553
     - 0.568
     - 0.524
     - 0.529
     - +39.7
     - 1,273
   * - v6
     - v2 with the acknowledge table at the group's east end instead of
       its west end.
     - 0.507
     - 0.512
     - 0.510
     - 0.487
     - 0.551
     - 0.563
     - 0.522
     - 0.527
     - +24.3
     - 1,370

v2 is the committed floorplan (commit 115beff). It had the best slack of
the six, +45.1 ps, and the least overflow of the five that were routed, and
no band came above 0.565. A run of the committed scripts with the same pin
table gave the same ``place.rpt`` and +45.1 ps.

- v1: the worst paths were the free list logic of tag tables 0 and 3
  (``write_tag`` to ``free_tag``, ``next_tag`` and ``write_entry``). The
  placer put that logic beside the ports' registers near the north edge,
  for table 0 at x = 5 to 17 um and y = 146 to 153 um, while its macro
  stood at y = 78 to 106 um. Tag tables 0 and 3 had 11 and 39 endpoints
  under +60 ps, tables 1 and 2 had 5 and 6, and in v2 each table has 2.
  With all four tables behind their port registers (v2) these paths left
  the worst list and the worst slack rose by 16 ps.
- v2: the worst paths are the fabric ports' ``awready`` inputs into the
  flag store's used bits and the ports' ``aw_address_high``, the classes of
  ``wou``'s worst paths at placement. Of the 400 worst endpoints, 41 used
  bits and 28 ``aw_address_high`` bits are under +60 ps, against 64 and 72
  in ``wou``. The completion group is 95.2, 53.7, 55.4 and 96.6 um from the
  four tag tables, centre to centre. In ``wou`` the centre of the count and
  flag columns is about 125 um from the outer tag tables and 66 um from the
  inner ones, a similar ratio (release 1.4's ``floorplan.rpt``).
- v2's route has its hot spots in horizontal congestion just north of tag
  tables 1 and 2 (x = 60 to 70 um and 100 to 110 um, y = 130 to 160 um) and
  in the lower part of the write buffer's second channel (x = 60 to 70 um,
  y = 40 to 50 um). ``wou``'s hot spots lie in its west band and write
  buffer channel near y = 130 to 170 um. Moving the tag tables sideways
  (v3), deeper (v4) or nearer the edge (v5) made both the overflow and the
  slack worse, so the tables stay centred in their slices at 24 um.

Placement with the pin step's table
-----------------------------------

Clock trunk run 5 below placed the committed floorplan with the pin step's
table of run r19, the host port at one M5 track. Its ``place/place.rpt``:

.. list-table::
   :header-rows: 1

   * - band
     - cells (um2)
     - free area (um2)
     - density, run 5
     - density, v2
   * - ``south_band``
     - 2,444.2
     - 4,913.1
     - 0.497
     - 0.506
   * - ``write_buffer_row``
     - 1,164.8
     - 2,289.8
     - 0.509
     - 0.494
   * - ``completion``
     - 555.1
     - 1,044.4
     - 0.531
     - 0.536
   * - ``port_0``
     - 1,746.6
     - 3,547.5
     - 0.492
     - 0.497
   * - ``port_1``
     - 1,451.6
     - 2,642.2
     - 0.549
     - 0.551
   * - ``port_2``
     - 1,559.9
     - 2,767.8
     - 0.564
     - 0.565
   * - ``port_3``
     - 1,885.8
     - 3,544.4
     - 0.532
     - 0.530
   * - ``north_band``
     - 6,643.8
     - 12,501.8
     - 0.531
     - 0.533

The worst setup slack at placement was +34.9 ps (``place/timing.rpt``),
against +45.1 ps with the trials' pin table. We did not trace the
difference.

Clock trunk runs
----------------

Runs 1 to 9 are full layouts of the square through the final stage, on the
committed floorplan. Run 1 used the trunk of commit ae701f1, run 5 that of
commit f78aa98 and run 9 that of commit be1c50b, which release 1.5 keeps.
The others are the steps between them, each with the changes listed. Runs
1 to 3 had the pin step's first table, with the host port at two M5 tracks
over the south band's tables, which the pin step's macro check now refuses
(run r19). Run 4 took the table with the host port at one track.

The register figures are the insertion delay over the registers at SS,
with the clock tree stage's estimated parasitics, and its spread
(``cts/cts.rpt``), against the targets of 80 ps skew and 350 ps insertion.
Setup at SS and hold at FF are the flow's own figures after the ECO stage,
on the route stage's extraction (``eco/eco.rpt``). Every run routed with no
router violation, and its rule counts were 0, 0 and 0
(``final/wou_rules.rpt``), except run 8.

.. list-table::
   :header-rows: 1
   :widths: 5 43 12 8 12 20

   * - run
     - trunk configuration
     - register insertion (ps)
     - spread (ps)
     - branch medians (ps)
     - setup SS / hold FF after ECO (ps)
   * - 1
     - ``wou``'s trunk on the square's bands, the completion group a band
       of its own, the centre buffer level with the completion group's
       taps, balance towards the latest branch
     - 244.6 to 335.2
     - 90.5
     - 245.1 to 325.5
     - +8.3 / +10.1
   * - 2
     - the completion group's registers joined to the port slices
       (``cts(bands)``), the centre level with port 1's taps, gates of up
       to 64 registers on their band's gate tap (``small_gate_sinks`` 64)
     - 254.2 to 335.0
     - 80.8
     - 254.6 to 320.4
     - +10.0 / +10.1
   * - 3
     - ``small_gate_sinks`` back to 32, balance towards the median branch,
       the completion group's small gates on the slices' gate taps
     - 245.4 to 332.7
     - 87.3
     - 246.1 to 322.7
     - +9.7 / +10.1
   * - 4
     - small gates grouped by every band again, so that the completion
       group keeps a gate tap, and every large gate's hub below the centre
       buffer, and the host port at one M5 track
     - 249.9 to 334.1
     - 84.2
     - 250.3 to 331.4
     - +24.4 / +10.1
   * - 5
     - large gates back on the trunk's gate hub, gates of 33 to 64
       registers on a hub of their own below the centre
       (``deep_gate_sinks`` 64)
     - 255.6 to 332.0
     - 76.4
     - 256.0 to 331.9
     - +23.0 / +10.1
   * - 6
     - run 5 with each gate tap cut to serve at most 60 um of its band
     - 255.4 to 360.9
     - 105.5
     - 255.8 to 342.5
     - not kept
   * - 7
     - run 5 with the gate taps fed by the trunk beside the centre buffer,
       and the register files 25 ps before the registers' median
     - 225.1 to 328.2
     - 103.1
     - 225.5 to 325.7
     - not kept
   * - 8
     - run 5 with gates of up to 76 registers below the centre, and the
       register files 15 ps before the registers' median
     - 257.1 to 329.5
     - 72.5
     - 260.2 to 329.4
     - +25.5 / +10.3, rule 1: 11
   * - 9
     - run 5 with the register files 15 ps before the registers' median
       (kept)
     - 255.6 to 328.2
     - 72.6
     - 256.0 to 328.3
     - +30.5 / +10.3

Each run's earliest and latest branches, and what the next run changed:

.. list-table::
   :header-rows: 1
   :widths: 5 31 31 33

   * - run
     - earliest branches
     - latest branches
     - change for the next run
   * - 1
     - the completion group's two taps (about 150 registers each, shallow
       trees) at
       245 to 252 ps on BUFx2_R, the slowest tap cell, and the gates of 64
       registers at 245 to 253 ps on ICGx1_R, the slowest gate cell
     - the gate of 289 registers at 325.5 ps
     - The early branches could slow no further, so balance towards the
       latest branch left the spread at 90.5 ps. The completion group's
       registers join the slices around it, the centre moves level with
       port 1's taps, and the gates of 64 hang on their band's gate tap.
   * - 2
     - gates of 76 (254.6 ps) and 197 registers (264.9 ps) on the slowest
       gate cell
     - gates of 17 and 24 registers behind the now deeper gate taps, at
       329 to 335 ps on the fastest gate cell
     - The gates of 64 had made the gate taps' trees deeper. They leave
       the gate taps again (``small_gate_sinks`` 32), balance aims at the
       median branch, and the completion group's small gates move to the
       slices' gate taps.
   * - 3
     - gates of 64 registers at 246 to 254 ps on the slowest gate cell
     - gates of 17 and 24 registers at 325 to 332 ps on the fastest gate
       cell
     - On the slices' gate taps the completion group's small gates spread
       their trees over the slices and came late. Small gates are grouped
       by every band again, and every large gate gets its hub below the
       centre.
   * - 4
     - gates of 24 registers at 250 ps, and port 1's taps beside the centre
       at 252 to 258 ps, on the slowest cells
     - gates of 576, 289 and 186 registers at 313 to 331 ps on the fastest
       gate cell
     - Below the centre the largest gates came too late. They return to
       the trunk's gate hub, and only gates of 33 to 64 registers keep a
       hub below the centre.
   * - 5
     - gates of 76 registers at 256 to 258 ps on the slowest gate cell
     - the flag counters' key gates of 24 registers at 322 to 332 ps on
       the fastest gate cell
     - The late gates were first taken for the write buffer's slot gates,
       and each gate tap was cut to serve at most 60 um of its band.
   * - 6
     - unchanged
     - the key gates at 345 to 361 ps on the fastest gate cell
     - Cutting the gate taps made the key gates later, so their lateness
       lies below the gates. A query of the tree showed why: each key's 24
       registers lie at the write buffer row's west end, where the closes
       from the south band meet the matches in the north band, over up to
       80 um of height, and the trees behind those gates are deep. The
       change was dropped, and the gate taps were fed one level higher.
   * - 7
     - the key gates whose registers lie close together, at 225 to 238 ps
       on the slowest gate cell
     - large gates and the south band's taps at 315 to 326 ps on the
       fastest cells
     - The key gates differ among themselves by more than the gate ladder
       spans. The change was dropped.
   * - 8
     - gates of 197 registers and taps near the centre, about 260 ps
     - the key gates, about 329 ps
     - The registers came within 72.5 ps and the register files within
       the same range, but one branch net of a large gate's tree
       (``clknet_2_2__f__016855_``) jogged down to M4 and M5 at tag table
       2's southeast corner, 11 shapes that rule 1 counts. The ECO's clock
       reroute left them. A reroute repeated up to three times in the
       route stage made the router's shorts on M6 and M7 grow to 2,158
       over its iterations and was stopped. The gates of 76 went back to
       the trunk's gate hub.
   * - 9
     - gates of 64 and 76 registers and taps near the centre, about 256 ps
     - the key gates, about 328 ps
     - Kept. The hand-off's extraction gives 77.0 ps of skew and 333.6 ps
       of insertion over the registers at SS, and the register files lie
       within that range (``make check-clock-tree
       CLOCK_PARASITICS=handoff``), so the own clock check passes.

In run 5 the register files, clocked 40 ps before the registers' median,
arrived from 216.2 ps, so that the skew over registers and register files
was 98.7 ps after routing with the registers at 76.6 ps, and the own clock
check failed ``clk all``. Runs 8 and 9 clock them 15 ps before the
median (``cts(macro_offset)``), which adds hold repair at their inputs.

Setup after the ECO stage rose from about +10 ps to +24.4 ps in run 4,
which changed both the trunk and the pin table. The runs do not tell the
two changes apart. Hold at FF was +10.1 to +10.3 ps in every run.

The skew of run 9 leaves 3.0 ps to the target. The key gates set the late
end and the slowest gate cell the early end, and neither the trunk's
settings nor the tap cut moved them apart, so a wider margin would need
the keys' registers placed closer together, which no run tried.

Not run or not checked
----------------------

- The routed run's congestion map and layout picture, the full run's pin
  access and DRC counts, and the sign-off of the square (run r21).
- The trial global route of the floorplan trials is not part of the flow,
  and no routed run measured the trials' hot spots again.
- The floorplan trials did not route, build a clock tree or time hold.
- The power grid warns that 18 rail segments beside the macros' north and
  south halos have no via up over two strap pitches (PDN-0257), where
  ``wou`` has 9 such warnings. The grid check of ``flow/pdn.tcl`` passes.
- The difference in slack at placement between the trials' pin table and
  the pin step's table, and the rise of setup in run 4, were not traced.
