First placement of the full netlist
===================================

The first placement of the whole design ran at commit 6ff0109 (RTL of
21d2ec0): synthesis at the slow corner, floorplan at 52% starting
utilization, power grid, rule overlay, scan swap, then global placement,
repair and legalization with 4 threads.

Before it could run, the placer stopped on two unconstrained endpoints:

::

  Warning: There are 2 unconstrained endpoints.
    u_core_reset_sync.sync_stage1$_DFF_P_/D
    u_reg_reset_sync.sync_stage1$_DFF_P_/D

A path that starts at a port with no input delay is not constrained by a
maximum delay from that port. The reset pins now get an arrival at the clock
edge, and their maximum delay and hold false path stay as they were.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 69,321
   * - cell area
     - 10,479 um2
   * - utilization (cells and macros over the die)
     - 59.4%
   * - worst setup slack at SS, ideal clocks
     - +62.7 ps
   * - total negative slack
     - 0
   * - free-area density, west band / buffer channel / centre / east band
     - 0.553 / 0.564 / 0.549 / 0.553

The worst paths in the ``clk`` group ran from ``m3_axi_awready`` into the
tag table's outstanding count and from the release scheduler's selection
into the egress, each with about 60 to 75 ps to spare. No RTL change was
needed for timing at this stage, since the placed slack is positive with
scan flops, clock gates, derates and uncertainty in.

Not checked here: clock tree, routing and parasitics.
