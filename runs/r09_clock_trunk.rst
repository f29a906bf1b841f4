Scripted clock trunk and early macro clocks
===========================================

Up to run r06 the tree builder built the whole ``clk`` tree from the pin,
trunk included. Our scripts only set its layers, took the register files
off the clock and hung them on its leaves, and delayed ``reg_clk``. Two
things followed. The trunk from the southwest corner to the east band was
the builder's own, so the clock plan of the specification was not carried
out by a script of ours. And the register files were clocked at the
flops' median arrival, so their typical-only view, with about 50 ps of hold
and the 10% derate, took 1,205 hold buffers at their data inputs.

Run r09 is the layout of commit 4fcaed9, built by ``make layout
THREADS=4`` from the floorplan on, because the clock settings live in
``flow/config.tcl``, which every stage reads.

What was built
--------------

``flow/clock_trunk.tcl`` runs in the clock tree stage once the macro clock
pins are off the clock:

- The registers on the pin's net are grouped by floorplan band, with the
  band edges taken from the macro columns, and each band is cut by height
  into groups of about 600. Each group gets a tap buffer at its centre of
  gravity, 12 in all (west band 4, write buffer channel 2, centre 3, east
  band 3).
- A centre buffer sits in the middle of the taps' bounding box, at 54.7,
  115.8 um. It drives one hub for each band, level with it, and each hub
  drives its taps. One repeater at the pin carries the clock the 170 um from
  the southwest corner to the centre.
- The 36 clock gates move to the centre of their registers, which for the
  egress staging gates lies in the north half of the east band, and take
  ``ICGx3_ASAP7_75t_SL``. A hub of their own, fed beside the centre buffer,
  drives them.
- The tree builder works only below the taps, the gates and the ``reg_clk``
  pin (``-clk_nets``). It builds with SLVT buffers and without non-default
  rules.
- The builder balances each of those nets on its own. Afterwards every
  branch whose median register arrival is early steps its root cell (tap
  buffer or gate) down a ladder of slower cells until it comes within
  10 ps of the branch that was latest, so the trunk gets no new net.
- The macro clock feed aims 50 ps before the flops' median arrival.
- ``reg_clk`` is delayed by SLVT buffers to 20 to 30 ps after the core
  clock's median at SS, where it used to meet the median.

Trunk, hubs and taps route on M6 and M7 with the other clock nets above
the leaf level. No wire is drawn by script.

The picture shows every clock wire and clock cell with the macros (left)
and the scripted trunk alone (right). ``make clock-picture`` drew it first
from this run's final DEF. The committed file has since been redrawn from
the final layout of run r12, whose trunk is built the same way.

.. image:: ../doc/images/wou_clock_tree.png
   :width: 500
   :alt: clock tree of run r12, whole tree and scripted trunk

How it got there
----------------

The first trunk drove all taps straight from the centre and added delay
buffers in front of early branches. Its taps arrived at 180 to 240 ps and
the registers behind the gates at up to 550 ps, because the builder does
not balance listed nets against each other and the trees behind the gates
span half the die. Moving the gates to their registers, hubs per band, SLVT
tree buffers and the fastest clock gate brought the latest branch from 377
to 284 ps at the clock tree stage.

The first full layout with that trunk failed in routing::

  clock nets routed again on the clock layers: 2
  [WARNING DRT-9910] 2739 violations are left after 4 rounds
  [ERROR RCX-0577] 844 faults of the layout; no parasitics are kept.

The routing stage reroutes a clock net above the leaf level that has wire
below M6 away from its pins, in a second detailed route limited to M6 and
M7, and that second route broke the rest of the design. The faults were
via landings 1.1 to 2 um from the pins of the gate hub, of the short nets
between delay buffers, and of the builder's nets behind the gates, which
carried its double-spacing rule. Building without non-default rules and
balancing by cell ladders instead of delay buffers removed most of them.
We then ran the routing stage's first detailed route on eight such trees
(macro offsets of 40 to 50 ps, clusters of 24 or 32 registers, 8 or 12
taps) before the full layout. Five left faults on one to three builder
nets behind the gates: via landings 1.1 to 1.6 um from a pin, and wires of
4 to 15 um on M4 and M5. Any of those would have stopped the layout as
above. The tree of this run left none, and its layout routed without a
second route.

The first sign-off timing of such a layout failed shift-mode hold at 19
register port inputs, by up to 40 ps. Trunk buffers and their nets shared
names (``clk_hub_gates`` was both), and the sign-off timer read the SPEF
node ``clk_hub_gates:3`` as a pin of the instance, dropped the net's
parasitics and timed the trunk's wires as free::

  [WARNING STA-1652] ... pin clk_hub_centre:3 not found.

