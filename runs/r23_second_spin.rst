Second spin on release 1.5.1's patched layouts
==============================================

Real parts take more than one metal revision, and the patch stages had
only ever started from an unpatched layout. Run r23 takes each product's
release 1.5.1 layout (run r22's final run) as the base of a change that
only raises the metal revision to 2, and checks that a patched database
read again keeps what the first patch put in. It is not released.

The run: ``make patch-base-record SPIN=2`` for each product wrote the
first patch's final DEF and netlist checksums into ``eco/base.sha256``
(committed), then ``make patch SPIN=2`` and ``make PRODUCT=wou_square
patch SPIN=2`` (sources: ``eco/`` and ``tests/cases/metal_revision_2*``,
ID 0x574F5522), and the sign-off command on each patch configuration with
``-D patch=patch2 -D base=patch/flow --only lock,equiv,frozen``. The base
was checked with ``PATCH_BASE_TARGET=patch-base-check``, because the
first patch's sign-off still read its files.

What was carried
----------------

.. list-table::
   :header-rows: 1

   * - item
     - ``wou``
     - ``wou_square``
   * - base checks
     - ``build/patch/flow/final/wou.def: OK``, ``wou.v: OK``
     - ``build/wou_square/patch/flow/final/wou.def: OK``, ``wou.v: OK``
   * - binding, read again from ``eco/``
     - ``spare_c057_sdfh_0 carries u_regs.ctrl_flag_hold from an earlier
       patch``
     - ``spare_c041_sdfh_0`` likewise
   * - points apart with the binding alone
     - 0 of 21,291; nothing inserted or mapped
     - 0 of 21,291; nothing inserted or mapped
   * - spares left out of the free list
     - 44 (the first patch's: BUFx2 16, BUFx4 1, INVx2 7, NAND2 12, NOR2
       7, SDFH 1), 1,106 free
     - 35 (BUFx2 7, BUFx4 1, INVx2 7, NAND2 12, NOR2 7, SDFH 1), 1,104
       free
   * - revision ties
     - bit 0 from ``u_tie_high`` back to ``u_tie_low``, bit 1 from
       ``u_tie_low`` to ``u_tie_high``; each old net left with its driver
     - the same
   * - fixed state
     - the bound flop, its BUFx4 and the revision ties stay FIXED at
       their places in the first and second patch's DEF
     - the same
   * - nets rerouted, router violations
     - 2 on M2 to M4, 0; 4 nets changed pins, every other net keeps its
       wiring (63,717 compared)
     - 2, 0; 4 changed, 63,438 compared
   * - masks changed against the first patch
     - 5 of 42: M1, M2, M3, V1, V2
     - 5 of 42: M1, M2, M3, V1, V2

Sign-off lines
--------------

``wou``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 90 s
  PASS  frozen       12 of 12 items passed, 102 s
  SIGNOFF PARTIAL wou-eco (not signed off): 3 passed

``wou_square``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  frozen       12 of 12 items passed, 120 s
  SIGNOFF PARTIAL wou_square-eco (not signed off): 3 passed

``frozen`` compares the second patch with the first patch's layout and
``equiv`` proves its netlist equal to the synthesis of the sources with
metal revision 2.

What had to change for it
-------------------------

- The binding accepts a bound flop that already carries its register
  from an earlier patch (D off its tie, output in use). Without that the
  stage stopped with "spare flop ... is not free".
- Nothing is inserted when no point differs. The match search would
  otherwise have gated the already gated eligibility again.
- New nets skip names that the patched base already holds, since both
  patches name their nets ``patch_n``.
- The mapping and layout stages read the base from ``BASE_FINAL_DIR``,
  which the second spin points at the first patch's final folder.

Not run
-------

Timing, the bench and the rest of the sign-off were not run on the second
spin. Its change is two tie moves, and its figures are not released.
