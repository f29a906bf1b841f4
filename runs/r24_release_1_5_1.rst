Release 1.5.1 sign-off
======================

The sign-off of the flag release hold on both products, from the final
patch stages of run r22 at commit 40fbf6c, on the build of run r21's
clean release 1.5 (both products' final DEF and netlist at the checksums
of ``eco/base.sha256``, checked again by ``patch-base-check`` among the own
checks). ``make -j2 signoff-patch PATCH_SIGNOFF_FLAGS=--record`` built both
patches, their hand-off views, own checks and model comparisons. Its two
sign-off runs did not finish there: the memory limit killed ``wou``'s
beside the square's, second-spin and model sessions, and the square's
planted faults ran out of disk for their copies of the project. Each was
run again with the same command, the square's and ``wou``'s with
``--record`` after disk was freed, ``wou``'s with ``-j 4``.

Own checks and model comparison (from ``make -j2 signoff-patch``)
------------------------------------------------------------------

Both products, every own check passed::

  unit-egress reset-x reset-x-final scan-shift check-clock-tree check-slvt
  check-density check-rules-count check-clock-slew check-lef
  patch-base-check check-held-wiring check-mask-layers: pass

- ``wou``: skew / insertion at SS 49.0 / 327.6 ps, SLVT 7.1%, rules 0, 0,
  0 (0 of 39,412 padded cells without their sites), 11 of 42 layers
  changed, model comparison 0.7 ps.
- ``wou_square``: 74.7 / 334.6 ps, SLVT 7.8%, rules 0, 0, 0, 11 layers,
  model comparison 0.7 ps.

wou_square
----------

``signoff run signoff/wou_square_eco.toml --record``::

  PASS  frozen       12 of 12 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  ERROR faults       the project could not be copied: [Errno 28] No space left on device
  SIGNOFF FAIL wou_square-eco (not signed off): 29 passed; failed: faults;
  not applicable: antenna, rebuilt, levels, record

Every other check passed and the run wrote the configuration's rows of
``runs/signoff.csv``. Worst paths: setup at SS +38.4 ps
(``m1_axi_awready`` to ``g_port[3].u_egress.aw_valid``, release 1.5's
path), hold at FF +7.8 ps (``u_ack_count.stage_stream[5]`` to the
acknowledge table) and in shift +6.5 ps (``s_axi_wdata[376]``), port
register skew 35.7 ps, IR drop 0.87%, mutants 28 of 30 and 20 of 20,
coverage 100 and 98.7%.

Its release run, ``signoff run signoff/wou_square_eco.toml --release -j 3``
with its own ``--out`` (1 h 46 min)::

  PASS  frozen       12 of 12 items passed, 172 s
  PASS  equiv        6 of 6 items passed, 1468 s
  PASS  slack        36 of 36 items passed, 2706 s
  PASS  mutants      2 of 2 items passed, 4820 s
  PASS  faults       15 of 15 items passed, 252 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou_square-eco: 31 passed; not applicable: antenna, rebuilt, levels

wou
---

``signoff run signoff/wou_eco.toml --record -j 4`` (1 h 31 min beside the
square's release run)::

  PASS  frozen       12 of 12 items passed, 177 s
  PASS  slack        36 of 36 items passed, 3109 s
  PASS  equiv        6 of 6 items passed, 3569 s
  PASS  mutants      2 of 2 items passed
  PASS  faults       16 of 16 items passed, 240 s
  SIGNOFF PASS wou-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Worst paths: setup at SS +12.2 ps, ``u_completion.u_release.pred_n[159]``
to ``dispatch_pred[3]`` through the inserted ``spare_c072_nand2_0`` and
``spare_c072_inv_0`` on base net ``_018808_`` (release 1.5: +25.4 ps);
hold at FF +5.2 ps in both modes (``g_port[0].u_egress.g_ring[0].slot[4]``
to ``u_write_buffer.slot_free[4]``, release 1.5's path); port register
skew 31.4 ps; IR drop 0.69%; power 80.7 mW; mutants 28 of 30 and 20 of
20; coverage 100 and 98.7%. The run wrote ``wou-eco``'s rows of
``runs/signoff.csv``, which held release 1.4's rehearsal.

Not run
-------

- No release run of ``wou``'s patch configuration. Two sign-off runs side
  by side were killed twice by the memory limit (with other runs beside
  them), and the third, with ``-j 4``, took 1 h 31 min, which left no time
  for a release run before the session's end. Its sign-off passed with
  every check that a release run makes, apart from the record comparison.
- The 1.5 rebuild itself was run in r21, not again here.
- The bench patch's ninth hold case (``chains``) is not in these runs.
