Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner (SS) for setup and the fast corner (FF) for hold, in ps. Area is the
standard-cell area without fill and taps. The record of each run is in the
file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 6 8 9 6 9 9

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
   * - r01 egress sizing
     - 2c06469
     - synthesis, bench
     -
     -
     -
     -
     -
     -
     - 50,156 to 56,646
   * - r02 first placement
     - 6ff0109
     - placement
     - +62.7
     - 0
     -
     -
     -
     - 10,479
     - 69,321
   * - r03 first full pass
     - 308d176
     - sign-off
     - +65.7
     - 0
     - +3.2
     - 0
     - 0
     - 11,247
     - 73,458
   * - r04 frozen layout
     - f7ee8c2
     - sign-off
     - +46.7
     - 0
     - +3.5
     - 0
     - 0
     - 11,568
     - 75,527
   * - r05 frozen layout, new bench
     - 14540c4
     - sign-off (PASS)
     - +46.7
     - 0
     - +3.5
     - 0
     - 0
     - 11,568
     - 75,527
   * - r06 clean ``make signoff``
     - e3ccfc5
     - sign-off (PASS), own checks, hand-off views
     - +46.7
     - 0
     - +3.5
     - 0
     - 0
     - 11,568
     - 75,527
   * - r07 bench chains and mutants
     - c881ca6
     - bench, mutants, coverage, gate simulation
     -
     -
     -
     -
     -
     -
     -
   * - r08 scan order
     - f908906
     - layout, own checks, sign-off groups
     - +38.3
     - 0
     - -0.2 (shift)
     - 0
     - 0
     - 11,341
     - 72,107
   * - r09 scripted clock trunk
     - 4fcaed9
     - layout, own clock and rule checks, sign-off slack and clocks
     - +86.3
     - 0
     - +4.2
     - 0
     - 0
     - 11,713
     - 76,201
   * - r10 hand-off views
     - fe03ed3
     - hand-off views of r06's database, abstract check (failed)
     -
     -
     -
     -
     -
     -
     -
   * - r11 cell count
     - dad3047
     - layout, sign-off slack and electrical on earlier steps
     -
     -
     -
     - 0
     - 0
     - 10,788
     - 64,099
   * - r12 closing run and release
     - 7a3837b
     - clean ``make signoff`` (PASS), own checks, hand-off views, release run
     - +43.5
     - 0
     - +6.5
     - 0
     - 0
     - 10,735
     - 62,416
   * - r13 area recovery and release 1.1
     - d3fa287
     - clean ``make signoff`` (PASS), own checks, hand-off views, release run
     - +26.1
     - 0
     - +4.5
     - 0
     - 0
     - 10,510
     - 58,849
   * - r14 spare cells and release 1.2
     - 551a7a7
     - clean ``make signoff`` (PASS), own checks, hand-off views, release run
     - +79.1
     - 0
     - +4.6
     - 0
     - 0
     - 10,700
     - 60,413
   * - r15 metal-only patch and release 1.2.1
     - e7ec22c
     - clean ``make signoff`` (PASS) with the patch, own checks, hand-off
       views, release run
     - +79.1
     - 0
     - +4.6
     - 0
     - 0
     - 10,700
     - 60,413
   * - r16 1 GHz grade and release 1.3
     - 8a873e6
     - clean ``make signoff`` (PASS), own checks, hand-off views, release run
     - +18.0
     - 0
     - +4.3
     - 0
     - 0
     - 10,900
     - 62,103
   * - r17 release 1.4
     - 3865653
     - clean ``make signoff`` (PASS), own checks, hand-off views, release run
     - +25.4
     - 0
     - +5.2
     - 0
     - 0
     - 10,870
     - 62,300
   * - r18 metal revision rehearsal
     - 170241a
     - patch stages and patch sign-off (PASS) on r17's layout, not a release
     - +25.4
     - 0
     - +5.2
     - 0
     - 0
     - 10,870
     - 62,300
   * - r19 pin trial of the square
     - 9b49fa9
     - placement of ``wou_square``, one pin group routed alone in each
       style (port 0, host port)
     - not recorded
     - not recorded
     - not run
     - not run
     - 0 in each trial, group alone
     - not recorded
     - not recorded
   * - r20 floorplan and clock trunk of the square
     - 115beff (v2), f78aa98 (run 5), be1c50b (run 9)
     - placement (floorplan trials v1 to v6), full layouts (clock trunk
       runs 1 to 9), not a release
     - +45.1 at placement (v2), +30.5 after ECO (run 9)
     - 0
     - +10.3 (run 9)
     - 356 in a trial global route outside the flow (v2)
     - 0 (runs 1 to 7 and 9), rule 1: 11 shapes (run 8)
     - not recorded
     - not recorded
   * - r21 release 1.5
     - 0862b6b
     - clean ``make -j2 signoff`` of both products (PASS, PASS), own
       checks, hand-off views, release runs
     - ``wou`` +25.4, ``wou_square`` +39.4
     - 0
     - ``wou`` +5.2, ``wou_square`` +6.5
     - 0 (``wou_square``: 670 edges over the adjusted capacity, all with
       free tracks)
     - 0
     - ``wou`` 10,870, ``wou_square`` 10,846
     - ``wou`` 62,300, ``wou_square`` 62,018
   * - r22 flag hold patch
     - 40fbf6c
     - metal-only patch of both products, hand-off views, own checks (trials
       1 to 7 to timing or mapping only)
     - ``wou`` +12.2, ``wou_square`` +38.4
     - 0
     - ``wou`` +5.2, ``wou_square`` +6.5
     - not run (patch routing only)
     - 0
     - ``wou`` 10,870, ``wou_square`` 10,846 (no cell added)
     - ``wou`` 62,300, ``wou_square`` 62,018
   * - r23 second spin
     - 40fbf6c
     - metal revision 2 on both 1.5.1 layouts, ``equiv`` and ``frozen``
     -
     -
     -
     -
     - 0
     -
     -
   * - r24 release 1.5.1
     - 40fbf6c
     - ``wou`` sign-off PASS (30 checks, ``--record``); ``wou_square`` release run PASS (31 checks)
     - ``wou`` +12.2, ``wou_square`` +38.4
     - 0
     - ``wou`` +5.2, ``wou_square`` +6.5
     -
     - 0
     - as r22
     - as r22
   * - r25 release 1.5.2
     - de54fc6
     - clean rebuild of 1.5 and 1.5.1, second metal-only patch of both products, ``wou`` release run PASS (31 checks), ``wou_square`` release run PASS (31 checks)
     - ``wou`` +12.2, ``wou_square`` +35.7
     - 0
     - ``wou`` +5.2, ``wou_square`` +7.8
     - not run (patch routing only)
     - 0
     - ``wou`` 10,870, ``wou_square`` 10,846 (no cell added)
     - ``wou`` 62,300, ``wou_square`` 62,018
   * - r26 base check fault
     - ea47cce
     - clean release 1.5 build, sign-off PASS on both products (31 and 30
       checks), own checks, model comparison
     - ``wou`` +25.4, ``wou_square`` +39.4
     - 0
     - ``wou`` +5.2, ``wou_square`` +6.5
     -
     - 0
     - as r21
     - ``wou`` 62,300, ``wou_square`` 62,018
