First full pass and sign-off
============================

The layout of the RTL at 21d2ec0 was taken through scan stitching, the
clock tree, routing, the ECO stage, fill and GDS, and the sign-off command
ran in full on it (source tree 308d176, 27 minutes, 4 threads per tool).

Layout results
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 115.884 x 231.660 um (26,846 um2)
   * - placed cells (taps and fill apart)
     - 73,458
   * - cell area, utilization
     - 11,247 um2, 63.0%
   * - setup slack, func, SS / TT / FF
     - +65.7 / +194.0 / +261.7 ps
   * - hold slack, func, FF / SS
     - +3.2 / +21.5 ps
   * - hold slack, shift, FF
     - +3.2 ps
   * - clock insertion at SS, ``clk`` flops
     - 280.5 to 314.5 ps (spread 34.0 ps)
   * - router violations, antenna violations
     - 0, 0
   * - manufacturability rules 1, 2, 3
     - 0, 0, 0
   * - power at the workload
     - 175.0 mW (macros 154.1 mW)

Sign-off
--------

The run ended in SIGNOFF FAIL with 19 checks passed. The failures, with the
lines that report them:

::

  FAIL  bench   fail run/test=corners: flag storm: bready low for 39 cycles
                against the B responses of one stream
  FAIL  structure  fail latch: scan_lockup_11 / constant_output: 48 /
                unread_input: 27
  FAIL  crossings  u_regs.reg_rdata[6] (reg_clk) to scan_out[11] (clk)
  FAIL  electrical slew/func/SS: 6 pins over; worst hold12960/Y 0.538 ns
                (at most 0.32)
  FAIL  ir      drop/VDD: 6.4406 % (at most 3), 45.1 mV at
                u_completion.u_tag_table[3].u_sram.u_macro
  FAIL  goals   bench_flag_release_max_cycles: 12 (at most 10)
  ERROR record  runs/signoff.csv has no row for wou

Coverage, mutants and gate simulation failed only because the corners run
failed. Slack, clocks, equivalence with the RTL, DRC, LVS, routing and the
timing constraints passed.

Diagnosis and fixes
-------------------

- The bench's flag storm and the chain figure of 12 are design misses that a
  review of the specification had predicted. The RTL was changed (097d96c):
  the tag table offers two free tags, and a waiting count update takes in
  the next cycles' B responses of its stream.
- The latch, the constant address bits and the unread register bits are
  intended. They are listed with reasons in the sign-off configuration, and
  so is the scan path from a register-clock flop to a scan output.
- The hold buffers added after the tree were left unsized for slew. The flow
  now repairs slew and capacitance after every hold repair and checks both
  on the extracted wires before it writes the final database (54c82ef).
- Most of the macro power comes from placeholder internal power in the
  register files' Liberty, which sign-off adds to the specification's 3.0 and
  2.0 mW per macro. Sign-off now reads copies without those groups, so each
  macro counts as the specification says (4222a9b). On this same layout
  that alone took the drop to 2.06%. The grid was strengthened as well
  (54c82ef): the macros' current had reached M8 through single-cut stacks
  of about 28 ohm.

Not run here: the project's own checks (they ran separately on the same
database, all passing), mutants and coverage on a passing bench.
