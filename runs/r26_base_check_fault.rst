Clean sign-off of release 1.5 with the base check fault mended
==============================================================

On a clean checkout of commit 28ec544, ``make signoff`` failed on
``wou`` in the planted fault ``release_base_cell_moved``: the fault's
command fails without the fault. We rebuilt ``wou``'s layout on an empty
build folder and ran the fault's command by hand::

  $ make patch-base-check
  patch-base-check: input missing: build/patch/flow/final/wou.def
  make: *** [flow/patch.mk:105: patch-base-check] Error 1
  $ make patch-base-check SPIN=1 THREADS=4
  base layout of wou against eco/base.sha256:
  build/flow/final/wou.def: OK
  build/flow/final/wou.v: OK

Release 1.5.2 (commit 48319c7) made ``SPIN=2`` the default, so the plain
target checks release 1.5.1's patched layout, which ``make signoff`` never
builds. ``make signoff``'s own checks were given ``SPIN=1`` then, and the
fault's command in ``signoff/wou.toml`` was not. Commit ea47cce adds
``SPIN=1`` to it, so the fault checks ``wou``'s release 1.4 DEF and
netlist, where it moves a cell. No run after commit 48319c7 took
``signoff/wou.toml``: run r25 judged only the patch configurations, whose
own base check fault holds the patched layout.

The run
-------

Commit ea47cce, on an empty build folder (layouts of both products, then
their hand-off views). For each product a script ran the steps of ``make
signoff-PRODUCT`` (macro views, layout, hand-off views, the sign-off
command, ``make SPIN=1 own-checks``, ``make model-compare``), with the
sign-off command at ``-j 4``, both products side by side.
``make signoff`` itself, which passes no core count, was not run as one
command. The first attempt of the script left out the macro views, so
every check that reads them ended in an error (``there is no file
build/macros/fakeregfile_128x64.lib``), and the run was made again with
them.

.. list-table::
   :header-rows: 1

   * - item
     - ``wou``
     - ``wou_square``
   * - sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks (``frozen`` not applicable)
   * - planted faults
     - 15 of 15
     - 15 of 15
   * - record
     - 23 of 23
     - 23 of 23
   * - setup at SS / hold at FF
     - +25.4 / +5.2 ps
     - +39.4 / +6.5 ps
   * - own checks, model comparison
     - pass, 0.7 ps
     - pass, 0.6 ps
   * - layout, sign-off command
     - 5.5 min, 53 min
     - 4.6 min, 52 min

The figures equal release 1.5's (run r21). The fault's run with the cell
moved, from its log in the sign-off's folder::

  build/flow/final/wou.def: FAILED
  build/flow/final/wou.v: OK
  sha256sum: WARNING: 1 computed checksum did NOT match
  FAIL the base is not the released layout

Not run: the release runs (``--release``) and ``make signoff-patch``,
since the change touches only the fault's command and the specification's
section "Base". The landing checks (``.ci/run``) ran on a fresh clone of
commit 39c7e2c with an empty HOME and passed, 14 of 14 steps in 37
minutes. The least free memory of the two sign-off runs side by side was
22.9 GB of 47.
