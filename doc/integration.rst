=================
Integration notes
=================

The write ordering unit is one flat hard block, ``wou``, placed between the
PCIe controller to its west and the coherent fabric to its east. Its ports
and their behaviour are in the document "Write ordering unit interface", and
its design in the document "Write ordering unit design specification". These
notes cover what the chip needs to place, connect and time it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - pin
   * - ``clk``
     - 850 MHz (1.176 ns)
     - host-interface PLL
     - south edge at the southwest corner
   * - ``reg_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
     - register network
     - south edge

In scan shift both pins take the same 100 MHz tester clock. Inside, the core
clock runs on an M6 and M7 trunk from the southwest corner to the east band.
The block's clock targets are 80 ps of skew and 350 ps of insertion delay.

Resets
======

Both resets are active low and may be asserted and released asynchronously.
They are synchronized inside on their own clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - rule
   * - ``rst_n``
     - 32 ``clk`` cycles
     - asserted only together with a reset of the host controller's write
       channels and of the fabric ports' write channels that discards every
       outstanding write
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - asserted with the register-port master
   * - both at power-up
     - each its own minimum, with both clocks running
     - released in any order

The ``rst_n`` rule matters, because the fabric tags restart after a core
reset. An old B for a reused tag would complete a new write and could release
a flag early, and a fabric W burst cut by the reset would stay unfinished.
After ``rst_n`` rises the unit clears its tables and accepts host writes
within 140 ``clk`` cycles. The register port works during that time and
STATUS.init_done shows the end of it.

Fabric tie-offs
===============

The fabric ports have no AWSIZE or AWBURST. Tie the fabric's AWSIZE to 5 (32
bytes) and AWBURST to 1 (INCR). AWLEN bits [7:3] are always 0. There are no
cache, protection or QoS signals on either side.

Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``s_axi_``
     - west, over the middle
     - M4
   * - ``m0_axi_`` to ``m3_axi_``
     - east, port 0 northmost, each port in its own quarter
     - M4
   * - ``reg_``, ``reg_clk``, resets, scan, ``test_mode``
     - south
     - M5
   * - ``clk``
     - south, at the southwest corner
     - M5
   * - ``VDD``, ``VSS``
     - over the block
     - M9

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. One
track in four on M6 and M7 is kept free over the whole outline for the
chip's own nets, and the block draws no power on M6 or M7. The outline is a
rectangle twice as tall as it is wide, about 112 x 224 um until it is fixed
at RTL freeze.

Scan
====

There are 16 chains, balanced to within one flop, on ``scan_in[15:0]`` and
``scan_out[15:0]``. ``scan_en`` selects shift and also enables the clock
gates. ``test_mode`` must be high for the whole of scan test and low in
functional operation. It takes both resets straight from their pins, so the
tester controls them. Shift runs at 100 MHz with both clocks on one tester
clock. The chain definitions are part of the hand-off.

Boundary timing
===============

Every port is registered inside the block. The budgets below are what the
block assumes of the chip, against the mean clock arrival at the boundary.

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay, func
     - shift
   * - ``s_axi_``
     - 470 ps
     - 3.0 ns
   * - ``mP_axi_``
     - 590 ps
     - 3.0 ns
   * - ``reg_``
     - 2.2 ns
     - 3.0 ns

The minimum delay is 0 on every port. Inputs are assumed to be driven by
BUFx4_ASAP7_75t_L and outputs to see 5 fF. Uncertainty is 35 ps for setup
and 8 ps for hold. The block is timed at SS (0.63 V, 100 C) with 5% OCV, and
10% on its macros, whose timing is typical only, and hold also at FF.

Hand-off views
==============

All views are built by make from the routed database.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block's layout merged with its cells and macros
   * - LEF abstract
     - outline, pins and obstructions
   * - Liberty
     - one timing model per corner
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one constraint file per mode (func, shift)
   * - scan chains
     - chain definitions, in shift order

The timing of the macros rests on their typical view, so every view that
includes them is an estimate there.
