Scan order by clock leaf, scan_out gate and STIL definitions
============================================================

The layout was rebuilt from the scan stage with two changes to the scan
chains, and the chain definitions are now written from the final database.
``make layout`` and the own checks ran at 4 threads on source tree f908906
(the layout took about 5 minutes). The sign-off command ran only the groups
named below.

Cause
-----

Chains were stitched by location after placement, before the clock tree
existed. Consecutive flops of a chain then hung on different leaf buffers
of the tree. A hold check between two leaves carries the 5% derates on the
clock paths below the point where the leaves branch, so repair put buffers
on those links. In the r06 layout (rebuilt here unchanged from commit
87f31eb, 9,327 hold buffers and 75,527 cells as in r06) the links behaved
as follows:

.. list-table::
   :header-rows: 1

   * - flop-to-flop links
     - links
     - with hold buffers
   * - both flops on one leaf
     - 6,955
     - 3
   * - flops on different leaves
     - 9,641
     - 3,975

Of the 9,327 hold buffers, 4,223 reach an SI pin, directly or through
other hold buffers.

The chains end on flops without reset, so ``scan_out`` was unknown after
reset in functional mode. ``make reset-x-final`` on the r06 netlist::

  X FAIL scan_out unknown at clk rise (clk edge 13, reg_clk edge 3, 16.176 ns)
  804 edge samples checked, 804 failures
  RESET X FAIL

Fix
---

- Each chain reaches its ``scan_out`` buffer through an AND2 with
  ``test_mode`` (``scan_out_gate_N``), placed at the stitch. In functional
  mode ``test_mode`` is low, so ``scan_out`` is low.
- Once the clock tree stands and before hold repair, the clock tree stage
  stitches every chain again. A chain keeps its flops, its lockup latch and
  its ports, and visits its flops down the tree: the flops of one leaf in a
  row, leaves under one parent in a row, and so on, nearest first at each
  level. The lockup latch follows the last ``clk`` flop, takes that flop's
  leaf clock and is placed beside it. Buffers that served only the old
  links are removed, and the chain record is written again from the
  netlist (``build/flow/cts/wou_scan_chains.txt``).
- The STIL chain definitions are traced from the final database after the
  ECO stage and fill (``build/flow/final/wou_scan.stil``, part of
  ``make final``). The scan shift simulation reads that file and, at each of
  the last 16 shift edges, compares every cell's state with the bit that
  the definitions place there.

From ``build/flow/cts/scan_reorder.rpt``::

  all       leaf changes 9651 -> 2934  across branches 7575 -> 957  to later leaves 4820 -> 1501  wire 29138 -> 58983 um
  buffers of the old links removed: 7

The walk down the tree doubles the wire of the chain links, which adds
about 5% to the routed wire, while the fewer hold buffers ease the global
route (every gcell edge still has free tracks in both layouts). Ordering only
by leaf and parent net, with the parents nearest first, gave 46.2 mm but
left 319 links with hold buffers at the clock tree stage against 76, so we
kept the walk.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r06 layout
     - this run
   * - hold buffers on SI links
     - 4,223
     - 231
   * - hold buffers, all
     - 9,327
     - 5,995
   * - cells (taps and fill apart)
     - 75,527
     - 72,107
   * - cell area
     - 11,568.2 um2
     - 11,340.9 um2
   * - hold buffers inserted at the clock tree stage
     - 6,947
     - 4,138
   * - chain links across leaves, across parent nets
     - 9,651, 7,575
     - 2,934, 957
   * - wire of the chain links (flop to flop, Manhattan)
     - 29.1 mm
     - 59.0 mm
   * - routed wire, M2 to M7
     - 707.8 mm
     - 741.9 mm
   * - gcell edges over the adjusted capacity after global route repair
     - 689
     - 401
   * - setup slack, func, SS (sign-off timing)
     - +46.7 ps
     - +38.3 ps
   * - hold slack, func, FF (sign-off timing)
     - +3.9 ps
     - +9.7 ps
   * - hold slack, shift, FF (sign-off timing)
     - +3.5 ps
     - -0.2 ps (one D-pin path), next +9.7 ps
   * - ``make reset-x-final``
     - FAIL (804 of 804 samples)
     - pass (804 samples)
   * - ``make scan-shift``
     - pass (lengths and polarity)
     - pass (266,048 cell states)
   * - ``make check-floorplan``, rule counts
     - pass, 0/0/0
     - pass, 0/0/0

The r06 slack figures are from its sign-off record. The figures of this
run come from ``signoff run --only slack`` on this layout.

The scan shift check was seen to fail on a copy of the definitions with
cells 100 and 101 of chain 3 swapped::

  SCAN FAIL chain 3 cell 100 (u_completion.u_release.epoch[20]$_DFFE_PP_): QN 0 after 1131 edges, expected 1
  266048 cell states checked, 14 wrong
  SCAN SHIFT FAIL

Sign-off groups
---------------

::

  PASS  structure    7 of 7 items passed, 32 s
  FAIL  crossings    5 of 6 items passed, 83 s
        fail static/u_regs.*: u_regs.*, scan_out*: matches no crossing that an earlier entry has not taken
  PASS  electrical   13 of 13 items passed, 273 s
  FAIL  slack        35 of 36 items passed, 274 s
        fail hold/shift/FF: -0.000178 ns (at least 0), u_regs.request$_DFFE_PP_/QN to u_regs.u_request_sync.sync_stage1$_DFF_P_/D

The crossing entry for ``u_regs.*`` to ``scan_out*`` no longer matches,
because the gate holds ``scan_out`` low in functional mode. On a copy of
the configuration without that entry, ``crossings`` passed (5 of 5).

The shift-mode hold miss is on the D input of the request synchronizer's
first stage, a path between the two clock trees that the layout does not
repair, because it is an asynchronous crossing in functional mode. The
rebuilt tree moved it from +3.5 ps to -0.2 ps. In shift mode ``scan_en``
is high and that flop loads its SI input, so the check guards nothing, as
for the register port crossing's data flops. On a copy of the shift
constraints with a hold false path from ``u_regs.request*`` and
``u_regs.core_ack*`` to the D inputs of both synchronizers' first stages,
``slack`` passed (36 of 36) with +9.7 ps of shift hold at FF.

Not run
-------

The whole sign-off run, equivalence, the bench on netlists, the clock tree
check and the hand-off views were not run on this layout.
