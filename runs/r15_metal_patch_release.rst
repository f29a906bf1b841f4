Metal-only patch and release 1.2.1
==================================

Release 1.2 (commit 551a7a7, run r14) put 1,200 spare cells into the base
layers, but no change had used them. Release 1.2.1 makes one real
functional change with them: STATUS.idle also waits until no host B
response is held in the unit, so that software which waits for it before a
core reset loses no B response. The change is made in metal and via layers
alone on release 1.2's layout, rebuilt by the same flow, and signed off by
the sign-off command with its ``frozen`` and ``equiv`` checks.

Run r15 is ``make signoff`` on a clean checkout of commit e7ec22c with an
empty build folder and HOME (38 minutes), followed by the release
run (``signoff run signoff/wou_eco.toml --release``, own --out) on the same
build (24 minutes). ``make signoff`` rebuilt release 1.2's layout in
about six minutes, and the sign-off command gave SIGNOFF PASS with 31
checks; every own check and ``make model-compare`` passed.

Three runs came before it. A development run of the same configuration on
a copy of run r14's build failed only ``record``, which then had no rows
for the configuration, and ``signoff run signoff/wou_eco.toml --record`` on
that build wrote them (commit 71bc5ef). A clean ``make signoff`` of commit
71bc5ef then passed as run r15 did (34 minutes), with a patched DEF and
netlist equal byte for byte to the development run's. Its release run
failed: ``frozen``, ``drc``, ``lvs`` and three faults found no patched DEF
or GDS, because ``make patch-picture``, called in the same build while the
release run read it, had rebuilt the patched layout. The source and layout
stages of the patch kept their stamps inside the folders that they empty,
so every call rebuilt them; commit e7ec22c moves the stamps. A clean
``make signoff`` of e7ec22c passed every check and own check but
``faults``, whose copies of the project found the disk full (14 of 16
could not be copied, beside a CI run and older builds); its release run,
after the disk was cleared, gave SIGNOFF PASS with all 31 checks in 23
minutes. Run r15 then repeated the whole sign-off on a fresh clone, with
nothing else run in its build.

Base
----

``make patch-base-check`` compares the rebuilt base with run r14's final
netlist and DEF. The checksums in ``eco/base.sha256`` are those of run
r14's build; three earlier builds of the same commit (four and eight
threads) gave the same files. In run r15::

  base layout against eco/base.sha256:
  build/flow/final/wou.def: OK
  build/flow/final/wou.v: OK

Cone comparison and mapping
---------------------------

The patched RTL synthesizes to 50,276 standard cells, against 50,345 for
release 1.2, because synthesis maps the whole design afresh. In a
structural comparison made while the stage was written, 8,767 of the
21,290 compared points had a fan-in cone of other structure than in
release 1.2's synthesized netlist, although one register changed in
function. ``flow/patch_cones.py`` therefore compares functions, against
the final netlist of the base. From its report in run r15::

  points compared 21290: 0 simulate apart, 21290 alike, of which the solver proved 20780 equal, found 1 different and left 509 undecided
  changed register u_ingress.idle$_DFF_P_/D
  undecided within 2000 ms, taken as unchanged on 256 random patterns and left to the sign-off's equivalence proof: 509
  by unit: u_completion.u_ack_count 11, u_completion.u_flag_store 20, u_completion.u_release 478
  AND of the base function (_050615_) and 4 of 20 terms that it does not imply

Even the changed point simulates alike: the idle term is an AND of 20
terms, which random values almost never make 1, so the solver found it.
The solver proved every other point equal, apart from the undecided ones
listed by unit in the report, whose cones it could not settle in 2 s. They
are taken as unchanged, and the sign-off's ``equiv`` check, which proves
the patched netlist equal to the new synthesis, passed. Their count moves
with the load on the machine (241 to 509 in the four runs of this record); the patch does not.

