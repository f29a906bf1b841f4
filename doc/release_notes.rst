=============
Release notes
=============

The write ordering unit is released as one flat hard block. A release is
the layout that ``make signoff`` builds from one commit, and it is signed
off when the sign-off command ends in SIGNOFF PASS on a clean checkout of
that commit and its release run passes on the same build. Every release
below is rebuilt by a make target on a checkout of its own commit, and the
run records give the reasons and full reports behind each change. The
ID that each release reads is listed in the document "Write ordering unit
interface", section "Identification".

Release 1.5.2
=============

Release 1.5.2 keeps the register port's acknowledge through a core reset.
In release 1.5.1 and earlier the core reset cleared the core's
acknowledge, so a master that held ``reg_req`` for 3 or more ``reg_clk``
cycles after ``reg_ack``, with ``rst_n`` asserted just after it, saw
``reg_ack`` fall while ``reg_req`` was still high, and from about 7 cycles
had the access performed a second time after the reset. Now a transfer
acknowledged before or during a core reset keeps ``reg_ack`` high until
the master lowers ``reg_req`` and is performed once, whatever the master's
timing (document "Write ordering unit interface", section "Resets"). The
ID reads 0x574F5522 on both products (metal revision 2). Both products
take the change as a second metal-only revision, on their release 1.5.1
layouts, from ``eco/rtl_2.patch`` and ``eco/bench_2.patch``.

Verdict (run record r25, commit de54fc6, on a build started empty that
rebuilt release 1.5 and 1.5.1 of both products at their checksums):
SIGNOFF PASS with 31 checks in the release runs of ``signoff/wou_eco.toml``
and ``signoff/wou_square_eco.toml``, record 23 of 23 on each. Every own
check and ``make model-compare`` (0.7 ps) passed on both layouts.

Figures against release 1.5.1 (``wou`` / ``wou_square``): setup at SS
+12.2 / +35.7 ps (+12.2 / +38.4), hold at FF +5.2 / +7.8 ps and in shift
+5.2 / +7.8 ps (+5.2 / +6.5), skew, insertion and port skew unchanged,
SLVT 7.1 / 7.8%, rules 0, 0, 0, IR drop 0.69 / 0.87%, bench 1000 / 1000
beats per 1,000 cycles, flag release 8 cycles, mutants 28 of 30 and 20 of
20. No table of either hand-off timing model moved by more than 1.3 ps.

Rebuild: on a checkout of the release's commit, ``make -j2 signoff``
(release 1.5 of both products) and then ``make -j2 signoff-patch``, which
builds release 1.5.1 (``SPIN=1``) as the base and then release 1.5.2.

What changed:

- ``eco/rtl_2.patch``: in a core reset the core-side acknowledge can fall
  with the synchronized request but never rise, and metal revision 2.
  ``eco/bench_2.patch``: the case ``held_request`` after ``+test=reset_core``
  and after ``+test=registers +period_ns=1.176``, a CTRL write, a CTRL read
  and an ERROR write of ones with ``reg_req`` held 0 to 12 ``reg_clk``
  edges after ``reg_ack`` and ``rst_n`` at its minimum just after it.
- The patch stages insert gates only on nets that feed a point still
  apart, so the hold, which release 1.5.1 gated in, gets no second gate.
  The change maps onto 3 spare cells in ``wou`` and 4 in ``wou_square``
  and changes 7 of 42 mask layers (M1 to M4, V1 to V3) on each.
- The patch configurations in ``signoff/`` judge release 1.5.2 against
  each product's release 1.5.1 layout. Release 1.5.1's sign-off ran at
  commit 40fbf6c.
- The interface document gives the register timing after a port
  handshake, the rejection logging point, STATUS.idle after a fabric B,
  the reset edges and other corrections, and the specification derives
  the ``rst_n`` minimum of 32 ``clk`` cycles from the power-up case.

Release 1.5.1
=============

