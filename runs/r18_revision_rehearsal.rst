Metal revision rehearsal on release 1.4
=======================================

Release 1.4 claims that its metal revision can be raised in metal alone,
by moving one load from a tie's net to the other tie's net of its pair.
Run r18 checks the claim once on release 1.4's final layout with a patch
that raises the metal revision from 0 to 1 and changes nothing else. It is
not a release, and ``eco/`` stays empty in every commit.

The run: a clean clone of commit 170241a (release 1.4 with its base
checksums), a copy of run r17's build (flow and macro views), the two
patches of ``tests/cases/`` copied into ``eco/`` (``metal_revision.patch``
as ``rtl.patch``, ``metal_revision_bench.patch`` as ``bench.patch``, the
bench's expected ID 0x574F5521), and ``make signoff-patch
PATCH_SIGNOFF_FLAGS=--record`` with an empty HOME. ``--record`` writes the
patch configuration's rows of ``runs/signoff.csv``, which still held
release 1.2.1's patch.

Patch stages
------------

The base check found run r17's final DEF and netlist, so nothing of the
base was rebuilt. The cone comparison and its revision step::

  points compared 21290: 0 simulate apart, 21290 alike, of which the solver proved 20423 equal, found 0 different and left 867 undecided
  revision bits 4: 1 moved to the other tie, 3 unchanged
    u_regs.u_revision_0: u_tie_low in the base, u_tie_high in the new netlist, 1 load moved from u_regs.u_revision_0.tie_low to u_regs.u_revision_0.tie_high
  spare cells used 0

Connection and routing::

  input _066051_/A now on u_regs.u_revision_0.tie_high
  nets whose pins changed: 2 (1 lost their wires)
  routed nets: 1 on M2 to M3
  nets left with their driver alone: 1 u_regs.u_revision_0.tie_low
  router violations: 0

No cell was added, removed, moved or resized, and no spare cell was used.
Two nets changed, as expected for one flipped bit: the old tie's net lost
its wire and its load, and the other tie's net gained both. The held-wiring
check found every other net's wiring unchanged (63,671 nets). The mask
layer check found 3 of 42 layers changed, M1, M2 and V1, none below M1, so
a metal revision costs no mask that a spare-cell patch does not change
anyway (release 1.2.1's changed M1 to M4 and V1 to V3).

Patch sign-off
--------------

The sign-off command on the patch configuration (``signoff/wou_eco.toml``,
``--record``) gave SIGNOFF PASS with 30 checks, record not applicable
while it writes, in a run of 49 minutes from the patch sources to the
model comparison::

  PASS  frozen       16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  faults       16 of 16 items passed
  SIGNOFF PASS wou-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` found 0 changes in the base layers, ports, pins, pin order,
outline, clock tree and each of V4 to M9 against run r17's final DEF.
``equiv`` proved the patched netlist equal to the new synthesis at 1,466
outputs, 16,629 registers and 3,048 macro inputs, which covers the 867
points that the cone comparison left undecided. The planted fault
``patch_base_not_release`` failed its check with ``FAIL the base is not the
released layout``. Setup and hold are those of the base (+25.4 ps at SS,
+5.2 ps at FF), bench, mutants (28 of 30) and coverage those of release
1.4 with the bench's expected ID raised. Every own check passed on the
patched layout, among them the four-state reset check, which read
0x574F5521 from the patched netlist, and ``make model-compare`` passed
(0.8 ps). The run wrote the patch configuration's rows of
``runs/signoff.csv`` (release 1.4's figures, 51,667 synthesized cells for
the patched sources).

What had to change in the stages
---------------------------------

The stages had last run on release 1.2's layout (run r15). For release
1.4 they needed these changes:

- A revision step ahead of the cone comparison (``flow/patch_cones.py``,
  bits listed in ``flow/patch.mk``). Without it a flipped bit is a changed
  read-register cone, which the mapping builds from spare gates.
- The connection stage lifts dont_touch around each move on the revision
  nets, which the database otherwise refuses to disconnect or connect, and
  sets it again. It lets exactly the old revision nets keep their driver
  alone, and any other such net still fails.
- The routing and splice steps take a changed net of one pin as left with
  its driver, where they failed it as unrouted.
- The patch picture frames the revision ties when no spare cell is used.
- The patch configuration's planted fault ``patch_base_not_release``
  expected a message that the base check no longer prints, and its frozen
  reason named release 1.2.1. Both follow the stages now. Its frozen layers
  stay V4 to M9.
- The four-state reset check expects the ID that the checked RTL's
  constants give, since it hard-coded release 1.4's value and failed on
  the patched netlist with a correct 0x574F5521.
- ``make signoff-patch`` passes ``PATCH_SIGNOFF_FLAGS`` to the sign-off
  command, for ``--record``.
- ``eco/base.sha256`` holds release 1.4's checksums, recorded from run
  r17's build before this run.

Not run or not checked
----------------------

- The 867 undecided points are taken as unchanged by the stage. Only the
  sign-off's equivalence proof of the patched netlist against the new
  synthesis covers them.
- The patched database gets dont_touch back from DEF, which does not hold
  it, so a second patch on top of this one would have to mark the revision
  and spare nets again. No second patch was tried.
- No picture of this patch was drawn. ``doc/images/wou_patch.png`` stays
  release 1.2.1's.
- ``patch-base-check`` was listed as passed among the patched design's own
  checks, while make did nothing for it under ``PATCH_VARIABLES``. The
  base check itself ran and passed in ``make patch``. Commit 06a6182 makes
  the target run in both contexts, after this run.
- The model comparison of the patched layout gives port figures up to
  about 11 ps away from the base's (``m3_axi_bvalid`` setup +1.5 against
  -9.3 ps at SS) for a change of two nets far from the ports. We did not
  trace it.
