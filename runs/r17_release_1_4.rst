Release 1.4: revision fields in the ID
======================================

Release 1.4 gives software an ID from which it can tell releases apart,
on new base layers in release 1.3's footprint and at 1 GHz. Releases 1.0
to 1.3 all read 0x574F5501, although release 1.2.1 changed what
STATUS.idle means. The bench also gained two checks that release 1.3's
bench lacked.

Run r17 is ``make signoff`` on a clean checkout of commit 3865653 with an
empty build folder and HOME (41 minutes, beside other runs): SIGNOFF PASS
with all 31 checks, 14 planted faults and record 23 of 23 included, every
own check passing and ``make model-compare`` passing (0.7 ps). The release
run (``signoff run signoff/wou.toml --release``, own --out) on the same
build then also gave SIGNOFF PASS with 31 checks (32 minutes, beside the
rehearsal of run r18). Its synthesized netlist, final netlist and final DEF are byte for byte
those of the development build from which the record of commit 3865653
was written (``signoff run --record``, SIGNOFF PASS with 30 checks and
record not applicable), and the figures below were first read there.

RTL changes
-----------

- ID (interface document, section "Registers", and section
  "Identification"): ``wou_regs`` builds the ID from ``ID_NAME``
  (0x574F55), ``BASE_REVISION`` (2) and four metal revision bits, which
  read 0. ID reads 0x574F5520.
- ``wou_revision_bit`` (new): one metal revision bit, a TIEHIx1 and a
  TIELOx1 on nets of their own, with the ``VALUE`` parameter choosing the
  net that the read multiplexer takes. Four instances, ``u_regs.u_revision_0``
  to ``u_revision_3``.

Nothing else in ``rtl/`` changed. Synthesis keeps the eight ties and
their eight nets by the wrapper's path (``tools/synth.tcl``); without
that, the unread ties are removed and the read ties' constants fold into
the multiplexer. The synthesized netlist has 10 tie cells (2 in release
1.3) and 51,818 standard cells (51,621).

Revision ties in the layout
---------------------------

The first layout fixed the four pairs in the floorplan, in four rows 20 um
above the middle of the ``reg_rdata`` pins. Global placement then put the
cells that read them near 58 um, so the revision nets ran about 38 um and
climbed to M5, one to M6. A metal revision would then have changed M5 and
M6 and their vias as well, where a spare-cell patch changes M1 to M4, and
the patch configuration's frozen layers would have had to shrink to V6
and above. The pairs now go beside their loads: the floorplan stage names
the nets and marks cells and nets dont_touch, and the placement stage
fixes each pair in the row nearest its load right after global placement,
before any repair::

  bit 0  u_regs.u_revision_0.tie_low   at 91.584 57.510 um, 1 loads at 91.754 57.651 um
  bit 1  u_regs.u_revision_1.tie_low   at 91.098 58.590 um, 1 loads at 91.286 58.634 um
  bit 2  u_regs.u_revision_2.tie_low   at 90.774 58.050 um, 1 loads at 90.961 58.178 um
  bit 3  u_regs.u_revision_3.tie_low   at 90.774 58.590 um, 2 loads at 91.150 58.842 um

The read nets route on M1 to M3, and the unread nets hold no wire. The
floorplan check passes (``revision_ties: 4 bits, each pair fixed, abutted
and reaching its read register``), and its planted fault, which removes
the four unread ties as a synthesis without the keep would, fails it with
``FAIL  revision_ties: 4 bits, 8 faults, first: bit 0: low tie not
fixed`` (sign-off fault ``floorplan_revision_pairs_removed``). Setup at SS
after routing rose from +4.9 ps with the first placement to +19.5 ps, on
the route stage's extraction, without any other change.

Bench
-----

Two checks were added, and no run lost one.

