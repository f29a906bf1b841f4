=========================
Design review of the plan
=========================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a
failing case. Findings R1 to R10 came from a first review and A1 to A5 from a
second one on reset, timing and classification. Every fix is part of the
document "Write ordering unit design specification" or the document "Write
ordering unit interface". The runs are those of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A B of epoch e reaches the flag-counter match one cycle after the
       close of e, misses the counter that is created a stage later and goes
       into the next epoch's count. The flag never leaves and its entry
       leaks. A close delayed behind a B backlog gives the mirror case, a
       flag released one B early.
     - high
     - The close enters its key in the match stage and a B one cycle behind
       it is bypassed into the new counter. Closes have priority and a fixed
       entry latency below the shortest round trip of a later write. The
       acknowledge table keeps six epoch check bits.
     - count pipeline model, ``+test=corners`` (last B 0, 1 and 2 cycles
       after the close, close behind a B backlog)
   * - R2
     - A 4 KB burst, then a flag of an idle stream. The close finds nothing
       outstanding and releases the flag while its W beat is still 64 cycles
       away, so it leaves with stale data.
     - high
     - A flag is released only once its data valid bit is set.
     - ``+test=corners`` (long burst, then a flag with its W held back)
   * - R3
     - The count tables have no reset. After a core reset in mid-traffic a
       stream's issue and acknowledge counts differ, its next flag waits for
       ever and the flag store fills.
     - high
     - All rows of the three count tables are written to zero (128 cycles)
       before AW or W is accepted.
     - ``+test=reset_core``, four-state reset simulation
   * - R4
     - Four B of one stream in one cycle over two to four epochs become
       several table updates, stall B input for up to three cycles and eat
       the release budget.
     - medium
     - One table update per stream per cycle. Decrements for parked flags go
       to their counters, which are registers.
     - ``+test=same_stream`` over 1, 2 and 4 epochs
   * - R5
     - A repeated B, or one for a write issued before a core reset, carries
       a free tag whose stale entry releases a flag early or inflates the
       open count.
     - medium
     - An outstanding bit per tag in registers. A B with a free tag is
       dropped, logged and changes no count.
     - ``+test=ordering`` (repeated and free-tag B on each port)
   * - R6
     - With flags counted in epochs, bulk write D, flag F and interrupt I of
       one stream: I waited for F's own B, a full round trip after D's B,
       and missed the 10-cycle bound.
     - medium
     - Flag-class writes close epochs but are not counted. A released flag
       waits only for the stream's previous flag to leave.
     - ``+test=flag_latency``
   * - R7
     - A reset asserted while valid and ready are high. A ready flop with a
       synchronous reset stays high to the next edge, so the host counts a
       transfer that the resetting logic drops.
     - medium
     - Ready and valid outputs are forced low one cycle before the logic
       behind them is reset (the fix was revised by A2).
     - ``+test=reset_core``, ``+test=reset_reg``
   * - R8
     - Sizing EGRESS_ENTRIES by cell count alone can pick one entry, which
       holds full rate only with evenly spread ports, so the slave stalls
       with random ports.
     - medium
     - Pick the value nearest 50,000 cells among those whose workload run
       meets the throughput goal.
     - ``+test=workload`` at each value, recorded in the run records
   * - R9
     - 64-byte writes each followed by a flag need three table operations per
       two beats, so input falls to about 667 beats per 1,000 cycles.
     - medium
     - As R4, parked-flag decrements take no table slot, so table operations
       average at most one per cycle.
     - ``+test=flag_heavy``
   * - R10
     - The outline came from bare macro and cell area. Halos, padding, hold
       buffers and growth bring the free-area density to 59 to 67%.
     - medium
     - Halos, padding, hold buffers, taps and growth are budgeted, the
       channel widths are derived from the buses and macro clock pins join
       the register tree.
     - the placement report of density per band
   * - A1
     - After a core reset, an old fabric B for a reused tag completes a new
       write and releases a flag early. A W burst cut by the reset leaves the
       fabric merging beats.
     - high
     - Fixed by specification. ``rst_n`` is asserted only with a reset of the
       host and fabric write channels that discards every outstanding write.
     - ``+test=reset_core``
   * - A2
     - With asynchronous assertion a host can sample ready high at the edge
       where the reset has already cleared the logic, so an accepted beat is
       lost. The same holds for valid towards the fabric.
     - high
     - Synchronous assertion and release. Ready and valid are gated by
       ``reset_early``, one cycle before the rest of the domain is reset.
     - ``+test=reset_core``
   * - A3
     - A reset of the core alone could change the read data while the
       register side samples them.
     - medium
     - The crossing registers have no reset and load only for a new transfer.
       The core reset is longer than a pending acknowledge.
     - ``+test=reset_reg``
   * - A4
     - Flag then interrupt of one stream, completed by one B, on idle ports.
       The interrupt's AWVALID came at cycle 11.
     - medium
     - The second flag is read early and held at its port, and its AWVALID
       rises at its predecessor's AW handshake edge (see C1).
     - ``+test=flag_latency``
   * - A5
     - A flag sent as a full-width beat (AWSIZE 6, AWADDR 0x1008, strobes 8
       to 15) was judged by AWADDR, AWSIZE and AWLEN and rejected.
     - medium
     - The fit is judged by the strobes, and a flag is classified with its W
       beat.
     - ``+test=corners``

