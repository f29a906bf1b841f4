1 GHz grade and release 1.3
===========================

Release 1.3 closes the function of release 1.2.1 at 1 GHz (``clk`` at
1.000 ns instead of 1.176 ns) in release 1.2.1's footprint, with every
other target unchanged. One 64-byte beat a cycle then carries 64 GB/s,
the rate of PCIe Gen5 x16 before encoding, where 850 MHz gave 54.4 GB/s.
The port budgets stay in absolute time, so the block keeps 176 ps less
inside behind every ``clk`` port: 375 ps behind a fabric port and 495 ps
behind a host port, after the setup uncertainty.

Run r16 is ``make signoff`` on a clean checkout of commit 8a873e6 with
an empty build folder and HOME (32 minutes), followed by the
release run (``signoff run signoff/wou.toml --release``, own --out) on the
same build, which also gave SIGNOFF PASS with 31 checks (26 minutes). Its synthesized netlist, final netlist and final DEF are byte
for byte those of the development build of commit ce307ea (the same
sources but a comment), from which the tables below were first read.

Where the time went at 1.0 ns
-----------------------------

Before any change, release 1.2.1's final layout (run r15) was timed with
the 1.0 ns constraints and the sign-off's extraction of that run, setup at
SS and hold at FF, and every endpoint's worst path was classed by
``make path-classes`` (``flow/path_classes.tcl``). Hold passed in both
modes (func FF +4.5 ps, shift FF +4.5 ps), as did shift setup. Setup at SS
in ``func`` failed at 454 of 36,855 endpoints::

  class                          endpoints failing   worst       total
  release scheduler                   6553     107   -97.1     -1806.3
  input m*_axi_awready                1147     256   -86.5     -4055.5
  input m*_axi_wready                   80      17   -53.6      -364.6
  output m*_axi_ other                1372      14   -52.5      -199.2
  tag tables                          1020      21   -47.8      -487.3
  register port                        599       7   -44.4      -111.8
  input s_axi_bready                    16       2   -38.9       -57.6
  macro input, flag store              244      11   -35.6      -180.4
  macro input, write buffer            720      13   -28.5      -199.9
  ingress                             3826       1    -7.3        -7.3
  egress                              9793       4    -6.2       -12.7
  write buffer                        1104       1    -1.1        -1.1
  merger                               458       0   +15.0
  acknowledge count pipeline            75       0   +28.8
  count-update loop, issue tables      334       0   +46.2
  count-update loop, acknowledge table 260       0  +109.8
  all classes                        36855     454             -7483.5

The worst path, ``u_completion.u_release.pred_n[232]`` to
``dispatch_pred[5]``, is release 1.2.1's worst at +79.1 ps less 176 ps.
The ready inputs are the next classes: ``m2_axi_awready`` reached the tag
table's outstanding count through the take and an 8-bit adder, and
``m0_axi_wready`` the W output clock gate, whose clock arrives 174 ps
ahead of its registers (137.9 against 311.8 ps at SS), with 92 ps of the
gate's own setup behind a slow enable.

Fixes
-----

We ran the unchanged flow first. Synthesis and repair for 1.0 ns closed
most classes by cell choice and placement; the route stage stopped at
global route with -60.6 ps, all of it at the W output gates
(``m3_axi_wready``) and -4.7 ps at the outstanding counts. Two RTL changes
followed, each citing its row above:

