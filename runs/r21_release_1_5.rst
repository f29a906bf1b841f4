Release 1.5: the square derivative beside release 1.4's layout
==============================================================

Release 1.5 adds ``wou_square``, release 1.4's synthesized netlist in a
165.240 x 165.240 um slot, and keeps ``wou`` as release 1.4's layout.
Run r21 is ``make -j2 signoff`` on a clean checkout of commit 0862b6b with
an empty build folder and HOME, both products side by side from one
synthesis (45 minutes, beside the landing checks of the same commit for
their 16 minutes):

- ``signoff/wou.toml``: SIGNOFF PASS with all 31 checks, ``frozen``
  against release 1.2.1's footprint, ``equiv``, record 23 of 23 and 15
  planted faults included, among them the new ``release_base_cell_moved``.
- ``signoff/wou_square.toml``: SIGNOFF PASS with 30 checks, record 23 of
  23 and 15 planted faults included (``frozen`` has nothing to compare, as
  the square has no earlier release).
- Every own check passed on both products, ``wou``'s among them the base
  check: its final DEF and netlist equal release 1.4's checksums.
  ``make model-compare`` passed on both (0.7 and 0.6 ps).

The release runs (``signoff run signoff/NAME.toml --release``, each with
its own --out) on the same build then gave SIGNOFF PASS with 31 checks on
``wou`` (35 minutes) and SIGNOFF PASS with 30 checks on ``wou_square``
(28 minutes). The square's first release run was killed by the memory
limit after 4 minutes, while ``wou``'s release run and the landing checks
ran beside it, and was run again once the landing checks had ended. The record
rows of ``wou_square`` were written before, by ``signoff run --record`` on
the development build of run r20's run 9 (commit be1c50b's square, SIGNOFF
PASS with 29 checks, record not applicable while writing), and the clean
run's figures match them.

The products
------------

``wou`` is rebuilt by the same stage scripts as the square, through the
settings of ``flow/products/wou.tcl``, and its final DEF and netlist keep
release 1.4's checksums (``eco/base.sha256``)::

  base layout against eco/base.sha256:
  build/flow/final/wou.def: OK
  build/flow/final/wou.v: OK

Its figures are therefore run r17's, and the sign-off of run r21 measured
them again. The rest of this record is about the square.

Floorplan and congestion
------------------------

The floorplan is run r20's v2: the write buffer as one row of nine macros
at y 36.72 to 70.32 um, four pairs facing 12 um channels and the strobe
bank alone at the east end; the issue and epoch tables and the header
queue on the south edge; the completion group 4 um north of the row and
centred on the die; each tag table centred in its port slice, 24 um below
the north edge. Free-area cell density after routing (``make
check-density``):

.. list-table::
   :header-rows: 1

   * - band
     - cells (um2)
     - free (um2)
     - density
   * - south band
     - 2,662.3
     - 4,913.1
     - 54.2%
   * - write buffer row
     - 1,325.6
     - 2,289.8
     - 57.9%
   * - completion group
     - 603.4
     - 1,044.4
     - 57.8%
   * - port 0 / 1 / 2 / 3
     - 1,833.4 / 1,539.9 / 1,669.7 / 1,977.3
     - 3,547.5 / 2,642.2 / 2,767.8 / 3,544.4
     - 51.7 / 58.3 / 60.3 / 55.8%
   * - north band
     - 7,020.4
     - 12,501.8
     - 56.2%

