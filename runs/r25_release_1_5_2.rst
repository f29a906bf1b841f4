Release 1.5.2: register acknowledge through a core reset
=========================================================

Release 1.5.2 mends the register port's core-side acknowledge on both
products, as a second metal-only change on their release 1.5.1 layouts.
Everything in this record was built on an empty build folder with the
stage inputs of commit de54fc6: release 1.5 of both products (synthesis
and layout, both at their checksums in ``eco/base.sha256``), release 1.5.1
(``SPIN=1``, at its checksums too) and release 1.5.2.

The fault
---------

In release 1.5.1 and earlier, ``core_ack`` in ``wou_regs`` was cleared by
``core_reset_early``. A master that kept ``reg_req`` high after
``reg_ack`` while ``rst_n`` fell just after it saw the cleared acknowledge
come back through the synchronizer, so ``reg_ack`` fell with ``reg_req``
still high. The register side's ``request`` stays set while ``reg_req`` is
high, so once the core left reset ``access_start`` fired again and the
access was performed a second time. The specification already said that
the core reset does not clear the acknowledge, and the RTL did not follow it.

The mend (``eco/rtl_2.patch``): in core reset the acknowledge takes
``core_ack & request_synced``, so it can fall with the synchronized
request and never rise. Out of reset it is unchanged. Metal revision 2
(ID 0x574F5522).

The bench case
--------------

``eco/bench_2.patch`` adds ``held_request`` after ``+test=reset_core``
(1 GHz) and after ``+test=registers +period_ns=1.176``: a CTRL write of 3,
a CTRL read and an ERROR write of ones, each with ``reg_req`` held 0 to 12
``reg_clk`` edges after ``reg_ack`` and ``rst_n`` low for its minimum of
32 ``clk`` cycles from just after the acknowledge. On a copy with the
metal revision raised but without the mend
(``tests/cases/metal_revision_2.patch`` in place of ``eco/rtl_2.patch``)
both runs fail::

  BENCH FAIL 53 errors, first: reg_ack fell while reg_req was high, 4 reg_clk edges after the acknowledge
  CTRL after the core reset, write with reg_req held 6 edges (word 0x01) read 0x00000003, expected 0x00000001
  reg_rdata changed to 0x00000001 outside a read (held 0x00000003)
  reg_ack rose again with no new request, 11 reg_clk edges after the acknowledge

The early fall shows from 3 edges held at both clocks, the repeated write
from 6 edges at 1 GHz and 8 at 850 MHz, the reloaded read data from 9 and
10, and the second rise of ``reg_ack`` from 10 and 11. The thresholds move
with the ``reg_clk`` phase at the reset. A repeated ERROR write shows only
as ``reg_ack`` misbehaving, because the unit takes no B before the table
clear ends, so no event logged after the reset can be cleared by it. With
the mend, ``make patch-bench`` passes all 12 runs (3.4 s of simulation in
all).

Mutants: the sign-off runs' draws caught 28 of 30 and 20 of 20 on both
products; the two survivors are the register-file wrappers' equivalent
ones of earlier releases, and no drawn mutant falls on the mended line.
Two mutants of that line were tried by hand: the acknowledge taking
``request_synced`` in reset was caught by ``reset_core``; the acknowledge
held through the reset whatever the request passed the bench that the
sign-off ran. Two checks of the case were then tightened (the release
phase's time limit also holds through a core reset, and a second rise of
``reg_ack`` at the first edge after ``reg_req`` falls is reported), and
the held mutant now fails with ``register release phase took 50.000 ns,
limit 36.010 ns``. That change came after the sign-off runs had started;
``make patch-bench`` and the landing checks ran it, no sign-off of the
layouts did.

The patch stages
----------------

The first run of the second patch on ``wou`` went wrong in the insertion
step. With one point apart (the acknowledge), the step searched the
hold's new nets again, matched four of them with the first patch's
ungated base nets, and inserted a second gate on each, with four
repeaters, 16 spare cells in all, although every point behind them
already compared equal::

  insertion: 4 new nets of the bound registers match base nets gated by them, 12 base nets among their alternatives
  spare cells used 16, by type: BUFx2_ASAP7_75t_R 4, INVx2_ASAP7_75t_R 6, NAND2x1_ASAP7_75t_R 3, NOR2x1_ASAP7_75t_R 3