The new function of ``u_ingress.idle`` is the base function ANDed with the
inverted ``b_fill`` bits and ``b_valid``. The stage mapped that onto five
spare cells::

  spare_c052_nand2_0 (NAND2) at (15.39, 102.73): patch_n0 = NAND2(_050615_, _014732_)
  spare_c052_inv_1 (INV) at (15.93, 102.73): patch_n1 = INV(_014005_)
  spare_c052_nor2_0 (NOR2) at (15.34, 102.20): patch_n2 = NOR2(patch_n1, _020607_)
  spare_c053_nand2_0 (NAND2) at (9.02, 99.50): patch_n3 = NAND2(_014004_, patch_n2)
  spare_c053_nor2_0 (NOR2) at (9.40, 98.42): patch_n4 = NOR2(patch_n0, patch_n3)
  u_ingress.idle$_DFF_P_/D at (20.17, 94.91) reconnected to patch_n4

``_050615_`` is the register's old input, the other four the QN outputs of
the ``b_fill`` bits and of ``b_valid``. Every gate took the free spare of
its kind nearest to the mean place of its sources and the register: the
inputs lie 1.1 to 16.7 um from the nets that they join, and the last gate
14.3 um from the register. The first version of the stage covered the
whole new cone instead, because synthesis had rebuilt the AND tree, and
needed 22 spare cells in nine clusters with wires up to 55 um; writing the
new function against the base function brought it to five.

Connection and routing
----------------------

No cell was added, removed, moved or resized. Twelve nets changed pins:
the five new nets, the tie nets of clusters c052 and c053 (five and four
inputs fewer), the old input of the register (one load moved) and the
four nets that gained a spare input. In the scratch session, every other
net (61,834, with 1,508,353 shapes) was held as fixed special wiring::

  held nets: 61834 with 1508353 shapes, kept as fixed metal
  routed nets: 12 on M2 to M3
  router violations: 0
  nets without wires: 0

The held-wiring check on the two DEFs::

  nets compared: 61848, with changed pins: 12, held with changed wiring: 0
  pass 61836 held nets keep their wiring, 12 nets changed pins

The mask-layer check on the two GDS files (42 layers, flattened)::

  M1 drawing              19/0    1622026    1622032  DIFFERS   metal
  M2 drawing              20/0     929354     929481  DIFFERS   metal
  V1 drawing              21/0    2478403    2478409  DIFFERS   metal
  V2 drawing              25/0     363166     363244  DIFFERS   metal
  M3 drawing              30/0     713389     713480  DIFFERS   metal
  V3 drawing              35/0     169092     169077  DIFFERS   metal
  M4 drawing              40/0     352428     352405  DIFFERS   metal
  pass changed layers: 7, none below M1

M1 differs by the six M1 pads of the new V1 vias. M4 and V3 lose shapes
and gain none: the old wiring of both tie nets and of three of the other
changed nets used M4, and a changed net is routed again whole. Keeping the
old wiring of a net that only gains a load, or of a tie net minus its
branches, could leave M4 and V3 unchanged; that was not tried.

Sign-off
--------

The ``frozen`` check of run r15::

  base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes each
  layer/V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