Release 1.5.1 adds CTRL.flag_hold (bit 1): while it is set, no
flag-class write is dispatched to the fabric, and everything else goes on,
so a driver can quiesce the consumers of its notifications without
stopping data. The document "Write ordering unit interface", section
"Flag release hold", gives its outcome in each case. The ID reads
0x574F5521 on both products (metal revision 1). Both products take the
change as one metal-only revision of their own release 1.5 base layers,
from the patches in ``eco/`` and the patch stages (``make
signoff-patch``). The committed RTL, bench and layout scripts still build
release 1.5.

Verdict (run record r24, commit 40fbf6c, on run r21's clean release 1.5
build): ``signoff/wou_eco.toml`` SIGNOFF PASS with 30 checks (``--record``, record not applicable while it writes), and ``signoff/wou_square_eco.toml`` SIGNOFF PASS with 31 checks in its release run (``--release``, record 23 of 23). ``wou`` had no separate release run (run record r24). Every own check and ``make model-compare`` passed on
both patched layouts, and ``patch-base-check`` held both release 1.5
bases to their checksums.

Figures against release 1.5 (``wou`` / ``wou_square``): setup at SS +12.2
/ +38.4 ps (+25.4 / +39.4; ``wou``'s worst path now runs through an
inserted gate of the scheduler), hold at FF +5.2 / +7.8 ps and in shift
+5.2 / +6.5 ps (unchanged), skew and insertion unchanged (no clock net
touched), SLVT 7.1 / 7.8%, rules 0, 0, 0, bench 1000 / 1000 beats per
1,000 cycles, flag release 8 cycles, mutants 28 of 30 and 20 of 20. The
patch uses 44 spare cells in ``wou`` and 35 in ``wou_square``, and changes
11 of 42 mask layers (M1 to M6, V1 to V5) on each.

Rebuild: on a checkout of the release's commit, ``make -j2 signoff``
(release 1.5 of both products) and then ``make -j2 signoff-patch``.

What changed:

- ``eco/rtl.patch``: the hold register in the register port, the gate on
  each port's eligibility in the release scheduler, the readback, metal
  revision 1. ``eco/bench.patch``: seven cases of the hold after the run
  ``+test=registers``, and that test's expected CTRL values with bit 1 in
  use.
- The patch stages bind the new register to a named spare flop
  (``eco/binding_*.txt``), insert the hold on base nets of the scheduler
  chosen by slack, map the rest with spare SDFH and BUF cells besides the
  gates, buffer long nets, keep a free list that leaves out used spares,
  and serve both products, each in its own folder with its own base
  checksums and patch configuration.
- The patch holds V6 and the layers above. The new wires use M2 and M3,
  and base nets that lose a pin lose their old wiring up to M6.
- The interface document now says that at a stalled port three dispatched
  flags can still take their AW handshake after the hold, and that at the
  flag store's limit only a flag-class write, with the writes behind it,
  is held at the host.

Release 1.5
===========

Release 1.5 adds a second product, ``wou_square``: release 1.4's RTL,
synthesized netlist, constraints and bench in a 165.240 x 165.240 um
square slot, with the host port on the south edge and the fabric ports on
the north edge. Function, registers, ID (0x574F5520), clocks and port
budgets are release 1.4's. ``wou`` stays release 1.4's layout byte for
byte. Both were built and signed off by run r21 from commit 0862b6b.

Verdict: ``make -j2 signoff`` on a clean checkout gave SIGNOFF PASS on
``signoff/wou.toml`` (31 checks, 15 planted faults) and on
``signoff/wou_square.toml`` (30 checks, 15 planted faults), every own
check and ``make model-compare`` passed on both, and ``wou``'s final DEF
and netlist equal release 1.4's checksums. The sign-off command's release
run passed on each product's build, with ``signoff/pending`` empty.

What changed (run records r19, r20 and r21):

- The flow reads one settings file per product (``flow/products/``) for
  what differs: outline, pins, macro arrangement, bands, clock trunk and
  checks. Synthesis runs once, and each product builds in its own folder.
  ``wou``'s settings, band names and footprint pins are release 1.4's.