- Every flag-class AW handshake checks that its AWVALID was first sampled
  high after the AW handshake of the previous flag-class write of its
  stream (interface document, section "Ordering", stated there in this
  release). ``+test=corners`` gained 16 trials in which a flag waits
  behind a bulk AW on offer while the next flag-class write reaches a port
  with no AW waiting. On a copy of the RTL with ``flag_aw_pending`` stuck
  at ``aw_valid`` (release 1.3's third survivor), ``corners`` fails with
  17 errors, the first ``interrupt stream 184 seq 1 port 3 ... AWVALID
  high from edge 7187, before the stream's previous flag-class write had
  its AW handshake``, and ``ordering`` with 3.
- ``+test=idle_b`` gained twelve trials of a lone rejected single-beat
  write with ``s_axi_bready`` low, each with its W handshake moved by one
  more core cycle after a STATUS read has raised ``reg_req``, which covers
  every phase of the 5:1 crossing more than twice. Every read must give
  STATUS 0x1, and 0x3 once the B is taken. A queued host B with
  ``s_axi_bvalid`` low lasts exactly one cycle (W handshake at edge e, B
  queued at e+1, ``s_axi_bvalid`` high at e+2). On a copy whose ingress
  idle term is ``~b_valid`` alone, ``idle_b`` fails at trial 2 or 3 with
  seeds 1 to 8 (``STATUS read 0x00000003 with a rejected write's host B
  held, expected 0x00000001 (sweep trial 3, W handshake at edge 1667)``).

The four-state reset check reads the ID once after both resets and
expects the value that the checked RTL's constants give
(``scripts/id_value.tcl``), so that a patched netlist with a raised metal
revision is checked against its own value. It fails with a wrong value
(``X FAIL ID reads 574f5520, expected 574f5521``) and with none.

Mutants: 28 of 30 (run r16: 27 of 30), control 20 of 20. The two
survivors are the equivalent ones of run r07:

- Survivor 12, ``rtl/wou_sram_64x64.sv:13``, port 3's tag table: one
  write-mask pin inverted, which in the netlist is bit 56 of the row, bit
  24 of an odd tag's entry. That bit is a spare bit written 0, and
  tag-table reads use entry bits 18:0 only, so it never reaches a port.
- Survivor 16, ``rtl/wou_sram_128x64.sv:13``, the write buffer's strobe
  macro: its write clock inverted, so each row is written half a cycle
  early with the same address and data, because the write pins come from
  registers. A row is read three cycles after its write at the earliest
  and written again only after its slot is freed, so no read falls
  between the two edges.

Coverage is 100% of lines and 98.7% of branches, as in run r16.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 1.3 (r16)
     - 1.4 (r17)
   * - synthesized standard cells
     - 51,621
     - 51,818
   * - of them flops / flop-output inverters / enable multiplexers /
       clock gates / adders / buffers / other logic and ties
     - 16,628 / 5,179 / 2,357 / 132 / 1,553 / 3,193 / 22,579
     - 16,628 / 5,390 / 2,379 / 132 / 1,481 / 3,176 / 22,632
   * - tie cells, synthesized / final (revision, spare clusters, macro
       pins and other)
     - 2 / 237
     - 10 / 246
   * - placed standard cells (fill and taps apart), of them spare
     - 62,103, 1,238
     - 62,300, 1,250
   * - added by layout: ports / repair / clock tree / hold / ties, scan
     - 2,097 / 3,572 / 1,468 / 2,540 / 138, 33
     - 2,068 / 4,149 / 1,444 / 2,299 / 146, 33
   * - hold cells at register-file inputs / scan inputs / input ports /
       other
     - 664 / 352 / 899 / 625
     - 498 / 390 / 880 / 531
   * - SLVT share of cells
     - 12.6%
     - 7.1%
   * - standard-cell area / utilization
     - 10,899.6 um2 / 60.7%
     - 10,870.1 um2 / 60.6%
   * - power at the workload, TT, all / standard cells (estimate)
     - 80.9 / 22.6 mW
     - 80.7 / 22.4 mW
   * - IR drop VDD / VSS (estimate)
     - 0.59% / 0.69%
     - 0.56% / 0.69%
   * - ``clk`` skew / insertion over registers, SS (clock check)
     - 60.5 / 337.7 ps
     - 49.0 / 327.6 ps
   * - port register skew, sign-off (bar)
     - 35.0 ps (50.0 ps)
     - 31.4 ps (50.0 ps)
   * - setup func SS / TT / FF
     - +18.0 / +104.4 / +146.9 ps
     - +25.4 / +116.8 / +156.6 ps
   * - hold func FF / TT / SS
     - +4.3 / +10.4 / +12.8 ps
     - +5.2 / +16.0 / +14.1 ps
   * - setup shift SS / hold shift FF
     - +3,628.6 / +4.3 ps
     - +3,419.4 / +5.2 ps
   * - bench runs / throughput in, out / flag release / links / stall
     - 12 / 1000, 1000 / 8 / 1, 2 / 0
     - 12 / 1000, 1000 / 8 / 1, 2 / 0
   * - mutants all / control; coverage lines / branches
     - 27 of 30 / 20 of 20; 100% / 98.7%
     - 28 of 30 / 20 of 20; 100% / 98.7%
   * - model against flat timing
     - 0.5 ps
     - 0.7 ps
   * - rule counts / scan chains
     - 0, 0, 0 / 16 of 1,039 to 1,040
     - 0, 0, 0 / 16 of 1,039 to 1,040

Sign-off lines of the clean run::

  PASS  frozen       4 of 4 items passed, 159 s
  PASS  slack        36 of 36 items passed, 236 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  faults       14 of 14 items passed, 80 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS wou: 31 passed; not applicable: antenna, rebuilt, levels

Worst paths of each mode and corner (sign-off's ``slack`` items):

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - slack
     - path
   * - setup, func, SS / TT / FF
     - +25.4 / +116.8 / +156.6 ps
     - ``m0_axi_awready`` to ``g_port[0].u_egress.aw_stream[5]``
   * - hold, func, FF
     - +5.2 ps
     - ``g_port[0].u_egress.g_ring[0].slot[4]`` to
       ``u_write_buffer.slot_free[4]``
   * - hold, func, SS / TT
     - +14.1 / +16.0 ps
     - ``m1_axi_bid[2]`` to ``u_completion.u_tag_table[1].skid_id[2]``
   * - setup, shift, SS / TT / FF
     - +3,419.4 / +3,608.3 / +3,710.6 ps
     - output budget from ``rst_n`` to ``m2_axi_wvalid`` (FF:
       ``m3_axi_wvalid``)
   * - hold, shift, FF / SS / TT
     - +5.2 / +17.4 / +15.9 ps
     - FF as in ``func``; SS and TT as in ``func``

The hold cells fell by 241 and the SLVT share by 5.5 points. Synthesis
gave a different netlist for the same logic (the ID constant changed and
eight cells joined), and placement, repair and the tree builder followed
from it. We did not trace the SLVT and hold counts to their paths. The
worst setup path moved from the W gate enable of port 3 to the AW stream
register of port 0, both ready-input classes of run r16.

What moved in the timing model at SS (``make model-compare``, model
figures of release 1.3 then 1.4): ``s_axi_awready`` clock-to-output
555.4 to 639.2 ps and ``s_axi_bvalid`` 557.5 to 631.6 ps, ``reg_rdata[0]``
547.9 to 494.5 ps, ``s_axi_wdata[0]`` setup -18.7 to -67.1 ps,
``m0_axi_bvalid`` setup -72.2 to +0.5 ps, ``m3_axi_bvalid`` -37.8 to
-9.3 ps, ``reg_addr[0]`` -131.1 to -119.8 ps. The largest change, 83.8 ps
on ``s_axi_awready``, stays inside the port budget, which the sign-off
checks against the mean clock arrival. The integration notes list these.

.. image:: ../doc/images/wou_layout.png
   :width: 240
   :alt: final layout of run r17

Not run or not checked
----------------------

- The metal-only patch stages ran on this layout only in the rehearsal of
  run r18, which is not a release.
- Power, IR drop and register-file timing rest on typical-only macro views
  and are estimates.
- The changes in SLVT share and hold cells were not traced.
