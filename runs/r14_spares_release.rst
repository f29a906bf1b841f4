Spare cells, port buffers and release 1.2
=========================================

Release 1.1 (commit d3fa287, run r13) had no spare cells in its base layers,
so a logic fix after tape-out would have needed a new set of all masks. One
check of its hand-off views was also open: the functional model stated the
setup of ``s_axi_awvalid`` at SS 7.3 ps above flat timing. Run r14 adds the
spare cells that the specification plans in section "Spare cells", closes
the model at its cause and releases the result as 1.2. The RTL, the
outline, the pins, the macro placement and the floorplan are those of
release 1.1, and the locked bench was not changed.

Spare cells
-----------

A new layout stage, ``flow/spares.tcl``, runs between placement and scan
stitching. It places 96 clusters, 1,200 cells, 2.2% of the 54,500 cells
placed there and 2.0% of the final count. Each cluster goes where it brings
the most placed cells nearer to two clusters within 15 um, cells with none
first, so the port slices and the count logic get the most. The stage ties
every input to the cluster's own TIELOx1, hangs the spare flops' clock pins
on ``clk``, legalizes the clusters with the rest and fixes them (FIRM, with
dont_touch on all but the flops). Scan stitching and the chain definitions
leave the spare flops out. The stage reported::

  spare cells 1200, 2.20% of 54500 placed cells, area 152.6 um2
  cluster spread after legalization at most 2.04 um
  within 15.0 um of every placed cell: at least 10 spare gates, 1 spare flops, 0 spare clock gates
  nearest cluster centre at most 12.9 um, second nearest at most 22.2 um from any placed cell
  placed cells with fewer than 20 spare gates or 2 spare flops within 15.0 um: 3479 of 54500

So 93.6% of the placed cells find 20 spare gates and two spare flops within
15 um, and every cell finds them within 22.2 um. The floorplan check, which
counts cell by cell on the stitched design, finds 93.1%. The budget does not reach
two clusters for the cells at the block's edges and beside the macros. The
floorplan check holds the share (1 to 2.5%), the fixed status, the ties and
the reach (a cluster within 15 um of every cell, two for at least 90%), and
a planted fault that removes the ten northmost clusters fails it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - spare cell
     - count
     - note
   * - INVx2_ASAP7_75t_R
     - 192
     - two a cluster
   * - BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_L
     - 96 each
     -
   * - NAND2x1, NOR2x1, AOI21x1, AOI22x1, OAI22x1, XOR2x1 (RVT)
     - 96 each
     -
   * - SDFHx1_ASAP7_75t_R
     - 96
     - clock on ``clk``, D, SE and SI tied, on no chain
   * - ICGx1_ASAP7_75t_R
     - 48
     - every second cluster, all inputs tied
   * - TIELOx1_ASAP7_75t_R
     - 96
     - one a cluster
   * - all
     - 1,200
     - 152.6 um2; at TT 0.36 uW of leakage and 0.100 mW in all, most of
       it the spare flops' clock pins (sign-off's power, estimate)

The spare picture (``make spare-picture``) frames each cluster over the
final layout's cells and macros:

.. image:: ../doc/images/wou_spares.png
   :width: 300
   :alt: spare clusters over the final layout

Sign-off misses on the way
--------------------------

The first layout with spares missed setup at sign-off by 16.8 ps (func SS,
``m2_axi_awready`` into ``u_completion.u_tag_table[2].outstanding_count[7]``),
where the flow's ECO had seen the same path at +21.6 ps. The input delay
counts from the register at the mean clock arrival, which the constraints
choose with ``at_mean_arrival``. The clock tree, route and ECO stages and
the timing views read the constraints before any parasitics, so they chose
a register whose clock arrived at 270.9 ps, where sign-off's chose one at
320.6 ps. Each of those sessions now reads the constraints again once the
wires are annotated. The same layout then passed with +52.5 ps.

The model's 7.3 ps at ``s_axi_awvalid`` came from the model writer, which
ignores ``set_load`` and states every input check with the outputs at their
driver's load limit (92 fF for a BUFx2). ``s_axi_awready``'s port net was
also read inside the block, on the path from ``s_axi_awvalid`` to the
ingress AW clock gates, so the outside load slowed that path in the model
and not in flat timing. Sweeping the port and clock slews, the derates and
the gates' clock arrival left the 7.2 ps unchanged; loading
``s_axi_awready`` to 92 fF in flat timing gave the model's 93.0 ps exactly.
83 output port nets were read inside, among them every W output, whose hold
multiplexer read the port net behind its buffer. Placement now moves such
loads ahead of the port buffer (1,171 loads) and gives a port driven by any
other cell a buffer of its own (71), and the floorplan check fails on any
output port net that is read inside (83 before). ``make model-compare`` then
agreed within 0.7 ps. A cap on the model's output load (51.99 fF, the
heaviest load of the constraints) was tried on the views of release 1.1 and
left 3.8 ps; it was not adopted, since it treats the symptom.

The clean build of these changes then failed the clock check: 84.2 ps of
skew over all ``clk`` sinks at SS (limit 80 ps), 69.6 ps over registers,
344.9 ps of insertion. The tag tables' free lists north of the write buffer
hung on a tap 80 um south of them and arrived 27 ps after its median, and
the branch balance that follows the register files' hookup left one of them
85 ps before the latest register. Judged at the clock tree stage:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - clock tree stage, SS estimate
     - registers
     - register files
     - setup
   * - 9 taps, files 50 ps early (clean build)
     - 260.5 to 329.5 ps
     - 243.6 to 305.9 ps
     - +40.4 ps
   * - taps of at most 80 um height (12)
     - 262.6 to 314.2 ps
     - not kept
     - +9.4 ps
   * - taps of at most 60 um height (16)
     - 263.0 to 314.9 ps
     - 235.0 to 294.9 ps
     - +39.2 ps
   * - 60 um, files hooked again after balance
     - 263.0 to 325.7 ps
     - 247.9 to 299.1 ps
     - +8.4 ps
   * - 60 um, files 40 ps early
     - 263.0 to 314.9 ps
     - 263.2 to 293.6 ps
     - +36.5 ps