- A pin step places the square's pins from a table of its own, clear of
  the M5 straps. The fabric ports take one M5 track a pin with staggered
  access, chosen by a routed trial of one port (run r19).
- The square's write buffer is one row of nine macros at a third of the
  height, with the count tables and header queue south of it and the four
  port slices and the completion group north of it (run r20).
- The clock trunk groups registers by band along each band's long side;
  the square's settings join the completion group's registers to the
  port slices, hang the gates of 33 to 64 registers one level lower,
  balance towards the median branch and clock the register files 15 ps
  early (run r20).
- The floorplan check and the abstract's pin check hold each product's
  outline, pin edges, port order, macro orientations and bands, and fail
  on the square with a fabric port on the wrong edge. ``make signoff``
  checks ``wou``'s final DEF and netlist against release 1.4's checksums,
  and fails on a planted change of one cell. CI places, checks and
  early-signs-off both products.

Figures of ``wou_square`` (run r21, against ``wou``'s run r17): setup at
SS +39.4 ps (+25.4), hold at FF +7.8 ps func and +6.5 ps shift (+5.2),
skew and insertion at SS 74.7 and 334.5 ps (49.0 and 327.6), port skew
35.7 ps (31.4), SLVT 7.8% (7.1%), IR drop 0.87 and 0.53% (0.56 and 0.69%),
power 80.5 mW (80.7), placed cells 62,018 (62,300), model comparison 0.6
ps (0.7). Rebuild: ``make -j2 signoff`` on a checkout of commit 0862b6b.

Release 1.4
===========

Release 1.4 is release 1.3 with an ID from which software can tell
releases apart, on new base layers in the same footprint and at 1 GHz.
Function, pins, pin order and outline are those of release 1.3, and the
ID's value is the only difference seen at the ports and registers. It was
built and signed off by run r17 from commit 3865653.

Verdict: ``make signoff`` on a clean checkout gave SIGNOFF PASS with all 31
checks, ``frozen`` against release 1.2.1's footprint, ``equiv`` and 14
planted faults included. Every own check and ``make model-compare`` passed
on the same database, and the sign-off command's release run on the same
build gave SIGNOFF PASS, with ``signoff/pending`` empty.

What changed (run record r17):

- ID reads 0x574F5520. Bits [31:8] hold the name 0x574F55 ("WOU"), bits
  [7:4] the base revision, an RTL constant raised by every release whose
  base layers change (2 in release 1.4), and bits [3:0] the metal
  revision, 0 in a base release.
- Each metal revision bit is driven by a tie cell in the wrapper
  ``wou_revision_bit``, with a tie cell of the other value beside it on a
  net of its own. Synthesis keeps both ties and both nets, placement fixes
  each pair beside the cell that reads it, and the floorplan check holds
  the pairs. The patch stages gained a revision step that flips a bit by
  moving its load to the other tie (rehearsal, run record r18: no spare
  cell, two nets, masks M1, M2 and V1).
- The bench checks the new ID, and the four-state reset check reads it
  once after both resets. A new check holds a flag-class write's AWVALID
  until after its predecessor's AW handshake, which catches the mutant
  that only the egress unit bench caught in release 1.3 (28 of 30 mutants,
  27 in run r16). The run ``+test=idle_b`` sweeps a rejected write's W
  handshake over twelve alignments of the register-port crossing, so a
  STATUS.idle that looks only at ``s_axi_bvalid`` fails it.
- The README covers the current release alone, and these notes keep the
  history.

Figures (run r17, against release 1.3's run r16): setup at SS +25.4 ps
(+18.0), hold at FF +5.2 ps (+4.3), skew and insertion at SS 49.0 and
327.6 ps (60.5 and 337.7), port skew 31.4 ps (35.0), SLVT 7.1% (12.6%), IR
drop 0.56 and 0.69% (0.59 and 0.69%), power 80.7 mW (80.9), synthesized
cells 51,818 (51,621), placed cells 62,300 (62,103), coverage 100% and
98.7%, model comparison 0.7 ps (0.5). Rebuild: ``make signoff`` on a
checkout of commit 3865653.

Release 1.3
===========

Release 1.3 is the 1 GHz grade (``clk`` at 1.000 ns) of release 1.2.1,
built and signed off by run r16 from commit 8a873e6. Function, die, core
outline, pins and macro places are those of release 1.2.1, and every other
target is unchanged. It replaces release 1.2.1 in the chip's floorplan and
also serves the 850 MHz parts, since every path is timed against the one
core clock or against port budgets in absolute time.

Verdict: ``make signoff`` on a clean checkout (32 minutes) gave SIGNOFF
PASS with all 31 checks, ``frozen`` against release 1.2.1's footprint,
``equiv`` and the planted faults included. Every own check and ``make
model-compare`` passed on the same database. The sign-off command's
release run on the same build gave SIGNOFF PASS with all 31 checks (26
minutes), with ``signoff/pending`` empty. The hand-off views, with the
timing models at 1.0 ns, were built from that layout.

What changed (run record r16):

- Release 1.2.1's patch is folded into ``rtl/``, ``tb/`` and
  ``design.json``, and the locked limits give ``clk`` 1.0 ns.
- Timed at 1.0 ns, release 1.2.1's layout failed setup at 454 endpoints
  (worst -97.1 ps, total -7,483.5 ps at SS). Two RTL changes answer the
  ready-input rows of ``make path-classes``. The tag tables' outstanding
  bits follow the registered AW handshake, and the W output gate's enable
  meets ``wready`` in one AND-OR. Synthesis and repair for 1.0 ns closed
  the release scheduler (-97.1 to +56.1 ps) without a pipeline stage.
- The floorplan takes every signal pin from release 1.2.1's footprint
  (``signoff/footprint/wou_release_1.2.1.def``), and the sign-off's
  ``frozen`` check holds ports, pins, pin order and outline to it.
- The bench gained a run with a clock ratio that is not an integer
  (``+test=registers +period_ns=1.176``), and the egress unit bench
  (``make unit-egress``) catches the mutant that the locked bench misses.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.2.1 (r15, 1.176 ns)
     - 1.3 (r16, 1.000 ns)
   * - synthesized / placed standard cells, of them spare
     - 50,276 / 60,413, 1,200
     - 51,621 / 62,103, 1,238
   * - SLVT share / standard-cell area
     - 8.5% / 10,699.6 um2
     - 12.6% / 10,899.6 um2
   * - power at the workload, all / standard cells (estimate)
     - 76.9 / 18.8 mW
     - 80.9 / 22.6 mW
   * - setup func SS / hold func FF
     - +79.1 / +4.6 ps
     - +18.0 / +4.3 ps
   * - ``clk`` skew / insertion, SS
     - 57.7 / 324.2 ps
     - 60.5 / 337.7 ps
   * - hold cells
     - 2,709
     - 2,540
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

Open items: none in ``signoff/pending``. The placed count stays above the
estimate of about 50,000 (specification, section "Cell count"), hold at FF
keeps a thin margin, and the metal-only patch stages were not run on this
layout. Run record r16 lists what was not checked.

Rebuild: ``make signoff`` on a checkout of commit 8a873e6, or of commit
c7ea78a, which adds only release 1.3's base checksums
(``eco/base.sha256``), run records, pictures and documents.

Release 1.2.1
=============

Release 1.2.1 is release 1.2's layout with one functional change made in
metal alone, built and signed off at 850 MHz by run r15 from commit
e7ec22c.

Verdict: ``make signoff`` on a clean checkout (38 minutes) gave SIGNOFF
PASS with all 31 checks. Every own check and ``make model-compare``
passed, and the sign-off command's release run on the same build gave
SIGNOFF PASS (24 minutes). The hand-off views were built from the patched
layout.

What changed: STATUS.idle reads 1 only when, in addition, no host B
response is held in the unit, neither queued nor on offer on
``s_axi_bvalid``. Software that waits for STATUS.idle before a core reset
then loses no B response. The bench run ``+test=idle_b`` fails on release
1.2's RTL and passes on 1.2.1's. The ID reads as in release 1.2.

The change was a pair of patches in ``eco/`` that make applied to a copy
of the RTL, bench and ``design.json``, and the committed sources of commit
e7ec22c are release 1.2's (specification, section "Metal-only revision").
``make signoff`` there rebuilds release 1.2's layout, checks its final
netlist and DEF against run r14's checksums, synthesizes the patched copy,
compares its cones with the base netlist and maps the change onto five
spare cells, connects them, routes the twelve nets whose pins changed on M2
and M3 with every other net held as fixed metal, and writes the GDS.

.. image:: images/wou_patch.png
   :width: 500
   :alt: the patch's area framed on the layout, and the rerouted nets with the used spare cells

The picture (``make patch-picture``, run r15) frames the patch's area on
the dimmed layout and shows the twelve rerouted nets, with the five used
spare cells framed in red.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.2 (r14)
     - 1.2.1 (r15)
   * - spare cells used / free
     - 0 / 1,104 (and 96 tie cells)
     - 5 / 1,099: two NAND2, two NOR2, one INVx2
   * - cells added, removed, resized, moved / nets rerouted
     -
     - 0, 0, 0, 0 / 12
   * - layers that differ from 1.2
     -
     - M1, V1, M2, V2, M3, V3, M4
   * - setup slack, func SS / hold slack, func FF and shift FF
     - +79.1 / +4.6 and +4.6 ps
     - +79.1 / +4.6 and +4.6 ps
   * - worst path into the patched register, setup SS / hold FF
     -
     - +597.7 / +65.9 ps
   * - ``clk`` skew / insertion, SS
     - 57.7 / 324.2 ps
     - 57.7 / 324.2 ps
   * - bench runs / mutants / coverage
     - 10 / 28 of 30, 20 of 20 / 100%, 98.7%
     - 11 / 28 of 30, 20 of 20 / 100%, 98.7%

Open items: none in ``signoff/pending``. The placed count stays above the
estimate. Run record r15 lists what the patch and its checks leave out.

Rebuild: ``make signoff`` on a checkout of commit e7ec22c, which rebuilds
release 1.2's layout and applies the patch.

Release 1.2
===========

Release 1.2 is the layout of commit 551a7a7, built and signed off by run
r14, and the base layers of release 1.2.1.

Verdict: ``make signoff`` on a clean checkout (30 minutes) gave SIGNOFF
PASS with all 30 checks, and every own check and ``make model-compare``
passed. The sign-off command's release run on the same build gave SIGNOFF
PASS with all 30 checks (24 minutes). The hand-off views are those of that
run, and they include the list of spare cells (``wou_spares.txt``).

What changed (run record r14):

- 96 clusters of spare cells (1,200 cells, 2.0% of the placed count) lie
  fixed in the base layers, with their inputs tied, their flops clocked
  and off the chains (specification, section "Spare cells").
- No output port net is read inside the block any more, and the timing
  model agrees with flat timing within 0.8 ps, where it was 7.3 ps apart.
- The layout stages and the timing views read the constraints again once
  the wires are annotated, so that port budgets count from the same
  register as at sign-off.
- The clock trunk has 16 taps, each serving at most 60 um of height, and
  the register files are clocked 40 ps early instead of 50.
- ``make check-clock-tree`` reads the extraction that ``CLOCK_PARASITICS``
  names, by default sign-off's, and its figures repeat.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.1 (r13)
     - 1.2 (r14)
   * - placed standard cells, of them spare
     - 58,849 / 0
     - 60,413 / 1,200
   * - standard-cell area
     - 10,509.6 um2
     - 10,699.6 um2
   * - power at the workload, all / standard cells (estimate)
     - 76.2 / 18.1 mW
     - 76.9 / 18.8 mW
   * - setup slack, func SS / hold slack, func FF
     - +26.1 / +4.5 ps
     - +79.1 / +4.6 ps
   * - ``clk`` skew over registers (all sinks) / insertion, SS
     - 57.9 (63.5) / 330.5 ps
     - 57.7 (57.7) / 324.2 ps
   * - timing model against flat timing
     - 7.3 ps
     - 0.8 ps

Open items: none in ``signoff/pending``. The placed count stayed above the
estimate, and the spare cells had not yet been used in a metal-only change.

Rebuild: ``make signoff`` on a checkout of commit 551a7a7, or ``make
signoff-base`` on commit e7ec22c, which signs off release 1.2 alone from
the base layout of release 1.2.1.

Release 1.1
===========

Release 1.1 is the layout of commit d3fa287, built and signed off by run
r13. It changed the RTL for area and power, each change with its reason
from ``make cell-classes``.

Verdict: ``make signoff`` on a clean checkout (30 minutes) gave SIGNOFF
PASS with all 30 checks and every own check passing. The sign-off
command's release run on the same build gave SIGNOFF PASS with all 30
checks (24 minutes). The hand-off views are those of that run, built and
checked as in release 1.0.

What changed (run record r13):

- The egress W data and strobes, the flag counters' stream and predecessor
  and the write buffer's slot fields are stored inverted, so that fewer
  inverters follow the scan flops' inverted outputs (7,643 to 5,442).
- Each flag counter entry loads its key, and each write buffer slot its
  stream and epoch, through a clock gate of its own. The 96 new gates
  replace about 2,000 hold multiplexers (enable multiplexers 4,312 to
  2,359).
- The clock trunk hangs the small gates on gate taps fed by the centre
  buffer, and ``make model-compare`` fails when the model is off.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.0 (r12)
     - 1.1 (r13)
   * - synthesized / placed standard cells
     - 55,957 / 62,416
     - 50,345 / 58,849
   * - standard-cell area
     - 10,735.3 um2
     - 10,509.6 um2
   * - power at the workload, all / standard cells (estimate)
     - 79.1 / 21.0 mW
     - 76.2 / 18.1 mW
   * - setup slack, func SS / hold slack, func FF
     - +43.5 / +6.5 ps
     - +26.1 / +4.5 ps
   * - ``clk`` skew over registers / insertion, SS
     - 49.2 / 325.0 ps
     - 57.9 / 330.5 ps

The clock figures of 1.1 are those of its own ``make signoff``. The
documents of release 1.1 gave 59.7 and 327.9 ps, which the clock check
gives with the hand-off extraction (run record r13).

Open items: the model row in ``signoff/pending``, because the timing model
stated the setup of ``s_axi_awvalid`` 7.3 ps above flat timing against a
tolerance of 5.0 ps, and the placed count, 18% above the estimate.

Rebuild: ``make signoff`` on a checkout of commit d3fa287.

Release 1.0
===========

Release 1.0 is the layout of commit 7a3837b, built and signed off by run
r12, the first release of the unit.

Verdict: ``make signoff`` on a clean checkout (27 minutes) gave SIGNOFF
PASS with all 30 checks and every own check passing. The sign-off
command's release run on the same build gave SIGNOFF PASS with nothing
open (23 minutes).

The hand-off views are those of that run (``make handoff``): the GDS with
fill, the LEF abstract, Liberty models of the functional mode at SS and FF,
the netlist with and without supply pins, SPEF at SS and FF, the SDC of
each mode as written and resolved, and the scan chains as STIL, with a
manifest of the commit and checksums.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - 1.0 (r12)
   * - synthesized / placed standard cells
     - 55,957 / 62,416
   * - standard-cell area / utilization
     - 10,735.3 um2 / 60.1%
   * - power at the workload, TT (estimate)
     - 79.1 mW
   * - setup slack, func SS / hold slack, func FF and shift FF
     - +43.5 / +6.5 and +6.8 ps
   * - ``clk`` skew over registers / insertion, SS
     - 49.2 / 325.0 ps
   * - flag release of chain heads
     - 8 cycles
   * - mutants caught, all / control
     - 27 of 30 / 20 of 20

Open items: none in ``signoff/pending``.

Rebuild: ``make signoff`` on a checkout of commit 7a3837b.