The trunk's buffers are now named ``clkbuf_*``. With the trunk's
parasitics read, one check still failed: the request synchronizer, from
``reg_clk`` to ``clk`` in shift mode, by 35.7 ps at FF. The ``reg_clk``
delay chain of RVT buffers shrinks to 44% of its delay from SS to FF, the
core clock with its long trunk wires only to 72%. The chain now uses SLVT
buffers and ends later than the core clock's median. The lead is bounded
from above by the hold of the register port's inputs, which shift mode
times against the core clock's mean arrival.

Macro clock offset
------------------

Before repair, at the clock tree stage, we measured the register files'
slack with the macros at the flops' median and at 50 ps before it:

.. list-table::
   :header-rows: 1

   * - before repair
     - at the median
     - 50 ps early
   * - setup into the macros at SS, worst
     - +145.7 ps
     - +107.6 ps
   * - setup out of the macros at SS, worst
     - +185.1 ps
     - +238.7 ps
   * - hold at macro data inputs at FF, worst / median
     - -27.0 / +25.1 ps
     - -0.8 / +50.4 ps
   * - macro data inputs missing hold at FF
     - 644 of 1,995
     - 4 of 1,995

Fifty picoseconds at SS come to about 25 ps at FF. More would still fit
setup, but the skew over registers and macros, which the clock tree check
holds to 80 ps, reached 68.9 ps at 50 ps.

Results
-------

Clock figures are from ``make check-clock-tree`` in functional mode at SS,
with the hand-off extraction. The r06 column comes from the same check and
extraction on the r06 database.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r09
   * - insertion delay, ``clk``
     - 310.5 ps
     - 308.9 ps
   * - skew, registers and macros
     - 49.0 ps
     - 68.9 ps
   * - skew, registers
     - 44.0 ps
     - 46.9 ps
   * - skew, port registers
     - 39.1 ps
     - 46.9 ps
   * - skew at host slave registers (``s_axi_``)
     - 16.1 ps
     - 44.9 ps
   * - skew at fabric port 0 / 1 / 2 / 3 registers
     - 32.9 / 32.9 / 26.9 / 33.2 ps
     - 40.3 / 39.4 / 39.5 / 40.1 ps
   * - skew at register port registers (``reg_clk``)
     - 1.1 ps
     - 0.9 ps
   * - skew among the macros
     - 27.2 ps
     - 25.3 ps
   * - hold buffers at macro data inputs
     - 1,205
     - 394
   * - hold buffers in all
     - 9,327
     - 10,152
   * - placed cells (fill and taps apart)
     - 75,527
     - 76,201
   * - setup slack, func, SS
     - +46.7 ps
     - +86.3 ps
   * - hold slack, func / shift, FF
     - +3.9 / +3.5 ps
     - +7.0 / +4.2 ps
   * - rule counts 1, 2, 3
     - 0, 0, 0
     - 0, 0, 0

The setup and hold slacks come from the sign-off command: r06 from its
whole run, r09 from ``signoff run signoff/wou.toml --only slack,clocks``::

  PASS  slack        36 of 36 items passed, 214 s
  PASS  clocks       13 of 13 items passed, 1055 s
  figures: period_ns=1.176 setup_slack_ns=0.086319 hold_slack_ns=0.004163

The sign-off command's clock figures for r09 are 49.9 ps of skew and 34.0 ps
at the port registers.
At FF the check gave 53.7 ps of skew over registers and macros and 223.2
ps of insertion. SLVT is 6.7% of the cells (3.0% in r06), against the
specification's 28%.

The macros' hold buffers fell by 811, but hold buffers elsewhere rose by
1,636, and the skew at the host slave's registers went from 16.1 to
44.9 ps. The r06 tree was balanced by the builder as a whole, with the data
paths in view, while our branches are balanced on their median arrival
alone, to within 10 ps.

``make check-clock-tree`` now also measures the port registers of each
interface. On a copy of the r06 DEF with the pins of fabric port 3 renamed
it stopped with ``no input or output found for the port3 interface
(m3_axi_*)``.

Open
----

- The routing stage reroutes a clock net above the leaf level that has
  wire below M6 in a second detailed route held to M6 and M7, and on this
  design that second route leaves thousands of violations. Five of the
  eight trees we routed would have reached it. Any change before routing
  can bring it back until that step reroutes the faulty nets alone, or
  the rule check allows for via landings up to about 1.6 um from a pin.
- The skew over registers and macros leaves 11 ps to its target, with the
  macros 50 ps early. The skew at the port registers is 7.8 ps worse than
  in r06.

Not run
-------

The whole sign-off run, the hand-off views other than the extraction, the
reset and scan shift simulations and the density check were not run on
this layout.