- ``input m*_axi_awready`` (256 failing, -86.5 ps): the tag table's
  outstanding bits and count now follow the registered copy of the take
  that already wrote the tag entry, one cycle later, and the free-tag
  search excludes that tag meanwhile (specification, section "Tag
  entry"). A B can follow its AW handshake one cycle later at the
  earliest, so it meets the new bit.
- ``input m*_axi_wready`` (17 failing, -53.6 ps): the W output gate's
  enable is written as a load into an empty register or, with ``wready``,
  into a full one, both terms from registers, so ``wready`` meets one
  AND-OR before the gate. The function is the same.

No stage went into the release path or the link loop (review finding S1),
and the release scheduler's RTL is unchanged: synthesis for 1.0 ns and
repair closed it with faster cells (the worst path is now 28 cells, 27 of
them SLVT). The count-update loops stay single-cycle and needed no change.
The third layout met timing, but the pin placer, which reads the netlist,
had moved 745 pins, so the sign-off's ``frozen`` check failed. The
floorplan now takes every signal pin's layer and shape from release
1.2.1's footprint (``signoff/footprint/wou_release_1.2.1.def``, cut by
``scripts/footprint_def.py`` from run r15's final DEF), and the fourth
layout passed every check but ``record``, which still held release
1.2.1's figures until ``--record`` wrote the new ones.

After, on release 1.3's layout (same tool, sign-off's extraction), no
endpoint fails in either mode. Setup at SS in ``func``::

  class                          endpoints failing   worst
  input m*_axi_wready                   80       0   +20.0
  input m*_axi_awready                 632       0   +27.7
  release scheduler                   5946       0   +56.1
  macro input, write buffer            720       0   +64.7
  tag tables                          1494       0   +69.8
  output m*_axi_ other                1372       0   +85.2
  input s_axi_bready                    16       0   +96.9
  register port                        603       0  +108.7
  macro input, flag store              244       0  +110.8
  count-update loop, acknowledge table 258       0  +124.2
  count-update loop, issue tables      326       0  +248.2

The class tool runs in the router's timer and finds the same worst paths
as the sign-off within about 2 ps (+20.0 against +18.0 ps at the W gate).
Its first version read the constraints before the parasitics, so it chose
another reference register for the port budgets than the sign-off does
and showed 12 hold misses at the ports (worst -2.6 ps) that the sign-off
does not see; reading the parasitics first mended it (+4.4 ps, the
sign-off's +4.3 ps path).

Release path
------------

The head latency and the links are cycle counts of the bench, unchanged:
a chain's first write has AWVALID at edge 8 after its completing B, and
later writes 1 edge after the predecessor's handshake (2 where the
interface allows). The scheduler's worst path is now
``u_completion.u_release.flag_entry[4]`` to ``dispatch_pred[1]`` (the link
loop) at +56.1 ps with 28 cells, where release 1.2.1's layout had -97.1 ps
at 1.0 ns.

Register files
--------------

The register files have a typical view only, which the constraints derate
by 10%. For each group, the worst setup path out of it and into it at SS,
the macro's clock-to-output delay (derated) or setup, and the derate (out)
or setup time (in) at which the slack would reach zero. These are
estimates::

  group               way    slack   macro     zero  depth
  write buffer data   out   +414.0   239.8    x3.00      0
  write buffer data   in     +64.7    50.0    114.7     21
  header queue        out   +146.0   239.8    x1.77      9
  header queue        in    +168.0    50.0    218.0     14
  issue count table   out   +248.2   239.8    x2.24     11
  issue count table   in    +248.2    50.0    298.2     11
  epoch table         out   +296.4   239.8    x2.46      9
  epoch table         in    +264.7    50.0    314.7     12
  acknowledge table   out   +123.6   239.8    x1.67     15
  acknowledge table   in    +124.2    50.0    174.2     18
  tag tables          out   +190.8   239.8    x1.98      5
  tag tables          in    +208.3    50.0    258.3      6
  flag store          out   +317.5   239.8    x2.56      7
  flag store          in    +110.8    50.0    160.8     22

