Area and power recovery, release 1.1
====================================

Release 1.0 (commit 7a3837b, run r12) placed 62,416 standard cells against
the plan's "about 50,000". This run record counts where the cells were,
gives the reason for each change from that count, and compares release
1.1 (run r13) with release 1.0. The outline, pins, macro placement and
floorplan of release 1.0 stay as they were.

Where the area was
------------------

``make cell-classes`` (``flow/cell_classes.tcl``) counts a netlist's
standard cells by class and by unit. A flop-output inverter reads a
register's QN, the only output of every ASAP7 scan flop. An enable
multiplexer drives a register's D and reads that register's own output,
directly or through its inverter. Registers, gates and these two classes
carry their unit in their name. Every other cell is counted with the unit
of the first register, clock gate, register file or output port that its
output reaches. This is the synthesized netlist of release 1.0 (commit
670b9d9, the same RTL as 7a3837b):

.. list-table::
   :header-rows: 1
   :widths: 24 9 10 9 7 8 9 14 10

   * - unit
     - flops
     - flop-output inverters
     - enable multiplexers
     - clock gates
     - adders
     - buffers, other inverters
     - other logic (ties included)
     - cells
   * - ingress
     - 2,565
     - 1,653
     - 188
     - 8
     - 45
     - 130
     - 1,410
     - 5,999
   * - write buffer
     - 552
     - 497
     - 546
     - 0
     - 4
     - 50
     - 132
     - 1,781
   * - header queue
     - 58
     - 49
     - 32
     - 0
     - 38
     - 18
     - 100
     - 295
   * - issue tables
     - 65
     - 52
     - 8
     - 0
     - 4
     - 23
     - 158
     - 310
   * - egress, four ports
     - 8,388
     - 1,712
     - 456
     - 28
     - 19
     - 1,322
     - 5,352
     - 17,277
   * - tag tables, four
     - 896
     - 515
     - 335
     - 0
     - 9
     - 767
     - 4,028
     - 6,550
   * - merger
     - 229
     - 220
     - 208
     - 0
     - 47
     - 71
     - 596
     - 1,371
   * - count pipeline
     - 97
     - 55
     - 41
     - 0
     - 11
     - 46
     - 351
     - 601
   * - release scheduler
     - 3,283
     - 2,619
     - 2,280
     - 0
     - 706
     - 894
     - 7,120
     - 16,902
   * - flag store
     - 174
     - 55
     - 7
     - 0
     - 57
     - 698
     - 2,551
     - 3,542
   * - register port
     - 312
     - 212
     - 211
     - 0
     - 13
     - 77
     - 363
     - 1,188
   * - output ports, resets, idle
     - 9
     - 4
     - 0
     - 0
     - 0
     - 71
     - 57
     - 141
   * - total
     - 16,628
     - 7,643
     - 4,312
     - 36
     - 953
     - 4,167
     - 22,218
     - 55,957

