Closing run and release 1.0
===========================

Run r12 is ``make signoff`` on a clean checkout of commit 7a3837b, with an
empty build folder and an empty ``HOME``. It synthesized the RTL, ran the
layout to GDS, built the hand-off views, ran the sign-off command and then
every own check, in 27 minutes. The sign-off command's release run
followed on the same build. The layout of that commit had been built and
timed twice before (commits d013507 and 81b8ee5, the second only for
slack), and the record option of those runs wrote ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r06
     - r12
   * - sign-off verdict
     - PASS, 29 checks
     - PASS, 30 checks (faults 12 of 12, record 23 of 23)
   * - own checks
     - 7 passed
     - 9 passed (``reset-x-final`` and ``check-lef`` new)
   * - ``signoff/pending``
     - 4 rows
     - empty
   * - setup slack, func SS
     - +46.7 ps
     - +43.5 ps
   * - hold slack, func FF / shift FF
     - +3.9 / +3.5 ps
     - +6.5 / +6.8 ps
   * - ``clk`` skew over registers / insertion, SS
     - 45.2 / 312.1 ps
     - 49.2 / 325.0 ps
   * - placed standard cells
     - 75,527
     - 62,416
   * - hold cells
     - 9,327
     - 1,765
   * - standard-cell area
     - 11,568.2 um2
     - 10,735.3 um2
   * - utilization
     - 63.1%
     - 60.1%
   * - wire length
     - 707.8 mm
     - 743.9 mm
   * - IR drop, worst rail
     - 0.42%
     - 0.59%
   * - power at the workload, TT (estimate)
     - 79.3 mW
     - 79.1 mW
   * - flag release of chain heads
     - 10 cycles (all writes)
     - 8 cycles
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 27 of 30 / 20 of 20

Lines from the run::

  PASS  slack        36 of 36 items passed, 295 s
  PASS  clocks       13 of 13 items passed, 1177 s
  PASS  faults       12 of 12 items passed, 91 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Worst paths
-----------

Setup at SS, functional mode, +43.5 ps. The status counter of fabric beats
in the register block, a 32-bit increment that synthesis built as a chain of
full adders and AND gates, limits the period. It is a statistics register,
so a later change could pipeline it, but the RTL stays frozen::

  Startpoint: u_regs.beat_out_q[0]$_DFF_P_
  Endpoint: u_regs.beats_out[31]$_DFF_P_
    0.3208 ^ u_regs.beat_out_q[0]$_DFF_P_/CLK
    0.4294 v u_regs.beat_out_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.4813 ^ _064848_/CON (FAx1_ASAP7_75t_L)
    ...      (38 cells, AND2 and OR2 of the carry)
    1.3399   data arrival time
    1.3834   data required time
    0.0435   slack (MET)

The next setup figures are +171.8 ps at an output (``m3_axi_wdata[38]``)
and +198.0 ps at TT. In shift mode the worst setup is +3,536.1 ps, from
``rst_n`` to ``m0_axi_bready`` against the 3.0 ns budgets.

Hold at FF, functional mode, +6.5 ps. A scan input's short path into the
first flop of its chain, which the ECO pads to 10 ps of the route stage's
extraction::

  Startpoint: scan_in[14] (input port clocked by clk)
  Endpoint: u_completion.u_release.counter[618]$_DFFE_PP_
    0.1817   input external delay (reference register at the mean arrival)
    0.1980 v scan_in_buffer_14/Y (BUFx2_ASAP7_75t_L)
    0.2205 v hold26879/Y (BUFx2_ASAP7_75t_R)
    0.2140   library hold time, after clock and uncertainty
    0.0065   slack (MET)

Hold at FF, shift mode, +6.8 ps, at a write-buffer register file's data
input, whose typical-only view makes it an estimate::

  Startpoint: u_ingress.w_main[414]$_DFF_P_
  Endpoint: u_write_buffer.u_data_bank[6].u_macro (wdata_in[30])
    0.2540   data arrival time
    0.0068   slack (MET)

The hold margins come from the layout's hold repair to 10 ps at the
clock-tree and routing stages, and from the ECO stage, which pads every end
that the route stage's extraction puts under 10 ps (33 cells here). Without
the ECO the scan input above missed hold by 0.6 ps at sign-off (layout of
commit d013507).

Planted faults
--------------

We planted one fault for each of the project's own checks, and one for each
of the three rule counts, in the copy of the project that the sign-off
command makes. The layout faults damage the final or placed database and
its DEF, three others patch the SDC or the RTL or edit the final netlist,
and two damage the hand-off abstract and the final netlist's ``scan_out``
gate. Every fault was caught in 91 s: a turned tag table (``orient_tag``),
an M2 piece under the clock trunk (rule 1), a flop moved against a buffer
(rule 2), an M6 piece on a reserved track (rule 3), a slow leaf driver
(skew over 80 ps), every RVT cell swapped to SLVT (SLVT share over 28%),
east-band cells moved west (west band over 65%), a clock-path slew line in
the SDC, ``aw_valid`` without reset (``m0_axi_awvalid`` unknown), two
swapped scan inputs (chains failed), ``scan_out_gate_0`` with its
``test_mode`` input tied high (``scan_out`` unknown after reset), and M6
blocked over the whole abstract (914 of 914 reserved tracks blocked).

Hand-off views
--------------

``make handoff`` wrote every view from ``build/flow/final/wou.odb``, the
database that the sign-off run read, with a manifest of commit 7a3837b and
the checksums of the database, DEF, GDS and each view: the GDS with fill,
the LEF abstract (all 914 reserved M6 and 457 M7 tracks open, ``make
check-lef``), functional Liberty models at SS and FF (each in a session of
its own, within 4.2 ps of flat timing at 14 ports, ``make model-compare``),
the netlist with and without supply pins, SPEF at SS and FF, the SDC of
each mode as written and resolved, and the scan chains as STIL (``make
scan-shift`` reads the same file).

Release run
-----------

``signoff run signoff/wou.toml --release``, with its own output folder, ran
once on the build of the clean run, in 23 minutes. It ran every check and
planted every fault, and found nothing open::

  PASS  faults       12 of 12 items passed, 89 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It noted that the false path inside the tester clock in the shift
constraints (the held register-port data into the core-side registers)
needs the project's proof. The specification gives it, in section "Timing
exceptions".

CI (``.ci/run``) then ran on a clean clone of commit cebaf6e, which adds
only documents to the signed-off commit, with an empty ``HOME``: 8 passed,
0 failed, in 7.4 minutes. The Murphi models (``make model``) run outside
CI and were not run here.