Review of the changes after the first synthesis
===============================================

The specification then changed the plan in six places: round-robin release
instead of oldest first, B input that may stall between streams, flags
classified with their W beat, an early dispatch of a flag's successor,
synchronous reset assertion, and a new flag store layout. A reviewer who had
no part in the design read only the requirements, the specification and the
interface, and worked cases through them. Findings C1 to C8 came from that
read. Change 3 (close latency against the round trip), change 5 (resets) and
change 6 (flag store layout) held in every case tried.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A chain of three flag-class writes of one stream on different ports,
       completed by one B. With a two-edge link from a handshake to the next
       AWVALID the writes came at edges 8, 10 and 12 against the bound of
       10.
     - high
     - The successor is loaded into its AW register early and its AWVALID
       rises at the predecessor's handshake edge, so a chain gives 8, 9, 10
       and 11. A fourth write of a chain cannot reach 10 while the first
       needs 8, because the handshakes of one stream are serialized. D1
       settles this by contention.
     - ``+test=flag_latency`` (chains of two to four writes)
   * - C2
     - A flag and an interrupt of one stream on the same port. The second
       could only follow once the port offered its next free tag, after the
       first's handshake, so a same-port chain of three reached edge 12.
     - medium
     - The tag table offers the tag after next as well, so a same-port
       successor follows one edge after its predecessor's handshake.
     - ``+test=flag_latency`` (same-port pairs and chains)
   * - C3
     - "Without contention" did not exclude B responses of other streams or
       closes at the count pipeline in the same cycles, so the bound could
       not hold as written.
     - medium
     - The interface defines contention precisely.
     - interface, section on the release bound
   * - C4
     - Flag-class writes of other streams arriving every cycle took the count
       pipeline's input, so one stream's merged updates waited, its bready
       fell for about 39 cycles and its flag left at edge 24 to 32.
     - medium
     - The ingress takes at most four flag-class writes in five cycles, and
       a waiting update folds in the next cycles' B responses of its stream,
       so one stream's B responses never lower bready.
     - ``+test=corners`` (flag storm against one stream's B burst)
   * - C5
     - With one round-robin pointer over 64 entries and a port skipped after
       a dispatch, a ready flag could be passed over forever.
     - medium
     - One round-robin pointer per port, with the ports taking turns. A
       ready flag waits behind at most 63 flags of its own port.
     - ``+test=corners`` (release starvation with a full flag store)
   * - C6
     - The release path had no spare cycle left for the chain while the
       specification still claimed two.
     - low
     - The specification states the margin: 8 of 10 for the first write and
       10 of 10 for the third of a chain.
     - specification, section on the release path
   * - C7
     - The message model still classified writes at their AW and released
       the oldest flag, so it no longer modelled the specified protocol.
     - low
     - The models were changed to classification at the W beat and to any
       eligible release, and run again.
     - ``make model``
   * - C8
     - The interrupt bit was stored in the flag store and never read, and no
       register counted interrupts apart.
     - low
     - Flags and interrupts are handled and counted alike, and the bit is
       gone.
     - ``+test=registers``

Review of the chain bound
=========================

The release bound was settled for chains of one stream after the sign-off
runs. The finding comes from the testbench's chain cases and run r07, and
the fix is part of the document "Write ordering unit interface".

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A chain of four or more flag-class writes of one stream, completed
       by one B. Handshakes of one stream are serialized and the head
       leaves at edge 8, so the fourth write came at edge 11 or 12 against
       the bound of 10. Timed only from the B, the later writes also hid a
       slow link: on ports X, P, P, Y, P, P the sixth write follows the
       fifth by two edges, which the stated same-port case did not cover.
     - medium
     - A flag-class write that waits for an earlier one of its own stream
       is in contention with it, so the bound applies to the head of a
       chain. Every later write is held to one edge after its
       predecessor's handshake, or two where its port may still hold two
       earlier writes of the chain, and the two-edge case now includes a
       port that returns after one other port.
     - ``+test=flag_latency`` (chains of one to eight writes, lone flags
       in every flag store entry), run r07

Review of the 1 GHz grade
=========================

Release 1.3 runs ``clk`` at 1.0 ns instead of 1.176 ns, in the footprint of
release 1.2.1 and with the port budgets of that release in absolute time.
Findings S1 to S5 came from the review of the 1 GHz grade. The path class
table is the report of ``make path-classes``, which sorts the endpoints of a
final layout by class with their worst slack.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The worst path of the 850 MHz layout is on the release path
       (release scheduler, ``pred_n`` to ``dispatch_pred``), +79.1 ps at
       1.176 ns and -97.1 ps with that layout timed at 1.0 ns. A pipeline
       stage added there on the strength of the requirements' 10 cycles
       moves the head of a chain to edge 9, or a link to two edges. The
       interface gives the head its AWVALID at edge 8 after the completing B
       and each later write one edge after its predecessor's handshake, and
       the testbench fails any later edge.
     - high
     - No stage between the B input registers and AWVALID, and none in the
       loop that links a chain. The path is closed by restructuring,
       placement and sizing.
     - ``+test=flag_latency``, the release path's rows of the path class
       table before and after, run r16
   * - S2
     - The AXI ready inputs (``m*_axi_awready``, ``m*_axi_wready``,
       ``s_axi_bready``) cannot be registered, and at 1.0 ns only 375 ps
       are left inside the block behind a fabric input. Deep logic between
       a ready input and the flops that act on the handshake in its own
       cycle fails setup.
     - high
     - Each ready input has its own rows in the path class table. Logic in
       the handshake cycle is kept small. Bookkeeping follows a registered
       copy of the handshake, a clock-gate enable meets the ready input in
       one AND-OR, and the flops that a ready input reaches are placed near
       its pin.
     - the ready inputs' rows of the path class table, run r16, and the
       sign-off's setup check at SS
   * - S3
     - The count-update loops and the other paths at the register files are
       timed on a typical view with a 10% derate. The margin that hid a
       slower macro at 850 MHz is gone at 1.0 ns.
     - medium
     - For each path class at a register file, run r16 and the document
       "Integration notes" give its slack and the macro derate at which the
       slack would reach zero, both marked as estimates.
     - run r16
   * - S4
     - The outline goal bounds the die area alone, and the floorplan check
       does not hold pin shapes. A pin moved for timing passes both and
       breaks the chip's routing to the block.
     - high
     - No pin moves. The sign-off's ``frozen`` check keeps ports, pins, pin
       order and outline against the footprint of release 1.2.1
       (``signoff/footprint/wou_release_1.2.1.def``, cut from that
       release's final DEF by ``scripts/footprint_def.py``).
     - the ``frozen`` check of release 1.3's sign-off
   * - S5
     - The testbench runs ``clk`` at 1.0 ns and ``reg_clk`` at 5.0 ns, a
       ratio of 5:1, so each run meets the register-port crossing at a single
       phase. At 1.176 ns every phase was swept.
     - low
     - One run of the testbench with a clock ratio that is not an integer.
     - the bench run ``+test=registers +period_ns=1.176`` (a ratio of 4.25)

Review of release 1.4
=====================

Release 1.4 adds the base and metal revision fields of the ID (document
"Write ordering unit interface", section "Identification") and the tie
pairs behind the metal revision bits (document "Write ordering unit design
specification", section "Identification"). Findings T1 to T5 came from the
review of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Synthesis writes a flat netlist and keeps only the clock gates, so
       the unread tie of each pair is removed, the used tie's constant
       folds into the read multiplexer and repair gives the remaining
       constant pin a tie of its own. The ID still reads right, so
       equivalence and the testbench pass, and the base layers ship with
       no pair to move.
     - high
     - Synthesis keeps both ties and both nets by the wrapper's instance
       path, and they are placed and fixed before repair. The floorplan
       check holds each revision net driven by its tie and feeding its
       read register, with the other tie within two sites.
     - The floorplan check passes on run r17's layout and fails on the
       planted fault ``floorplan_revision_pairs_removed`` (unread ties
       removed) with ``FAIL  revision_ties`` (run r17).
   * - T2
     - The patch stages map a changed register input onto spare NAND2,
       NOR2 and INV cells, so a flipped bit is built from spare gates and
       the pair is never used. A move made by hand leaves the old tie's
       net with a driver and no load, which the connection stage refuses.
     - high
     - A revision step in the patch stages moves the load to the other
       tie's net and lets the old net keep only its driver.
     - Rehearsal on release 1.4's layout, revision 0 to 1 (run r18): no
       spare cell and no cell changed, two nets changed, masks M1, M2 and
       V1.
   * - T3
     - A rejected single-beat write queues its B one cycle before
       ``s_axi_bvalid`` rises, so a queued B with none on offer exists for
       exactly one cycle. STATUS.idle read through the crossing samples one
       fixed core phase at 1.0 and 5.0 ns, so a design whose STATUS.idle
       looks at ``s_axi_bvalid`` alone passes ``idle_b``.
     - medium
     - ``+test=idle_b`` sweeps the alignment of the crossing over at least
       six trials.
     - ``+test=idle_b`` with twelve trials passes (run r17) and fails on a
       copy whose STATUS.idle looks only at ``s_axi_bvalid``, at trial 2 or
       3 of seeds 1 to 8 (run record r17).
   * - T4
     - The four-state reset check builds the RTL with a clock-gate model
       only, so a wrapper that instantiates tie cells stops it on an
       unresolved module, and its planted fault is missed.
     - low
     - Models of TIEHIx1 and TIELOx1 beside the clock-gate model, in the
       same change as the wrapper. The reset check also reads the ID once.
     - ``make reset-x`` passes with the ID read and its planted fault
       ``reset_x_awvalid_without_reset`` fails it (run r17). It expects the
       checked RTL's ID, so it also passes on the rehearsal's patched
       netlist (run r18).
   * - T5
     - The patch sign-off's planted fault ``patch_base_not_release``
       expects a message that the patch stage no longer prints, and the
       base checksums are release 1.3's, so the rehearsal would end in
       SIGNOFF FAIL or stop at the base check.
     - medium
     - The fault expects the current wording, and release 1.4's base
       checksums are recorded from its clean sign-off before any patch.
     - The patch sign-off of the rehearsal (run r18), with
       ``patch_base_not_release`` among its planted faults.

Review of the square derivative
===============================

Release 1.5 adds ``wou_square``, release 1.4's netlist in a square slot
of 165.240 x 165.240 um (document "Write ordering unit design
specification", section "Square derivative"), while ``wou`` stays release
1.4's layout. A reviewer read the requirements, the plan with its section
on the square derivative, the locked limits of ``wou_square`` and the
released project, and looked for faults against the budgets and in the
reuse of the released flow. The reviewer also checked the outline against
its goal, the count of reserved tracks, the IR drop with the M9 supply
straps, the port budgets and the lock rule for a second configuration,
and found no fault there. Findings U1 to U4 came from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The plan's write buffer, pairs of columns as in ``wou``, does not
       fit. ``wou``'s column of five 33.6 um macros is 168 um against a
       height of 165.24 um, and with the macros two high the bands sum to
       about 182 um (south band 29, write buffer 68, centre 35, north
       band 50).
     - high
     - The write buffer becomes one row of nine, four pairs facing a
       channel and one single. The issue and epoch tables and the header
       queue go to the south band, and the completion group to the north
       band. The specification derived the channels and the signals that
       cross the row before the floorplan script was written.
     - The floorplan of the first ``wou_square`` placement, with its band
       densities, all at most 0.565 (run r20). The routed run's congestion
       map and layout picture (run r21).
   * - U2
     - The band density, the clock trunk and the floorplan check built
       their bands as x ranges around a write buffer of exactly two
       columns, and stopped with "write buffer macros do not form two
       columns" on any square arrangement. The check also held ``wou``'s
       write buffer orientations and tag table order, which the square
       fails by construction.
     - high
     - Bands, macro roles, orientations and order rules are settings of
       each product. The band density covers the north band and each port
       slice, and the floorplan check runs on both products in CI.
     - CI runs ``make check-floorplan`` on both products. The planted
       fault ``floorplan_fabric_port_on_east_edge`` puts a fabric port on
       the east edge and fails the square's check with ``FAIL
       pin_sides``, among the square's sign-off faults (run r21).
   * - U3
     - Nothing checked that ``wou`` stays release 1.4's layout while the
       shared scripts change. Only the patch stages compared the base
       checksums, and the clock taps and hubs are named after the bands,
       so a renamed band changes ``wou.v`` and ``wou.def``, passes CI and
       shows only at the next metal-only patch.
     - medium
     - ``wou`` keeps its band names, order and ranges. ``make signoff``
       checks ``wou``'s final DEF and netlist against the base checksums
       of release 1.4 among ``wou``'s own checks.
     - The base check in the clean ``make signoff`` of release 1.5, and
       its planted fault ``release_base_cell_moved``, which moves one cell
       in ``wou.def`` and fails it with ``FAIL the base is not the
       released layout`` (run r21).
   * - U4
     - The flow had no pin step, since every pin was copied from release
       1.2.1's footprint, and a port missing from it stopped the stage.
       The plan also undercounted the M5 strap blockage, so four ports at
       two tracks would need about 159 um of the 165.24 um edge, and at
       one track neighbouring V4 cuts (0.024 um apart against a cut
       spacing of 0.034 um) must be staggered.
     - medium
     - A pin step for the square reads a table of its own with side,
       order, layer, pitch and the strap zones kept out, and ``wou`` stays
       on its footprint. Each fabric port keeps its pins together at one
       M5 track a pin with staggered access, chosen over M3 and M5
       alternately by a routed trial of one port.
     - The routed trial of port 0 in both styles (run r19), which also
       found that the straps block one M5 track in 4.4, so the ports
       average 0.062 um a pin. The full run's DRC and pin access counts
       (run r21).

Review of the flag release hold
===============================

Release 1.5.1 adds CTRL.flag_hold to both products as one metal-only
change (document "Write ordering unit design specification", section
"Metal-only revision"). A reviewer read the requirements, the plan with
its section on the flag release hold, and the released project (interface
document, spare cells and metal-only revision in the specification, the
release scheduler, register port and egress RTL, the patch stages and run
records r15 and r18), and looked for faults at limits, errors and mode
changes. The reviewer also checked the acknowledge timing of the register
port, that every dispatch passes the ports' eligibility, the hold with the
flag store at its limit, both resets with the hold set or its write in
flight, scan and the spare flops' clock pins, and the revision step from 0
to 1 and 1 to 2, and found no fault there. Findings V1 to V5 came from
that review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The patch stages cannot add a state bit. The new register has no
       counterpart in the base netlist, so the cone comparison stops, and
       the mapping takes only INV, NAND2, NOR2 and XOR2, so neither a
       spare flop nor a buffer can be used and a net of 100 to 120 um goes
       unbuffered.
     - high
     - Each new register is bound to a named spare flop by a file in
       ``eco/``, entered into the base model before the comparison. SDFH
       and BUF are spare kinds, and a net whose load lies more than 40 um
       from its driver gets spare buffers.
     - The patch stage's report of bound, mapped and buffered cells on
       both products, and ``equiv`` of each patched netlist against the
       patched RTL's synthesis (run r22).
   * - V2
     - The selection feeds about 340 register and macro input points,
       each of which would be patched on its own, which no cluster near
       the scheduler can hold, and points left undecided by random
       patterns were taken as unchanged. The readback was left out of the
       estimate.
     - high
     - An insertion step moves the loads of a base net on each port's
       eligibility to a spare gate that also takes the hold, chosen by the
       base's slack, so every point downstream compares equal. No point of
       the release scheduler or the register port may stay undecided.
     - The stage's list of inserted gates and changed points, with none
       undecided in those two units, and ``equiv`` (run r22).
   * - V3
     - "No flag-class AWVALID is first raised after ``reg_ack``" fails
       when a port stalls, since a flag dispatched in the cycle of the
       write waits in its egress.
     - high
     - The interface states that no flag is dispatched after the hold
       takes effect, and bounds the flags already dispatched: their
       AWVALID by edge 4 for a port without back-pressure, and otherwise
       at most two a port raised after ``reg_ack``. The bench found a
       third flag that can still take its handshake after ``reg_ack``,
       and the interface says so.
     - The hold cases with every port free and with one port's
       ``awready`` low, in the run ``+test=registers +then=hold`` (run
       r22).
   * - V4
     - After the clear, "oldest first" is wrong, because dispatch is round
       robin per port, and a backlog of 61 complete flags drains at the
       dispatch rate and misses the bound counted from ``reg_ack``.
     - medium
     - Round robin per port with each stream's order, the bound for a
       lone complete flag only, a backlog under the throughput goal.
     - The hold cases of a lone flag completed under the hold and of a
       full store released by the clear, against the model's order (run
       r22).
   * - V5
     - A second spin cannot show that the first patch's cells are not
       reused, since the free list took every spare of a kind, and the
       binding would fail again on a patched layout.
     - medium
     - The binding lives in ``eco/`` and is reused, a bound flop that
       already carries its register is accepted, the free list leaves out
       every spare whose inputs have left its tie net, and the second
       spin's base is 1.5.1's patched layout by its own checksums.
     - The second spin's record (run r23).