Global routing left 670 routing-cell edges over their adjusted capacity by
681 tracks in all, each with free tracks left (``wou``: 431 edges by 432
tracks in run r17), and detailed routing ended with no violation. The map
below (``make PRODUCT=wou_square congestion-picture``) marks the 595
routing cells still over capacity, 519 of them by one track, 67 by two
and 9 by three or four. They lie on the fabric ports' W data north of tag
tables 1 and 2 up to the north edge over ports 1 and 2, and in a column at
x 38 to 43 um along data bank 1's pin edge and down over the issue
table's pin side, where the signals that pass the row's west part run.
The same map of ``wou`` (run r17's layout) is beside it.

.. list-table::
   :widths: 50 50

   * - .. image:: ../doc/images/wou_square_congestion.png
          :width: 250
          :alt: wou_square, routing cells over capacity after global routing
     - .. image:: ../doc/images/wou_congestion.png
          :width: 160
          :alt: wou, routing cells over capacity after global routing

.. image:: ../doc/images/wou_square_layout.png
   :width: 300
   :alt: routed layout of wou_square

Pins and routing
----------------

The pin step placed every pin from the square's table (run r19): the
fabric ports at one M5 track a pin with staggered access, 22.5 um a port,
about 0.062 um a pin; the host port the same way over 41.8 um; the
control group on M4 on the west edge. The full run answers what the
routed trial of one port could not: the router ended with 0 violations,
the sign-off's DRC deck and its routing check found none, every one of the
2,254 ports has its label on its pin, and none of the 63,401 signal nets is
open. Rules 1, 2 and 3 counted 0, 0 and 0, and the 646 reserved tracks of
M6 and M7 are open over the outline in the abstract (``make check-lef``).

Timing
------

From the sign-off's extraction, one path an endpoint, the worst of each
mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - slack (ps)
     - worst path
   * - func setup SS
     - +39.4
     - ``m1_axi_awready`` to ``g_port[3].u_egress.aw_valid``
   * - func setup TT / FF
     - +129.3 / +170.8
     - ``m2_axi_wready`` to port 2's W clock gate
   * - func hold FF
     - +7.8
     - ``u_ack_count.stage_stream[5]`` to the acknowledge table
   * - func hold TT / SS
     - +17.9 / +29.9
     - within the release scheduler and the flag store
   * - shift setup SS
     - +3,381.1
     - ``rst_n`` to ``m1_axi_awvalid``
   * - shift hold FF
     - +6.5
     - ``s_axi_wdata[376]`` to ``u_ingress.w_main[376]``

The worst setup paths are the ready inputs' class, as in ``wou``. The
square's hold buffers number 2,512 (``wou``: 2,299), 884 of them at
register-file inputs, because the register files are clocked 15 ps before
the registers' median where ``wou`` takes 40 ps (run r20).

Clock
-----

Over the ``clk`` registers at SS the skew is 74.7 ps and the insertion
334.5 ps on the sign-off's extraction (``make check-clock-tree``), against
80 and 350 ps. The register files lie within that range (243.6 to 281.2
ps). The port registers' skew is 35.7 ps at SS in func mode against 50 ps.
The flag counters' key gates set the late end, as run r20 found.

.. image:: ../doc/images/wou_square_clock_tree.png
   :width: 400
   :alt: clock tree of the square, whole tree and trunk alone

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``wou`` (run r17)
     - ``wou_square`` (run r21)
   * - setup func SS / TT / FF (ps)
     - +25.4 / +116.8 / +156.6
     - +39.4 / +129.3 / +170.8
   * - hold func FF / TT / SS (ps)
     - +5.2 / +16.0 / +14.1
     - +7.8 / +17.9 / +29.9
   * - setup / hold shift (ps)
     - +3,419.4 / +5.2
     - +3,381.1 / +6.5
   * - skew / insertion at SS (ps)
     - 49.0 / 327.6
     - 74.7 / 334.5
   * - port register skew (ps)
     - 31.4
     - 35.7
   * - SLVT share
     - 7.1%
     - 7.8%
   * - IR drop VDD / VSS
     - 0.56 / 0.69%
     - 0.87 / 0.53%
   * - power at the workload, TT (mW, estimate)
     - 80.7
     - 80.5
   * - synthesized / placed cells
     - 51,818 / 62,300
     - 51,818 / 62,018
   * - spare cells
     - 1,250 in 100 clusters
     - 1,238 in 99 clusters
   * - hold cells
     - 2,299
     - 2,512
   * - wire length (um)
     - 736,247
     - 731,267
   * - model against flat timing
     - 0.7 ps
     - 0.6 ps

The bench, mutants (28 of 30, control 20 of 20) and coverage (100% and
98.7%) are the same on both products, since the netlist is one.

Not run or not checked
----------------------

- The square's skew leaves 5.3 ps to its target. A wider margin would need
  the flag counters' keys placed closer together, which no run tried.
- The fabric pins average about 0.062 um a pin, above the plan's about
  0.055 um, because M5 carries a VDD and a VSS strap every 2.56 um (run
  r19). No style that reaches 0.055 um was routed in the full layout.
- The scan chains of the square run west to east by strip from the south
  edge, as in ``wou``, while its scan pins sit on the west edge. The chains
  shift (``make scan-shift``), but their strips were not ordered by the
  pins' places along that edge.
- The metal-only patch stages were not run on the square.
- Power, IR drop and register-file timing rest on typical-only register
  file views and are estimates.
