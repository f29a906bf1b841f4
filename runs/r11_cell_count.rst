Placed cell count by origin
===========================

The specification planned about 50,000 placed cells. Run r06 synthesized
55,978 instances (55,957 standard cells) and placed 75,527 standard cells,
fill and taps apart, so layout added about 19,500. Run r02 already had
69,321 after placement, so most of the growth came before the clock tree.
We counted every stage's cells by what added them (``make cell-origin``,
``flow/cell_origin.tcl``), found the cause of each large class, and fixed
it there.

Run r11 is the layout of commit dad3047 (``make layout THREADS=4``), with
the placement and hold changes below and the scan reorder of run r08. The
r06 column comes from the same script on run r06's databases. Counts are
standard cells without fill and taps, at the last stage.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - origin
     - r06
     - r11
     - cause of the change
   * - synthesis
     - 54,220
     - 55,562
     - no logic rebuilt by repair (see below)
   * - port buffers
     - 2,140
     - 736
     - output buffers only where logic drives the pin
   * - buffering and repair, rebuilt logic
     - 7,023
     - 3,518
     - placer keeps the netlist, no cones rebuilt
   * - tie cells
     - 1,022
     - 138
     - neighbouring constant pins of a macro share one
   * - scan stitching
     - 17
     - 33
     - 16 ``scan_out`` gates (run r08)
   * - clock tree
     - 1,778
     - 1,748
     -
   * - hold repair
     - 9,327
     - 2,364
     - see the next table
   * - total
     - 75,527
     - 64,099
     -

.. list-table:: Hold cells by path
   :header-rows: 1
   :widths: 44 14 14 28

   * - path
     - r06
     - r11
     - cause of the change
   * - into scan inputs
     - 4,223
     - 77
     - chains ordered down the clock tree (run r08)
   * - from input ports
     - 2,387
     - 737
     - delay cells, no padding beyond the margin
   * - into register-file inputs
     - 1,205
     - 728
     - the same (early macro clock: run r09)
   * - other
     - 1,512
     - 822
     - the same

Causes and fixes
----------------

- Timing-driven global placement ran real repair passes and kept their
  buffers: about 5,500, of them 963 on ``scan_en``. The setup repair after
  it rebuilt 721 cones of logic although no path failed (worst slack
  +50.6 ps before it). The placer now leaves the netlist alone
  (``-keep_resize_below_overflow 0``) and the repair after placement
  rebuilds no logic. One electrical repair then buffers the placed design:
  ``scan_en`` takes 448 buffers for its 16,664 loads, against 963.
- The electrical repair gave each of the 1,011 constant register-file pins
  (write masks of full-row writes and unused data bits) a tie cell of its
  own. Pins of one macro and one value now share one, up to 8 within 10 um.
- Every output port had a buffer behind the inverter that follows its
  register's inverted output. Now only the 14 outputs that a gate drives
  (the valid and ready outputs behind their reset gates) keep one. The
  sign-off command's ``electrical`` check wants a buffering cell at every
  port, and the first try without any output buffer failed it on 11 valid
  and ready outputs.
- Hold repair used BUFx2 and BUFx4 alone, and padded some 3,200 ends that
  already met the 10 ps margin "for coupling and variation", 1,376 cells at
  routing alone. It now uses the PDK's delay cells first, repairs slew, and
  mends the rest with buffers, and no end is padded beyond the margin.
- Scan chains were ordered by location before the tree existed, so most
  neighbours hung on different leaf buffers (run r08).

What stays, and why
-------------------

The synthesized netlist holds 16,628 flops (the plan assumed 11,000 to
12,000) and 11,697 inverters. 7,643 of the inverters follow a flop's output:
every ASAP7 scan flop has an inverted output only, and the registers keep
the polarity of the RTL so that equivalence and sign-off can pair them by
name. The clock tree (1,748) and the input port buffers (722) are what the
plan expected. So the placed count stays near 64,000, well above the
estimate of about 50,000, for stated causes. The specification now gives
the measured sizes (section "Floorplan", "Cell count").

The plan budgeted 175 um2 for hold buffers at macro inputs. Run r06 had
1,205 cells there with 97.2 um2, and run r11 728 with 54.0 um2.

Timing
------

Sign-off timing (``--only slack,electrical``) of the intermediate layouts
passed throughout: setup +39.7 to +63.0 ps, hold +2.7 to +8.6 ps. One of them
failed hold in shift mode by 6.4 ps, on the register port's request into
its synchronizer, which functional timing never repairs. The layout's
constraints now take back the hold exception between ``clk`` and
``reg_clk`` (commit b1d7252), and the next runs met it. Another failed
``electrical`` on 11 unbuffered valid and ready outputs, as said above.

Not run on r11: the whole sign-off run, the own checks and equivalence.
The rule check found 5 shapes of one clock net on M5 near the write
buffer's macros (rule 1), which the scripted trunk of run r09 replaces.