The last row was adopted. Hooking the files again moved the register
arrivals more than it helped. The file inputs then had 295 hold misses at FF
before repair (worst -22.1 ps) against 308 at 50 ps, and 459 hold buffers
where 512 were needed.

Clock-tree figures that repeat
------------------------------

A clean ``make signoff`` of release 1.1 gave 57.9 ps (63.5 ps) of skew and
330.5 ps of insertion where the documents said 59.7 ps (63.3 ps) and 327.9
ps. The database was the same. ``make check-clock-tree`` took sign-off's
parasitics when they were newer than the final DEF and the hand-off
extraction otherwise, and the documents' figures came from the latter. The
check now reads the extraction that ``CLOCK_PARASITICS`` names (sign-off's by
default, as ``make signoff`` writes it first), fails without it and names
it in its report. Run record r13 says which figures it quoted.

Release run
-----------

Run r14 is ``make signoff`` on a clean checkout of commit 551a7a7 (the
design of commit d89ff2c with the renewed ``runs/signoff.csv``), with an
empty build folder and an empty ``HOME``. It synthesized the RTL, ran the
layout to GDS, built the hand-off views, ran the sign-off command and every
own check, in 30 minutes. ``make model-compare`` and the pictures followed
on that build, and then the sign-off command's release run (``--release``,
its own ``--out``), which took 24 minutes. A clean ``make signoff`` of
d89ff2c before it passed every check but ``record``, whose file still held
release 1.1's setup slack, and its final netlist equals run r14's. The
record was renewed from the same layout built with eight threads, whose
netlist is identical too. Lines from the runs::

  PASS  equiv        6 of 6 items passed, 200 s
  PASS  rtl          6 of 6 items passed, 226 s
  PASS  slack        36 of 36 items passed, 246 s
  PASS  mutants      2 of 2 items passed, 666 s
  PASS  clocks       13 of 13 items passed, 1265 s
  PASS  faults       13 of 13 items passed, 79 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  reset-x pass, reset-x-final pass, scan-shift pass, check-clock-tree pass,
  check-slvt pass, check-density pass, check-rules-count pass,
  check-clock-slew pass, check-lef pass

  func   SS  clk      registers        16669 sinks  mid arrival  245.0 to  302.7 ps  skew  57.7 ps  insertion  324.2 ps
  largest difference 0.8 ps, tolerance 5.0 ps
  model-compare: pass

The release run::

  PASS  faults       13 of 13 items passed, 79 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run``) on a clean clone of 551a7a7 with an empty ``HOME``: 8
passed, 0 failed, in about 7 minutes.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.1 (r13)
     - 1.2 (r14)
   * - placed standard cells, fill and taps apart
     - 58,849
     - 60,413, of them 1,200 spares
   * - of them flops / flop-output inverters / enable multiplexers
     - 16,628 / 5,436 / 2,221
     - 16,628 / 5,405 / 2,199
   * - of them port buffers / repair / clock tree / hold
     - 1,868 / 3,647 / 1,412 / 2,194
     - 1,959 / 3,335 / 1,428 / 2,709
   * - standard-cell area, spares included
     - 10,509.6 um2
     - 10,699.6 um2
   * - utilization / densest band
     - 59.2% / 57.7% (write buffer channel)
     - 59.9% / 58.8% (write buffer channel)
   * - power at the workload, TT, all / standard cells (estimate)
     - 76.2 / 18.1 mW
     - 76.9 / 18.8 mW
   * - leakage / clock power, TT (estimate)
     - 2.81 / 5.07 mW
     - 2.85 / 5.55 mW
   * - ``clk`` insertion / skew over registers (all sinks), SS, clock check
     - 330.5 / 57.9 (63.5) ps
     - 324.2 / 57.7 (57.7) ps
   * - ``clk`` skew, sign-off / port skew, sign-off
     - 63.5 / 37.6 ps
     - 57.7 / 36.6 ps
   * - setup slack, func SS / shift SS
     - +26.1 / +3,505.5 ps
     - +79.1 / +3,544.2 ps
   * - hold slack, func FF / shift FF
     - +4.5 / +6.4 ps
     - +4.6 / +4.6 ps
   * - static IR drop, worst rail
     - 0.58%
     - 0.58%
   * - rule counts 1, 2, 3
     - 0, 0, 0
     - 0, 0, 0
   * - ``make model-compare``, largest difference
     - 7.3 ps (``s_axi_awvalid`` setup, SS)
     - 0.8 ps (``s_axi_bvalid`` clock to output, SS)
   * - ``s_axi_awvalid`` setup at SS, model / flat
     - 93.0 / 85.7 ps
     - 116.0 / 116.0 ps
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 98.7%
     - 100% / 98.7%

The clock power rose by 0.48 mW. About 0.10 mW of it is the spare flops'
clock pins, and the rest comes with the larger tree (16 taps for 9, 1,428
clock cells for 1,412).

Hold cells rose by 515, 256 of them at the input ports (1,100 against
844). The runs do not separate the causes: the spare cells, the port
buffers, the new taps and the register files' later clocks all changed
those paths together.

What was not done or not checked: the spare cells have not been used in a
metal-only ECO here, so the claim that a fix of 20 gates routes in metal
alone rests on their places and ties, not on a trial. Power, IR drop and the
register files' timing rest on typical-only macro views and are estimates.