The count-update loops run from a table's read data through the
forwarding multiplexer and the adder back to its write data. The issue
count loop keeps +248.2 ps with 11 cells and the acknowledge loop +124.2 ps
with 18 (+46.2 and +109.8 ps on release 1.2.1's layout at 1.0 ns). The
acknowledge loop fails only if the macro's clock-to-output delay is 1.67
times its typical view, where the constraints assume 1.10. The write buffer's read address
is the closest input, +64.7 ps, against a setup of 50 ps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.2.1 (r15, 1.176 ns)
     - 1.3 (r16, 1.000 ns)
   * - synthesized standard cells
     - 50,276
     - 51,621
   * - of them flops / flop-output inverters / enable multiplexers /
       clock gates / adders / buffers / other logic and ties
     - 16,628 / 5,394 / 2,356 / 132 / 1,474 / 2,967 / 21,325
     - 16,628 / 5,179 / 2,357 / 132 / 1,553 / 3,193 / 22,579
   * - placed standard cells (fill and taps apart), of them spare
     - 60,413, 1,200
     - 62,103, 1,238
   * - added by layout: ports / repair / clock tree / hold / ties, scan
     - 1,959 / 3,335 / 1,428 / 2,709 / 138, 33
     - 2,097 / 3,572 / 1,468 / 2,540 / 138, 33
   * - hold cells at register-file inputs / scan inputs / input ports /
       other
     - 508 / 368 / 1,100 / 733
     - 664 / 352 / 899 / 625
   * - SLVT share of cells
     - 8.5%
     - 12.6%
   * - standard-cell area / utilization / densest band
     - 10,699.6 um2 / 59.9% / 58.8%
     - 10,899.6 um2 / 60.7% / 60.4% (write buffer channel)
   * - power at the workload, TT, all / standard cells (estimate)
     - 76.9 / 18.8 mW
     - 80.9 / 22.6 mW
   * - leakage all / standard cells, clock cells, TT (estimate)
     - 2.85 / 0.14 mW, 5.55 mW
     - 2.89 / 0.18 mW, 6.57 mW
   * - IR drop VDD / VSS (estimate)
     - 0.54% / 0.58%
     - 0.59% / 0.69%
   * - ``clk`` skew / insertion over registers, SS (clock check)
     - 57.7 / 324.2 ps
     - 60.5 / 337.7 ps
   * - port register skew, sign-off (bar)
     - 36.6 ps (58.8 ps)
     - 35.0 ps (50.0 ps)
   * - setup func SS / TT / FF
     - +79.1 / +210.7 / +273.1 ps
     - +18.0 / +104.4 / +146.9 ps
   * - hold func FF / TT / SS
     - +4.6 / +12.7 / +16.6 ps
     - +4.3 / +10.4 / +12.8 ps
   * - setup shift SS / hold shift FF
     - +3,544.2 / +4.6 ps
     - +3,628.6 / +4.3 ps
   * - bench runs / throughput in, out / flag release / links / stall
     - 11 / 1000, 1000 / 8 / 1, 2 / 0
     - 12 / 1000, 1000 / 8 / 1, 2 / 0
   * - mutants all / control; coverage lines / branches
     - 28 of 30 / 20 of 20; 100% / 98.7%
     - 27 of 30 / 20 of 20; 100% / 98.7%
   * - model against flat timing
     - 0.8 ps
     - 0.5 ps
   * - rule counts / scan chains
     - 0, 0, 0 / 16 of 1,039 to 1,040
     - 0, 0, 0 / 16 of 1,039 to 1,040

The hold cells fell by 169. ``make cell-origin`` sorts them by the kind of
endpoint that they pad: 201 fewer at input ports, 108 fewer at other
registers and 16 fewer at scan inputs, but 156 more at register-file
inputs. We did not trace these changes to their paths.

The SLVT share rose from 8.5% to 12.6% (7,835 SLVT cells in release 1.3),
spent by synthesis and repair on the classes above. It costs about 41 uW
of standard-cell leakage at TT (0.14 to 0.18 mW). Standard-cell power
rises by 3.8 mW, of which about 3.3 mW is the 17.6% higher clock rate.

The spare stage places clusters for 2.2% of the cells placed before it
(specification, section "Spare cells"). Synthesis for 1 GHz gave 1,638
more, so it placed 99 clusters (1,238 cells) instead of 96 (1,200), with
the same kinds in each, the same ties and the same reach check (every
placed cell has a cluster within 15 um, 93.0% have two).

Worst paths of each mode and corner (sign-off's ``slack`` items, run
r16):

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - slack
     - path
   * - setup, func, SS / TT
     - +18.0 / +104.4 ps
     - ``m3_axi_wready`` to ``g_port[3].u_egress.u_w_gate.u_icg/ENA``
   * - setup, func, FF
     - +146.9 ps
     - ``m0_axi_awready`` to ``g_port[0].u_egress.aw_stream[0]``
   * - output setup, func, SS
     - +99.4 ps
     - ``g_port[3].u_egress.w_data_n[172]`` to ``m3_axi_wdata[172]``
   * - hold, func, FF
     - +4.3 ps
     - ``u_ingress.w_main[437]`` to
       ``u_write_buffer.u_data_bank[6].u_macro/wdata_in[53]``
   * - hold, func, SS / TT
     - +12.8 / +10.4 ps
     - ``m0_axi_wready`` to ``g_port[0].u_egress.event_beat_out``
   * - setup, shift, SS / TT / FF
     - +4,743.5 / +4,781.8 / +4,800.8 ps
     - ``scan_lockup_6`` to ``u_regs.reg_rdata[18]`` (SI); the output
       budget from ``rst_n`` to ``m0_axi_awvalid`` has +3,628.6 ps at SS
   * - hold, shift, FF / SS / TT
     - +4.3 / +12.4 / +10.9 ps
     - FF as in ``func``; SS and TT ``m0_axi_wready`` to
       ``g_port[0].u_egress.event_beat_out``

Frozen footprint
----------------

The sign-off's ``frozen`` check compares the final layout with the
footprint of release 1.2.1::

  pass ports: 0 changes
  pass pins: 0 changes
  pass pin_order: 0 changes
  pass outline: 0 changes

The check reads no start without cells, so the footprint DEF carries the
21 macros as well as the die area, rows and 2,254 pins; the macros' places
are not kept by it, but they came out equal to release 1.2.1's.

The bench
---------

The locked bench is release 1.2.1's, with ``idle_b`` folded in. At 1.0
and 5.0 ns the bench's clocks keep one phase of the register-port crossing
through a run, so ``design.json`` adds the run ``+test=registers
+period_ns=1.176`` (ratio 4.25). The bench reads the first ``period_ns``
on its command line and the sign-off appends its own after the run's, so
that run's core clock is 1.176 ns; its first note comes at 215.12 ns where
the 1.0 ns run has it at 183.0 ns, the same edge.

Three mutants survive. Two are the equivalent ones of run r07. The third,
``flag_aw_pending`` stuck at ``aw_valid`` in ``wou_egress.sv``, comes into
the sign-off's draw with the folded 1.2.1 bench and RTL (commit c7d8632,
before any timing change, gave the same three). It offers a bulk write on
offer to the other ports as a pending flag with a stale entry. The locked
bench does not catch it, so ``tests/unit/wou_egress_tb.sv`` (``make
unit-egress``, an own check and a landing step) does: it passes on
``rtl/`` and fails with 14 errors on a copy with the mutant.

