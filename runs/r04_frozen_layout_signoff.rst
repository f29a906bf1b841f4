Frozen RTL: layout and sign-off
===============================

The review fixes (097d96c), the stronger power grid and slew repair
(54c82ef), the frozen outline (f7ee8c2) and the bench's new cases (a63cf7b)
were taken through the whole flow and the sign-off command twice. Run r04
(source tree f7ee8c2) and run r05 (source tree 14540c4) read the same
layout, built by ``make synth layout`` at f7ee8c2 in 4 minutes on 4 threads.
Only the bench differs between them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (first pass)
     - r05
   * - die
     - 115.884 x 231.660 um
     - 116.802 x 233.820 um
   * - synthesized cells
     - 54,755
     - 55,957
   * - placed cells (fill and taps apart)
     - 73,458
     - 75,527
   * - cell area, utilization
     - 11,247 um2, 63.0%
     - 11,568 um2, 63.1%
   * - setup slack func SS
     - +65.7 ps
     - +46.7 ps
   * - hold slack func FF, shift FF
     - +3.2, +3.2 ps
     - +3.9, +3.5 ps
   * - slew over the limit at SS
     - 6 pins
     - 0
   * - IR drop VDD
     - 6.44%
     - 0.42%
   * - power at the workload
     - 175.0 mW
     - 79.3 mW
   * - flag release figure
     - 12
     - 10
   * - mutants caught (all, control)
     - not run
     - 26 of 30, 18 of 20
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Run r04 ended with two failures. ``mutants`` caught 22 of 30 (survivors in
the release scheduler's decrement and link logic, a held flag's wait for
its predecessor, and same-port chain timing). The bench gained a full flag
store case, a predecessor held at a busy port and five-write chains, which
catch four more. ``record`` had no row, and r05 wrote it
(``runs/signoff.csv``).

Lines from r05::

  PASS  slack        36 of 36 items passed, 252 s
  PASS  mutants      2 of 2 items passed, 700 s
  PASS  ir           2 of 2 items passed, 825 s
  PASS  clocks       13 of 13 items passed, 1404 s
  SIGNOFF PASS wou: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The project's own checks ran on the same database and passed: clock skew
49.0 ps and insertion 310.5 ps for ``clk`` at SS, SLVT 3.0%, band density
59.1% to 63.2%, rule counts 0, 0, 0, and the reset and scan shift
simulations. The clock check had first reported 86.9 ps of skew. It
compared one sink's early-derated arrival with another's late-derated one,
which counts the 5% variation twice, and now takes the spread of mid
arrivals as the sign-off command does.

The runs read a copy of the repository with the built database copied in.
Run r06 then ran ``make signoff`` on a clean checkout of e3ccfc5: it rebuilt
the layout in 4 minutes, the sign-off command gave SIGNOFF PASS with 29
checks (``record`` compared with r05's figures and passed), the own checks
passed (clock skew 45.2 ps and insertion 312.1 ps at SS, read with the
sign-off parasitics) and the hand-off views were written. It took 29
minutes in all. Four
items remain open in ``signoff/pending``.