The largest enable multiplexer groups were the flag counters' keys in the
release scheduler (stream 576, epoch 512, predecessor 384, link bit 64,
all loaded on the entry's close) and the write buffer's slot fields
(stream 288, epoch 256, loaded when the slot's header is pushed). Next
came the release scheduler's round-robin masks (256), the egress AW
address (152), the flag counters' ports (128) and the tag tables' write
entries (128).

The plan assumed 11,000 to 12,000 flops. The RTL has 16,628, and 10,351 of
them sit in four groups that the plan sizes itself: the egress staging
entries (4,608, two 576-bit entries a port), the W output registers
(1,156), the ingress AW and W skid buffers (1,304) and the flag counters
(3,283, 64 entries of stream, epoch, count, predecessor and state, with
the per-port masks). We looked for registers beyond the function and
changed none:

- The egress flag slots (1,024 data and 128 strobe flops) hold a flag's
  data while the flag store macro also holds it. Reading the store again
  when the W beat leaves would take its single read port from the release
  scheduler, whose read sits in cycle 6 of the 8-cycle release path, so
  the slots stay.
- The flag counters' stream and epoch duplicate fields of the flag store,
  but the match compares all 64 entries every cycle, which a macro cannot.
- The write buffer's slot stream and epoch are the plan's 32-entry array.
  Every other wide register holds values of its full width (the AW
  address keeps only bits that vary, and the status counters are 32-bit
  registers of the register map).

Inverters behind QN-only flops
------------------------------

We tried the synthesis settings first, each on the RTL of release 1.0,
and counted the flop-output inverters:

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - synthesis
     - standard cells
     - flop-output inverters
   * - release 1.0 (register names and polarity kept)
     - 55,957
     - 7,643
   * - without the same-polarity rule
     - 55,957
     - 7,643 (the same netlist)
   * - registers free to hold the complement
     - 56,406
     - 7,498
   * - the mapped netlist built again with its flops fixed
     - 59,528
     - 7,566
   * - high effort / area goal
     - 55,179 / 55,957
     - 7,881 / 7,643

None of them stores a complement or absorbs the inverters into the logic
that reads the flops, so none went further. The same-polarity rule stays.
What works is storing the inverted value in the RTL, under a register
name of its own (``w_data_n``), where it costs no inverter on the D side:

- The egress W data and strobes (``w_data_n``, ``w_strobe_n``) load
  behind their clock gate, so the port takes the flops' QN through its
  buffer and the data select reads the staging entries' QN. 55,957 to
  54,014 cells, flop-output inverters 7,643 to 6,522.
- The flag counters' stream and predecessor and the write buffer's slot
  fields load from one bus per group, so one inverter per bus bit replaces
  one per register bit, but only behind a clock gate. With the hold
  multiplexer still in place, the multiplexer needs the true value again
  and the count rose to 54,978.
- Tried and not kept: the flag counters' epoch inverted (+176 cells, the
  epoch compare takes both polarities anyway) and the ingress main W
  register inverted (+690).

The sign-off command's ``equiv`` and ``rtl`` checks pair these registers
by name and passed on the first full run with them (run r13 below, and a
run of the same RTL with the earlier tree, 6 of 6 items each). No run with
``--only equiv,rtl`` was made for the synthesis settings above, since none
of them lowered the count.

Clock gates
-----------

Each flag counter entry now loads its key (stream, epoch, predecessor and
link bit, 24 bits) through a clock gate opened by its close, and each
write buffer slot its stream and epoch (17 bits) through one opened by
its header push, 96 gates through the project's ``wou_clock_gate``
wrapper. Both enables come straight from registers, and the worst new
gating check has over 200 ps of setup slack at SS after routing. Synthesis
went from 54,014 to 50,345 cells, enable multiplexers from 4,296 to 2,359
and flop-output inverters from 6,522 to 5,442. The other large groups
keep their multiplexers, because their enables are late in the cycle: the
round-robin masks follow the release selection, and the AW address and
the tag tables' write entries follow the port's ``awready``. A gate's
clock pin sits high in the tree, so its enable has about 200 ps less than
the registers' D.

The 96 gates of 17 and 24 registers each needed the clock trunk changed.
Each try was judged at the clock tree stage:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - small gates hang on
     - registers at SS
     - branch medians
   * - the large gates' hub (132 loads)
     - 243.7 to 410.7 ps
     - 244.5 to 400.8 ps
   * - a hub of their own, tree below it
     - 267.6 to 347.3 ps
     - 268.1 to 334.0 ps
   * - a hub per band, no tree behind the gates
     - 236.0 to 371.0 ps
     - 239.6 to 365.0 ps
   * - a gate tap per band, below the band's hub
     - 260.0 to 322.4 ps
     - 260.2 to 314.6 ps
   * - a gate tap per band, fed by the centre buffer
     - 262.5 to 312.7 ps
     - 263.1 to 304.5 ps

On one hub with the large gates the net was 132 loads wide. On a hub of
their own the tree builder made a tree five levels deep, and the small
gates arrived after the taps even at the taps' slowest cell. Below the
band hub the gated registers set the branch target, the ingress registers
came late against the ports' mean arrival, and their inputs took 1,605
hold cells (a run of the same RTL with the earlier tree also missed the
own skew check over registers and macros, 82.8 ps). Fed by the centre
buffer level with the band hubs, they need 844. That is the tree of
release 1.1.

Placing the output buffers at their pins was tried too and not kept: the
flops' outputs then drove the long wires, and repair added about 1,150
buffers (60,178 placed cells). Inserting them before global placement, so
that the placer places them, was also tried on the release 1.1 design and
stopped at the tree: the setup repair there inserted 1,701 buffers against
847.

Release 1.1 against release 1.0
-------------------------------

Run r13 is ``make signoff`` on a clean checkout of commit d3fa287, with an
empty build folder and ``HOME``: synthesis, layout, hand-off views, the
sign-off command and the own checks, in 30 minutes. A clean build of
commit ca9ab77 before it (the same design, the record and ``make
model-compare`` aside) ran the sign-off command with ``--record``, passed,
and wrote ``runs/signoff.csv``. Run r13's 109 figures equal that run's,
the simulation time aside.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - 1.0 (r12)
     - 1.1 (r13)
   * - synthesized standard cells
     - 55,957
     - 50,345
   * - of them flops / flop-output inverters
     - 16,628 / 7,643
     - 16,628 / 5,442
   * - of them enable multiplexers / clock gates
     - 4,312 / 36
     - 2,359 / 132
   * - placed standard cells, fill and taps apart
     - 62,416
     - 58,849
   * - of them flop-output inverters / enable multiplexers
     - 7,581 / 4,162
     - 5,436 / 2,221
   * - of them port buffers / repair / clock tree / hold
     - 738 / 2,855 / 1,245 / 1,765
     - 1,868 / 3,647 / 1,412 / 2,194
   * - standard-cell area
     - 10,735.3 um2
     - 10,509.6 um2
   * - utilization
     - 60.1%
     - 59.2%
   * - power at the workload, TT (estimate)
     - 79.1 mW
     - 76.2 mW
   * - of it standard cells / macros
     - 21.0 / 58.1 mW
     - 18.1 / 58.1 mW
   * - ``clk`` skew over registers (with macros) / insertion, SS
     - 49.2 (73.0) / 325.0 ps
     - 59.7 (63.3) / 327.9 ps
   * - setup slack, func SS / shift SS
     - +43.5 / +3,536.1 ps
     - +26.1 / +3,505.5 ps
   * - hold slack, func FF / shift FF
     - +6.5 / +6.8 ps
     - +4.5 / +6.4 ps
   * - mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 98.7%
     - 100% / 98.7%

Classes that moved at layout: the W outputs are now driven by their
register's QN, so each of their 1,152 pins takes an output buffer where
release 1.0 had the inverter behind the flop (port buffers +1,130). The
setup repair after the tree started at -137.3 ps on a W data output
(``m3_axi_wdata[185]``) and inserted 847 buffers while it removed 246
(repair +792 in all). Release 1.0's repair at that stage inserted none. The
96 gates bring their own tree cells (+167). Hold cells rose by 429: at the
register-file inputs (+116), the ingress inputs (+164) and the scan
inputs (+109). The clock skew over registers also grew, from 49.2 to
59.7 ps.

What stays above the plan
-------------------------

The placed count is 58,849, 18% above "about 50,000". The class that
holds it is the flops: 16,628 against the plan's 11,000 to 12,000, each
with its padding and scan, and 5,436 inverters that still follow their
QN outputs. The flops serve the function (see above). Of the inverters in
the synthesized netlist, 2,092 are in the release scheduler, 1,625 in the
ingress (1,152 of them behind the W skid and main registers, whose select
takes one polarity from a flop and the other from the input pins), 515 in
the egress and 501 in the tag tables. Layout adds
8,504 cells (input and output buffers, repair, the tree and hold), against
6,459 in release 1.0, for the causes above.

Worst paths and open points
---------------------------

Setup at SS, functional mode, +26.1 ps: from the input ``m0_axi_awready``
(590 ps budget) to ``u_completion.u_flag_store.used[12]``, the bit that
frees a flag's store entry when its AW leaves. Release 1.0's worst path
was the status counter of fabric beats (+43.5 ps). Hold at FF, functional
mode, +4.5 ps: ``m0_axi_wready`` into the port's ``w_valid``, which the
layout had repaired to its 10 ps hold margin with its own extraction.
Shift hold at FF is +6.4 ps on the same path.

The two mutants that survive are the two equivalent ones of run r07 (a
mask pin on a never-read tag-entry bit, a strobe macro written half a cycle
early with no read between). The bench, which is locked for this job, was
not changed, and it passed on the RTL, the synthesized and the final
netlist.

``make model-compare`` on the views of this layout found the functional
model's setup of ``s_axi_awvalid`` at SS 7.3 ps more pessimistic than flat
timing (93.0 against 85.7 ps), where the check allows 5.0 ps. Its worst
path ends at the gating check of the ingress AW clock gates, and release
1.0 had 4.2 ps at the same figure. The other 55 figures agree within
4.1 ps. It stands in ``signoff/pending``. The target was printing FAIL
and exiting 0, which is mended.

Lines from the run::

  PASS  equiv        6 of 6 items passed, 194 s
  PASS  rtl          6 of 6 items passed, 215 s
  PASS  slack        36 of 36 items passed, 297 s
  PASS  mutants      2 of 2 items passed, 621 s
  PASS  clocks       13 of 13 items passed, 1386 s
  PASS  faults       12 of 12 items passed, 79 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off command's release run (``--release``, its own ``--out``) on
the same build, with the ``model_compare`` row in ``signoff/pending``,
took 24 minutes::

  PASS  faults       12 of 12 items passed, 82 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From ``make model-compare`` on the same views::

  s_axi_awvalid    setup                     85.7      93.0 <       1.5       3.1
  largest difference 7.3 ps, tolerance 5.0 ps
  FAIL 1 figures of the model differ from flat timing by more than 5.0 ps

Clock-tree figures quoted from this run
---------------------------------------

The table above, the README, the specification and the integration notes
of release 1.1 quote 59.7 ps of ``clk`` skew over registers (63.3 ps with
the register files) and 327.9 ps of insertion at SS, and 1.4 / 322.5 ps for
``reg_clk``. Those are not the figures of this run's own check. ``make
check-clock-tree`` took sign-off's parasitics when they were newer than the
final DEF, and the hand-off extraction otherwise, and the quoted figures
come from a build where no sign-off had written parasitics. On this run's
own database the hand-off extraction gives exactly the quoted figures (the
sign-off command's clean copy for the planted clock fault ran the same
check on it), while ``make signoff`` of this run read sign-off's extraction
and printed::

  func   SS  clk      registers        16573 sinks  mid arrival  246.5 to  304.5 ps  skew  57.9 ps  insertion  330.5 ps
  func   SS  clk      all              16615 sinks  mid arrival  240.9 to  304.5 ps  skew  63.5 ps  insertion  330.5 ps

and 1.2 / 320.3 ps for ``reg_clk``. A clean ``make signoff`` of commit
ddede6a gave the same. The database is the same and the two extractions
differ. Since release 1.2 the check reads the extraction that
``CLOCK_PARASITICS`` names (sign-off's by default) and fails without it, and
its report names the file it read (run r14).