The run was stopped. The insertion now takes only nets in the fan-in of
the points that still simulate apart (commit 8094bdb). A first attempt
that skipped nets whose function the base already has was not enough: two
of the hold's new nets gate one level earlier than the first patch did,
so no base net equals them. Release 1.5.1 was built again with the
changed script and kept its checksums on both products, which the second
patch's base check holds::

  base layout of wou against eco/base.sha256:
  build/patch/flow/final/wou.def: OK
  build/patch/flow/final/wou.v: OK

The second patch then, on each product:

.. list-table::
   :header-rows: 1

   * - item
     - ``wou``
     - ``wou_square``
   * - points apart with the binding alone
     - 1 of 21,291 (``u_regs.core_ack``)
     - 1 of 21,291
   * - inserted gates
     - 0
     - 0
   * - spare cells used
     - 3: ``spare_c084_inv_1``, ``spare_c075_nand2_0``,
       ``spare_c071_nand2_0``
     - 4: ``spare_c060_inv_0``, ``spare_c073_nand2_0``,
       ``spare_c066_nand2_0``, and ``spare_c066_buf_0`` on a 43 um net
   * - spares left out of the free list (release 1.5.1's)
     - 44, 1,106 free
     - 35, 1,104 free
   * - revision ties
     - bit 0 back to its low tie, bit 1 to its high tie
     - the same
   * - nets rerouted on M2 to M4, router violations
     - 11, 0
     - 12, 0
   * - held nets with changed wiring
     - 0 of 63,707
     - 0 of 63,428
   * - masks changed against release 1.5.1
     - 7 of 42: M1, M2, M3, M4, V1, V2, V3
     - 7 of 42: the same

The new function of the acknowledge's data input is the base function or
the product of ``core_ack`` and ``request_synced``, which the stage maps
onto an inverter of the base function and two NAND2 cells. 39 points
stayed undecided by the stage's solver in ``u_ack_count`` and
``u_flag_store`` on both products and are left to the sign-off's ``equiv``.

.. image:: ../doc/images/wou_patch2.png
   :width: 300
   :alt: release 1.5.2 patch on wou

.. image:: ../doc/images/wou_square_patch2.png
   :width: 500
   :alt: release 1.5.2 patch on wou_square

The patch pictures (``make patch-picture`` with ``PATCH_PICTURE`` set):
the whole layout dimmed with the patch framed, and the patch's area with
its rerouted nets.

Sign-off
--------

``make signoff-patch-wou PATCH_SIGNOFF_FLAGS="--release -j 4"``: the
patch (already built), its hand-off views, the release run of
``signoff/wou_eco.toml`` (2 h 23 min, beside the square's run for most of
it), the own checks and the model comparison::

  PASS  frozen       12 of 12 items passed, 185 s
  PASS  slack        36 of 36 items passed, 4210 s
  PASS  bench        16 of 16 items passed, 7680 s
  PASS  equiv        6 of 6 items passed, 7737 s
  PASS  drc          3 of 3 items passed, 8298 s
  PASS  mutants      2 of 2 items passed, 8348 s
  PASS  faults       16 of 16 items passed, 223 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou-eco: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed (``unit-egress reset-x reset-x-final scan-shift
check-clock-tree check-slvt check-density check-rules-count
check-clock-slew check-lef patch-base-check check-held-wiring
check-mask-layers``), and ``make model-compare`` gave 0.7 ps. Worst
paths: setup at SS +12.2 ps (``u_completion.u_release.pred_n[159]`` to
``dispatch_pred[3]``, release 1.5.1's path), hold at FF +5.2 ps in both
modes (``g_port[0].u_egress.g_ring[0].slot[4]`` to
``u_write_buffer.slot_free[4]``), port register skew 31.4 ps, skew and
insertion at SS 49.0 and 327.6 ps, SLVT 7.1%, rules 0, 0, 0, IR drop
0.69%, power 80.7 mW, mutants 28 of 30 and 20 of 20 (the two survivors in
the register-file wrappers, as before), coverage 100 and 98.7%.

``make signoff-patch-wou_square PATCH_SIGNOFF_FLAGS="--release -j 2"``,
started 24 minutes after ``wou``'s with ``-j 2`` to stay clear of the
memory limit (3 h 1 min)::

  PASS  frozen       12 of 12 items passed, 186 s
  PASS  equiv        6 of 6 items passed, 254 s
  PASS  slack        36 of 36 items passed, 8173 s
  PASS  bench        16 of 16 items passed, 8258 s
  PASS  drc          3 of 3 items passed, 10000 s
  PASS  mutants      2 of 2 items passed, 10333 s
  PASS  faults       15 of 15 items passed, 287 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou_square-eco: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed and ``make model-compare`` gave 0.7 ps. Worst
paths: setup at SS +35.7 ps (``m1_axi_awready`` to
``g_port[3].u_egress.aw_valid``, release 1.5's path), hold at FF +7.8 ps
in both modes (``u_ack_count.stage_stream[5]`` to the acknowledge table),
port register skew 35.7 ps, skew and insertion at SS 74.7 and 334.6 ps,
SLVT 7.8%, rules 0, 0, 0, IR drop 0.87%, power 80.5 mW, mutants 28 of 30
and 20 of 20, coverage 100 and 98.7%.

Two of the square's figures moved from release 1.5.1's record (run r24)
on paths that the patch does not touch: setup at SS from +38.4 to +35.7 ps
on the same host-port path, and hold in shift from +6.5 ps
(``s_axi_wdata[376]``) to +7.8 ps. The port budgets are taken against the
register whose clock arrival is nearest the mean (``-reference_pin`` in
the resolved constraints), and a change of that reference would move
exactly such port paths. We have not traced it. ``wou``'s figures equal
its record, and both stay within the record check's tolerance.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wou`` 1.5.1
     - ``wou`` 1.5.2
     - ``wou_square`` 1.5.1
     - ``wou_square`` 1.5.2
   * - setup at SS
     - +12.2 ps
     - +12.2 ps
     - +38.4 ps
     - +35.7 ps
   * - hold at FF, func / shift
     - +5.2 / +5.2 ps
     - +5.2 / +5.2 ps
     - +7.8 / +6.5 ps
     - +7.8 / +7.8 ps
   * - port register skew
     - 31.4 ps
     - 31.4 ps
     - 35.7 ps
     - 35.7 ps
   * - power
     - 80.7 mW
     - 80.7 mW
     - 80.5 mW
     - 80.5 mW
   * - spare cells used
     - 44
     - 47
     - 35
     - 39
   * - masks changed against the base
     - 11
     - 7
     - 11
     - 7

Timing models
-------------

Both releases' databases are read back from DEF, so their hand-off models
compare directly (``views/model_moves.py``, release 1.5.1's views built
with ``SPIN=1``). No table moved by more than 2 ps::

  wou         SS  largest +0.23 ps  m3_axi_awaddr[6] clock to output   moves above 2 ps: 0 of 5804 tables
  wou         FF  largest +0.14 ps  m3_axi_awaddr[6] clock to output   moves above 2 ps: 0 of 5804 tables
  wou_square  SS  largest +1.24 ps  reg_req setup                      moves above 2 ps: 0 of 5804 tables
  wou_square  FF  largest +0.51 ps  reg_req setup                      moves above 2 ps: 0 of 5804 tables

Not run
-------

- The tightened bench checks were not in the layouts' sign-off runs (see
  above), and ``make patch-function`` (mutants, coverage) was run on the
  bench before them, not after.
- The register port's unit bench (``tests/unit/run_regs.sh``) passed on
  release 1.5's RTL and, with ``+id=574F5522 +ctrl_mask=3
  +held_request``, on release 1.5.2's, and failed on the unmended copy
  (``reg_ack fell while reg_req was high, CTRL write with reg_req held 2
  cycles``). Neither make nor the landing checks run it.
- No sign-off of release 1.5.1's layouts was run again. Their checksums
  equal those that run r24 signed off.
- The landing checks ran on the code of this release with the tightened
  bench (14 passed, 29 min 40 s, beside the square's sign-off).