Sign-off
--------

From run r16's ``make signoff`` (own checks and the model comparison
follow the sign-off command)::

  PASS  frozen       4 of 4 items passed, 132 s
  PASS  slack        36 of 36 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 361 s
  PASS  faults       13 of 13 items passed, 85 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 31 passed; not applicable: antenna, rebuilt, levels
  unit-egress reset-x reset-x-final scan-shift check-clock-tree check-slvt
  check-density check-rules-count check-clock-slew check-lef: pass
  largest difference 0.5 ps, tolerance 5.0 ps
  make signoff exit 0 after 1919 s

The release run on the same build (``signoff run signoff/wou.toml
--release``, own --out), with ``signoff/pending`` empty::

  SIGNOFF PASS wou: 31 passed; not applicable: antenna, rebuilt, levels
  release exit 0 after 1541 s

The landing checks (``.ci/run``) on a clean clone of commit 18e42be, whose
code and flow are 8a873e6's: 9 passed, 0 failed, in about 7.5 minutes.

What failed on the way, or was not checked
------------------------------------------

- The first layout at 1.0 ns with the unchanged RTL and flow stopped at
  global route (-60.6 ps, over the allowance of 25 ps).
- The first layout that met timing moved 745 pins (``frozen`` failed).
- The first version of the class tool misread hold at the ports, as
  above.
- The metal-only patch stages were not run on release 1.3's layout. Their
  cone comparison was run on release 1.2.1's patch with the new step bound
  (12 million steps a point): 276 undecided points with 8 jobs, 4 jobs and
  4 jobs on a loaded machine, with identical reports.
- Power, IR drop and every path at a register file rest on the typical-only
  view of the register files and are estimates.
- Hold at FF keeps +4.3 ps, a thin margin, as in release 1.2.1 (+4.6 ps).