Worst paths of each mode (sign-off's ``slack`` items, run r15):

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - slack
     - path
   * - setup, func, SS
     - +79.1 ps
     - ``u_completion.u_release.pred_n[232]`` to
       ``u_completion.u_release.dispatch_pred[5]``
   * - hold, func, FF
     - +4.6 ps
     - ``g_port[2].u_egress.ring_fill_pointer`` to
       ``g_port[2].u_egress.header_pending`` (SI)
   * - setup, shift, SS
     - +3,544.2 ps
     - ``rst_n`` to ``m1_axi_bready`` (output budget); between registers
       +4,572.2 ps, ``scan_lockup_7`` to ``u_regs.u_ack_sync.sync_stage1``
       (SI)
   * - hold, shift, FF
     - +4.6 ps
     - ``g_port[2].u_egress.ring_fill_pointer`` to
       ``g_port[2].u_egress.header_pending`` (SI)

These are release 1.2's paths and slacks; the patch lies far from them.
The worst paths into the patched register, from a timing session on run
r15's database with the sign-off's extraction of that run, are +597.7 ps
of setup at SS (from the core reset synchronizer through the old idle
term and two spare gates) and +65.9 ps of hold at FF (from ``b_fill[0]``
through two spare gates).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.2 (r14)
     - 1.2.1 (r15)
   * - function
     - STATUS.idle ignores held host B responses
     - STATUS.idle waits for them
   * - spare cells used / free, by type
     - none used
     - NAND2 2 / 94, NOR2 2 / 94, INVx2 1 / 191; every other type 0 used
   * - cells added, removed, resized, moved / nets rerouted
     -
     - 0, 0, 0, 0 / 12
   * - mask layers that differ
     -
     - M1, V1, M2, V2, M3, V3, M4
   * - setup func SS / hold func FF / hold shift FF
     - +79.1 / +4.6 / +4.6 ps
     - +79.1 / +4.6 / +4.6 ps
   * - rule counts 1, 2, 3
     - 0, 0, 0
     - 0, 0, 0
   * - ``clk`` skew / insertion at SS (clock check, sign-off's extraction)
     - 57.7 / 324.2 ps
     - 57.7 / 324.2 ps
   * - port skew / clock slew
     - 36.6 ps / 28.3 ps
     - 36.6 ps / 28.3 ps
   * - power at the workload, TT / IR drop
     - 76.9 mW / 0.58%
     - 76.9 mW / 0.58%
   * - bench runs / mutants / coverage
     - 10 / 28 of 30, 20 of 20 / 100%, 98.7%
     - 11 / 28 of 30, 20 of 20 / 100%, 98.7%
   * - model against flat timing
     - 0.8 ps
     - 0.8 ps

The clock tree is the base's, which ``frozen`` holds (``clock_tree``: 0
changes), so its figures do not move.

The bench
---------

The bench of release 1.2.1 is release 1.2's with one run added,
``+test=idle_b`` (``eco/bench.patch``). It holds ``s_axi_bready`` low,
completes five writes at the fabric (two bulk writes, a flag and an
interrupt of one stream, and a write of the reserved class that gets
SLVERR), reads STATUS while the B responses are held, takes them one at a
time and reads STATUS after each. On release 1.2's RTL it fails::

  ERROR 709.856 ns edge 603: STATUS with five host B responses held (word 0x02) read 0x00000003, expected 0x00000001
  BENCH FAIL 6 errors, first: STATUS with five host B responses held (word 0x02) read 0x00000003, expected 0x00000001

and on the patched RTL all eleven runs pass (the new run takes 1,516
cycles). The other ten runs are unchanged and pass on both.

What failed on the way, or was not checked
------------------------------------------

- A first full run of the cone comparison sent all 21,290 points to the
  solver in one session, 3 s each. It took 28 minutes, with 192 left
  undecided. Eight sessions side by side at 2 s a point take about 3.5
  minutes.
- The first hand-off build of the patched layout stopped on a syntax error
  in the new use column of the spare-cell list, and the first mask and
  wiring checks in the patched build compared the patched files with
  themselves, because their base defaults followed the build folder. Both
  were mended before the development run.
- The new run does not tell the queued B apart from the offered one:
  with ``s_axi_bready`` low a queued response always has one on offer
  ahead of it. A design that looked only at ``b_valid`` would pass it.
- The ID register reads as in release 1.2, so software cannot tell 1.2.1
  from 1.2.
- The undecided points rest on the sign-off's ``equiv`` alone.
- After run r15 we found that the connection stage got an empty new-net
  prefix (``PATCH_ENV`` was set before ``PATCH_NET_PREFIX``), so its guard
  against a patch that names an unknown base net did not act. Commit
  90d6c9b sets the prefix first; a planted unknown net then stops the
  stage. The patch of release 1.2.1 names only known nets, so the
  signed-off result is unchanged; it was not signed off again.
- The patch was judged by the sign-off's timing and our checks; no router
  DRC beyond the sign-off's ``drc`` and ``routing`` checks was run on it.

.. image:: ../doc/images/wou_patch.png
   :width: 500
   :alt: the patch's area on the layout, and the rerouted nets with the used spare cells

The picture (``make patch-picture``) frames the patch's area on the dimmed
layout of run r15 and shows the twelve rerouted nets with the five used
spare cells framed.
