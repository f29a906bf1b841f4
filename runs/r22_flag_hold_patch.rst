Flag release hold as a metal-only patch of both products
========================================================

Release 1.5.1 adds CTRL.flag_hold to ``wou`` and ``wou_square`` as one
metal-only change of each product's release 1.5 layout. The runs below
took the patch stages from a change that they could not build to
patched layouts that pass the sign-off's timing, ``equiv`` and
``frozen`` checks on both products. Every run started from run r21's
clean build of release 1.5, whose final DEF and netlist of both products
match ``eco/base.sha256``. The RTL patch was the same in every run.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 34

   * - run
     - settings
     - result
     - what followed
   * - 1
     - ``wou``, patch holds V4 and up, hold flop c075 beside the register
       port, insertion on the late nets that avoid M5 and M6
     - ``equiv`` and ``frozen`` pass; setup at SS -30.9, then -10.5 with
       both gates of an insertion in one cluster, then -6.8 ps with the
       base net on the faster pin (3 endpoints, ``pred_n[334]`` through
       ``spare_c072_nand2_0`` and ``spare_c072_inv_0`` to
       ``dispatch_pred[3]``)
     - the eligibility's early nets (142 to 192 ps of slack) use M5 and
       M6, so the patch holds V6 and up
   * - 2
     - ``wou``, V6, flop c075
     - setup -85.8 ps, ``spare_c075_sdfh_0/QN`` to ``dispatch_pred[3]``,
       332 endpoints: the hold crosses 135 um to the scheduler
     - flop c057 beside the insertion gates, whose own inputs and
       readback have a whole cycle
   * - 3
     - ``wou``, V6, flop c057
     - setup and hold pass at every corner; slew 0.421 ns at
       ``spare_c063_nor2_0/B`` (limit 0.32 ns), a 120 um branch of
       ``core_wdata[1]`` from its x1 flop
     - a base net that gains a far load gets spare buffers from its
       driver on
   * - 4
     - ``wou_square``, V4, flop c060 beside the register port
     - the readback mapped to about 90 gates and 52 repeaters, then
       ``FAIL new net patch_n90: no free spare buffers``; a read-select
       net simulated like the old read multiplexer on all 256 patterns
     - the product opening stops only at proved matches, one gate per
       distinct gate, and covers by implied base nets: 5 cells
   * - 5
     - ``wou_square``, V6, flop c060
     - setup -163.8 ps from the flop's QN
     - flop c041 between the two groups of insertion gates
   * - 6
     - ``wou_square``, V6, c041, routing on M2 and M3
     - 2 corner-spacing violations on M3 beside the register port at a
       branch tap; with M4 allowed, 6
     - nets below M4 that only gain loads are routed again whole, and a
       branch against its own net's old wire counts as a session artefact:
       0 violations
   * - 7
     - ``wou_square``, as run 6
     - slew 0.47 ns at the insertion gates and setup -84.2 ps: the
       flop's x1 QN drove about 80 um and 30 fF (278 ps)
     - the bound flop drives one spare BUFx4 beside it alone
   * - 8
     - both, final stages (``make -j2 signoff-patch``)
     - below
     -

The final run
-------------

``make -j2 signoff-patch PATCH_SIGNOFF_FLAGS=--record`` at commit
40fbf6c, on the same build. Both products compared 21,291 points; with
the binding alone about 300 differ, and after the insertion two, the
flop's input and ``read_hold[1]``. No point of the release scheduler or
the register port is left undecided (the 35 and 36 undecided points are
in the count pipeline and at the flag store's read address, and rest on
``equiv``).

.. list-table::
   :header-rows: 1

   * - item
     - ``wou``
     - ``wou_square``
   * - bound flop
     - ``spare_c057_sdfh_0``
     - ``spare_c041_sdfh_0``
   * - insertion nets (base setup slack at SS, ps)
     - ``_018808_`` 55.3, ``_018635_`` 142.2, ``_018816_`` 150.0,
       ``_018945_`` 191.8
     - ``_018945_`` 161.4, ``_018816_`` 165.0, ``_018635_`` 172.1,
       ``net24970`` 180.0
   * - flop input, readback
     - whole cone 12 cells, implied base nets 5 cells
     - whole cone 12 cells, implied base nets 5 cells
   * - spare cells used
     - 44: BUFx2 16, BUFx4 1, INVx2 7, NAND2 12, NOR2 7, SDFH 1
     - 35: BUFx2 7, BUFx4 1, INVx2 7, NAND2 12, NOR2 7, SDFH 1
   * - nets rerouted, router violations
     - 81 on M2 to M4 (2 branches to old wiring), 0
     - 67 on M2 to M4 (1 branch), 0
   * - held wiring
     - 63,635 nets unchanged
     - 63,369 nets unchanged
   * - masks changed
     - 11 of 42: M1 to M6, V1 to V5
     - 11 of 42: M1 to M6, V1 to V5
   * - metal revision
     - bit 0 moved from ``u_tie_low`` to ``u_tie_high``
     - the same

Sign-off lines of the final run are in run record r24, with the release
runs.

Timing model
------------

The patched hand-off models differ from release 1.5's by up to 127 ps
(``m3_axi_wdata[124]`` clock to output at SS) on every port, although no
port net changed. The cause is the database, not the patch. The patched
database is read back from the spliced DEF, and a database read from DEF
extracts 25 to 30% less wire resistance on the same wires than the
router's own database (``m3_axi_wdata[124]``: 4,041.6 against 3,040.5
ohm, the same 48.96 fF). Release 1.5's DEF read the same way extracts
exactly the patched values. Against models built from that database the
patch moves no port figure by more than 1.7 ps on either product, and
``clk``'s minimum period in ``wou``'s model by +18.9 ps, from the
scheduler paths through the hold. We have not found which of the two
extractions is the closer one; the sign-off's own extraction, which
times both releases, is a third. This also explains release 1.4's
rehearsal, which moved port figures by up to 11 ps for a two-net change.

Not run or not checked
----------------------

- The 1.5 rebuild was not run again in this job: the patch started from
  run r21's clean build, and ``patch-base-check`` holds both products'
  final files to their checksums.
- The rule of 40 um for repeaters and the BUFx4 at the flop are settings
  from runs 3 and 7, not derived.
- The first sign-off run of ``wou`` in run 8 was killed by the memory
  limit while the square's ran beside it, a second-spin mapping and two
  model sessions; it was run again alone.
