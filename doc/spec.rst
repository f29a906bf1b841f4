==========================================
Write ordering unit design specification
==========================================

The write ordering unit sits between the PCIe Gen5 x16 controller and the
coherent fabric of the GPU. Host writes come in on one AXI4 write slave at
one 64-byte beat per cycle. Each write is cut at 256-byte boundaries into
fabric writes, which leave on the four AXI4 write masters selected by address
bits [9:8]. Bulk writes leave in any order. Flag and interrupt writes (the
flag class) are parked until every earlier bulk write of their stream has its
B response, and the flag-class writes of a stream then leave in arrival
order. The ports, the register map and every rule seen from outside are in
the document "Write ordering unit interface". This document gives the design
behind them. The design runs at 1 GHz on the ASAP7 PDK, with about 52,000
synthesized and 62,000 placed standard cells, 1,238 of them spare cells
(sections "Cell count" and "Spare cells"), and 21 SRAM macros.

Data flow
=========

A host write passes these steps:

- The ingress takes AW and W through skid buffers, classifies the write by
  its AWUSER class and strobes, and cuts it into fabric writes. Each fabric
  write gets a write buffer slot. Its beats go to the buffer as they arrive.
- Once the last beat of a fabric write is in the buffer, the issue tables
  count it in its stream's open epoch and its header goes to its port's FIFO
  in the header queue. The host B is then due.
- The port's egress pops the header, reads the beats into its staging
  entries, takes a free tag and sends AW and then W as pairs of 32-byte
  beats.
- The B response is matched to its tag entry, which gives the stream and
  epoch. The merger folds the responses of one stream into one update,
  and the count pipeline counts it.
- A flag-class write is stored in the flag store and closes its stream's open
  epoch. Its counter in the release scheduler reaches zero when the epoch's
  last bulk write is acknowledged, and the scheduler then sends it to its
  port's egress.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - contents
   * - Ingress
     - ``wou_ingress``
     - AW and W skid buffers, classifier, 256-byte splitter, slot
       allocation, host B responses
   * - Issue tables
     - ``wou_issue_tables``
     - issue count and epoch tables, read-modify-write with same-stream
       forwarding
   * - Write buffer
     - ``wou_write_buffer``
     - nine macros, slot stream and epoch registers, read arbiter for the four
       ports
   * - Header queue
     - ``wou_header_queue``
     - one macro holding four FIFOs of 16 headers
   * - Egress (four)
     - ``wou_egress``
     - header pop, tag request, AW, staging entries, W, flag insertion
   * - Completion
     - ``wou_completion``
     - groups the tag tables, merger, count pipeline, release scheduler and
       flag store
   * - Tag tables (four)
     - ``wou_tag_table``
     - one macro, outstanding bits of 128 tags, two free tags on offer, B
       input
   * - Merger
     - ``wou_merger``
     - folds the B responses of one stream into one update, within a cycle
       and while the update waits
   * - Count pipeline
     - ``wou_ack_count``
     - acknowledge table, close operations, same-stream forwarding
   * - Release scheduler
     - ``wou_release``
     - 64 flag counters matched by (stream, epoch), per-stream order,
       round-robin release
   * - Flag store
     - ``wou_flag_store``
     - four macros, free list of 64 entries, data valid bits
   * - Register port
     - ``wou_regs``
     - request and acknowledge on ``reg_clk``, crossing, registers and counters
   * - Wrappers
     - ``wou_sram_128x64``, ``wou_sram_64x64``, ``wou_clock_gate``,
       ``wou_sync``, ``wou_reset_sync``, ``wou_revision_bit``
     - macros, clock gate, synchronizers, the tie pair of a metal revision
       bit

Ordering by epochs
==================

A pair of issue and acknowledge counters per stream is not enough, because a
bulk write that arrives after a flag may be acknowledged before the bulk
writes ahead of the flag and would release it early. We therefore split each
stream's bulk writes into epochs. A flag-class write closes the open epoch
and opens the next one. Flag-class writes are never counted in an epoch.

- The issue tables keep, per stream, the open epoch number and the count of
  bulk fabric writes issued in it. Every bulk fabric write carries its
  (stream, epoch) into its tag entry.
- The count pipeline keeps, per stream, the count of B responses of the open
  epoch, with the low six bits of the epoch as a check.
- A flag sends a close (stream, epoch, issue count) to the count pipeline.
  Closes have priority at the pipeline input and reach the match stage a
  fixed number of cycles after the flag is taken by the classifier. The
  flag gets a counter equal to the issue count less the B responses already
  counted, and the open count restarts at zero for the next epoch.
- A flag is released when its counter is zero, its data is in the flag store
  and the stream's previous flag-class write has had its AW handshake. A flag
  whose epoch has nothing outstanding is released from the close.

The ingress handles writes in host AW order, and W beats follow AW order, so
epochs follow host order as well. A flag's fit is judged when its W beat is
accepted, and its close is formed then.

Merger
------

The merger turns all B responses of one stream in one cycle into one update.
The update carries the increment for the open epoch, which takes the
acknowledge table's single slot in that cycle, and one decrement for each
parked flag whose epoch was hit. The decrements go to the flag counters,
which are registers, and take no table slot. Four responses of one stream,
over one to four epochs, therefore make exactly one table operation.
Responses of different streams in one cycle make one operation each. They
wait in a short queue in front of the pipeline, behind any close, and
``bready`` falls on every port while that queue cannot take another cycle of
responses. Closes never enter in more than four consecutive cycles, so an
update waits at most four cycles for them (see below).

While an update waits, the merger adds the responses of its stream that
reach it in the following cycles:

- A response whose epoch is already a pair of the update adds one to that
  pair's count.
- A response of a new epoch opens the pair of its own port if that pair is
  empty and no lower port opens the same epoch in that cycle.
- Any other response waits for the next update.

A burst of one epoch therefore never backs up behind closes, and its flag
sees no more than the four-cycle delay of the update. A pair counts up to
four responses a cycle, for the cycle that forms the update and at most four
waiting cycles, so pair counts, the open-epoch increment and the flag
counter decrements are five bits wide (at most 20). The merger stops adding
after four waiting cycles, which keeps the counts in range even if closes
ever held an update longer.

Adding a response to a waiting update never lets it reach the match stage
earlier than it could have alone, because an update that waits has already
been formed. The close latency margin below is therefore unchanged. The
count pipeline model treats each cycle's responses as one update and does
not cover the addition.

Each beat carries at most one host write, so closes and open-epoch increments
together average at most one per cycle, even for 64-byte writes each followed
by a flag.

Close bypass
------------

A B response of epoch e that reaches the match stage one cycle after the
close of e would miss the new counter, which is created a stage later, and
would go into the open count of the next epoch. The close therefore enters
its (stream, epoch) key into the match array in the match stage itself. A B
update one cycle behind it with the same key finds the key and its decrement
is bypassed into the counter as it is created. A B update in the same cycle
as the close is folded into the acknowledged count that the close subtracts.
The epoch check in the acknowledge table flags any update that still meets
the wrong epoch, and the count pipeline model covers every order of these
events at one stream.

Close latency against the shortest round trip
---------------------------------------------

The close must reach the match stage before any B of a bulk write that
arrived after the flag can reach it. Otherwise that B would be counted in the
closed epoch and release the flag one B early. We count edges from the
flag's W handshake (edge 0). A later bulk write has its W handshake at edge 1
at the earliest and then passes at least these stages:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - stage of the later write
   * - 1
     - W handshake, input register
   * - 2
     - beat written to the write buffer
   * - 3
     - header written to the header queue
   * - 4
     - header read from the queue
   * - 5
     - AW handshake, beat read from the write buffer
   * - 6
     - beat in the staging entry
   * - 7, 8
     - two fabric W handshakes, the second with WLAST
   * - 9
     - fabric B handshake, one cycle after WLAST at the earliest
   * - 10 to 13
     - B input register, tag table read, merger, match stage

The close takes the W input register, the classifier, the issue and epoch
table read with forwarding and the pipeline input, and we fix its entry at
edge 6. That leaves seven cycles of margin against edge 13. The RTL must keep
the close entry latency fixed and below 13 edges.

The table counts from the cycle in which the classifier takes the flag. A
flag held in the W input buffer holds every later beat behind it as well,
because the classifier works in host order, so a late take moves both sides
of the race alike and the margin stays seven cycles.

Closes keep their priority, so B updates must not be starved by them. The
classifier takes a flag only while fewer than four flags sit between take
and park, and each flag stays there for four cycles. Closes therefore enter
the pipeline in at most four consecutive cycles, and a B update held back by
them enters within four cycles, even when the host sends flag-class writes
of other streams in every cycle. A long run of flags alone goes at 800 per
1,000 cycles. The flag-heavy traffic (a bulk beat between any two flags)
never meets the limit. A B update that is delayed reaches the match stage
later, which the close bypass and the parked counters cover in the same way
as a B that comes back later from the fabric.

B responses of one stream that arrive in every cycle need the pipeline in
every cycle. Closes of other streams among them no longer leave a backlog,
because the waiting update takes the stream's later responses. With four
responses a cycle for 16 cycles against flag-class writes of other streams
at the intake limit, the simulator shows ``bready`` high throughout and the
stream's flag at edge 11.

Tables and memories
===================

Every macro is a two-port register file behind our own wrapper. A read
returns data one cycle after its address. A read and a write of one row in
one cycle return the old row, and the design never relies on that, because
the tables forward instead. Writes use the bit mask, so one field is written
without the rest of its row. The macros have no reset.

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 48

   * - function
     - macro
     - count
     - organization
   * - write buffer data
     - fakeregfile_128x64
     - 8
     - 128 beats, 64 bits of the 512 each
   * - write buffer strobes
     - fakeregfile_128x64
     - 1
     - 128 beats x 64 strobes
   * - header queue
     - fakeregfile_64x64
     - 1
     - 4 ports x 16 headers
   * - issue count table
     - fakeregfile_128x64
     - 1
     - 512 streams, four 16-bit counts a row
   * - epoch table
     - fakeregfile_128x64
     - 1
     - 512 streams, four 16-bit fields a row
   * - acknowledge table
     - fakeregfile_128x64
     - 1
     - 512 streams, four 16-bit fields a row
   * - tag tables
     - fakeregfile_64x64
     - 4
     - 128 tags x 32 bits, two a row
   * - flag store
     - fakeregfile_64x64
     - 4
     - 64 entries x 256 bits

Count tables
------------

The three count tables share one layout. A stream's row is ``stream[8:2]``
and its 16-bit field within the row is ``stream[1:0]``.

.. list-table::
   :header-rows: 1

   * - table
     - field bits
     - contents
   * - issue count
     - [15:0]
     - bulk fabric writes issued in the open epoch, modulo 2^16
   * - epoch
     - [7:0], [15:8] spare
     - open epoch number, modulo 2^8
   * - acknowledge
     - [9:0] count, [15:10] epoch check
     - B responses counted for the open epoch, modulo 2^10, and the low six
       bits of that epoch

A flag counter is ``(issue count - acknowledged count) mod 2^10``. Only the
difference matters, and it equals the number of the epoch's writes still
outstanding, which is never more than 576 (128 tags on each of four ports
and 64 headers). The write buffer's 32 slots bound it more tightly still.
Since 576 is below 1,024, no count wraps onto a live value. The issue count
keeps 16 bits so that the three tables share one field width. Only its low
10 bits enter the difference.

At most 65 epochs of one stream are live, the open one and one for each of
the 64 flag store entries. An 8-bit epoch therefore never wraps onto a live
epoch. The six check bits are a consistency check on the open count. They
are not used to match parked epochs, which are matched on all eight bits in
the flag counters.

Write buffer
------------

The buffer holds 32 slots of four 64-byte beats. A fabric write never
crosses 256 bytes, so it takes one slot, and its beat goes to row
``slot*4 + addr[7:6]``. Data macro k holds bits ``[64k+63:64k]`` of the beat
and the ninth macro holds its 64 strobes. The stream and epoch of each slot
(17 bits) are kept in a 32-entry register array, because the header has no
room for them. A slot is freed when its last beat has been read for its
egress.

The single read port carries exactly the ingress rate, so the arbiter never
idles while a port has data and a free staging entry.

Header queue
------------

The macro holds four FIFOs of 16 headers, at row ``port*16 + index``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [41:0]
     - fabric ``AWADDR[47:6]``
   * - [43:42]
     - host beats less one (AWLEN = 2 x beats - 1)
   * - [48:44]
     - write buffer slot
   * - [63:49]
     - spare, written 0

Tag entry
---------

A tag entry is 32 bits, two to a row. Tag t is at row ``t[6:1]``, in the low
half when ``t[0]`` is 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [8:0]
     - stream
   * - [16:9]
     - epoch
   * - [17]
     - flag class, the B changes no count
   * - [18]
     - valid
   * - [31:19]
     - spare, written 0

Whether a tag is outstanding is kept in 128 registers per port. The entry is
read only for a B whose tag is outstanding, so its unknown power-up contents
are never used. The valid bit is a check only.

Each table offers two free tags, the next one and the one after it, found by
a find-first over the free bits that excludes both. An offered tag never
changes until it is taken. A take moves the second tag forward and loads a
new one behind it, so ``awready`` passes one multiplexer to these registers.

The take comes from ``awready`` late in the cycle, so the outstanding bit
and the outstanding count follow the registered copy of the take, the one
that also writes the tag entry, one cycle later. In that cycle the taken
tag is neither offered nor yet outstanding, so the find-first excludes it
as well. The fabric may answer a write only after its AW handshake, so its
B reaches the B input register at the same edge as the outstanding bit at
the earliest, and is checked against it in the cycle after. At 1.0 ns the
direct form missed setup by 86.5 ps (run record r16).

The W output register of a port loads through a clock gate, whose clock
arrives about 170 ps ahead of the registers behind it. Its enable is
written as a load into an empty register or, with ``wready``, into a full
one, both terms from registers, so that ``wready`` meets a single AND-OR
before the gate.

Flag store entry
----------------

A flag entry is 256 bits across the four macros, all at the row of the entry
number.

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - field
   * - bank 0
     - [63:0]
     - data bytes 0 to 7 of the 16-byte block
   * - bank 1
     - [63:0]
     - data bytes 8 to 15
   * - bank 2
     - [43:0]
     - block address bits [47:4]
   * - bank 2
     - [63:44]
     - spare, not written
   * - bank 3
     - [15:0]
     - strobes
   * - bank 3
     - [63:16]
     - spare, not written

The strobes are kept in bank 3 so that every bank is read at a release,
because synthesis removes a macro whose read data is unused. The store holds
only what a release reads. Flags and interrupts are handled identically, so
the class is not stored, and the stream is kept in the release scheduler.

A data valid bit per entry, in registers, says that the W beat has been
written. A flag is never released before it is set. Without it a flag whose
count is already complete would leave with a stale entry while its W beat
waited behind a long burst.

Release path
============

The release bound is 10 cycles from the B handshake that completes a flag's
count to ``AWVALID`` at its port, without contention. The first flag reaches
its port at edge 8, which is 8.0 ns after the B handshake at 1 GHz. Each row
gives what is registered at that edge, and edge 0 is the B handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - first flag
   * - 0
     - B handshake at the port
   * - 1
     - B input register, tag table read
   * - 2
     - tag entry registered at the merger
   * - 3
     - merged update registered
   * - 4
     - match stage (closes enter their key), acknowledge table read
   * - 5
     - count update and write back, counters updated, zero registered
   * - 6
     - released flag selected, flag store read
   * - 7
     - flag registered at its port's AW and W
   * - 8
     - ``AWVALID`` sampled high, AW handshake

A released flag takes its port's AW channel ahead of waiting bulk headers.
Its AW may leave while a bulk W burst is still running on that port, and its
W beat follows the burst.

The two cycles between edge 8 and the bound are not free for timing fixes.
The interface states edge 8 for the head of a chain and one edge after the
predecessor's handshake for each later write (two in the cases it lists),
and the testbench fails any later edge. No pipeline stage may therefore be
added between the B input registers and ``AWVALID``, or in the loop that
links the writes of a chain (section "Chains of one stream"). A path there
that fails timing is restructured, placed or sized instead. Each stage has
one period, which leaves 965 ps after the setup uncertainty at 1.0 ns,
against 1,141 ps at 850 MHz.

Chains of one stream
--------------------

Several flags of one stream parked behind the same bulk writes are completed
by one B and form a chain. Their AW handshakes must stay in order, so each
waits for the one before it. Three rules make the chain move one edge per
flag:

- A flag is ready for selection in the cycle after its predecessor is
  selected. The scheduler compares every entry's predecessor with the entry
  dispatched in the previous cycle and adds the match to the ready vector,
  so the successor is selected one cycle after its predecessor and its data
  are at its port one cycle after that.
- A flag that arrives at an idle port while its predecessor is on offer at
  another port is loaded into the AW register at once, with ``AWVALID`` low.
  The predecessor's handshake sets the successor's ``AWVALID`` flop in the
  same cycle. Each egress compares its candidate's predecessor entry with
  the AW register of every other port from flops, so the other ports'
  ``awready`` inputs pass only an AND-OR to the valid flop. The W order
  queue and the slot state are updated from a registered copy of that
  handshake one cycle later, when the AW register is full and nothing else
  can load. If the predecessor does not leave, the loaded data stay behind
  an invalid AW and the next load overwrites them.
- A flag that arrives while its predecessor is on offer at its own port is
  loaded into the AW register at the predecessor's handshake, with the tag
  after next, and its ``AWVALID`` stays high. Here ``awready`` reaches the
  enable of the AW data register as well. The W order queue and the slot
  state again follow one cycle later.

Wherever the predecessor is (on offer at a port, waiting in a slot behind a
busy AW register, or not yet dispatched), the successor's ``AWVALID`` stays
low until the predecessor's AW handshake. The egress checks the
predecessor's live bit as well as the other ports' AW registers. The
message model showed the successor leaving first when it waited only for a
predecessor on offer (document "Model checking of the ordering protocol",
counterexample 6).

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - edge
     - first flag (port P)
     - second flag (port Q)
     - third flag (port R)
   * - 6
     - selected, store read
     -
     -
   * - 7
     - registered at P
     - selected, store read
     -
   * - 8
     - ``AWVALID`` sampled, AW handshake
     - loaded at Q, ``AWVALID`` set by the handshake at P
     - selected, store read
   * - 9
     -
     - ``AWVALID`` sampled, AW handshake
     - loaded at R, ``AWVALID`` set by the handshake at Q
   * - 10
     -
     -
     - ``AWVALID`` sampled, AW handshake

The second and third flags may be on port P as well, and the edges stay
the same. A chain therefore gives edges 8, 9, 10 and 11. AW handshakes of
one stream are serialized, so no design can move a chain faster than one
edge per flag after the first. A flag that waits for an earlier flag of its
own stream is therefore in contention with it (interface, section "Flag
release bound"): the 10-cycle bound applies to the head of a chain, which
leaves at edge 8, and every later flag is held to its link of one
edge after its predecessor's handshake, or two in the cases below.

A port has two flag slots, and a slot is free again once its flag's W beat
has moved to the W output register. The scheduler decides from registers
of the previous cycle for a flag that needs its slot in the next cycle, so
each egress gives it two registered signals:
``flag_room``, a flag sent now finds a slot, and ``flag_room_behind``, the
same while the flag sent in the previous cycle is still arriving. Both count
a slot as free when its flag has just been pushed into an empty W order
queue while the W register empties, because that beat certainly moves out in
the next cycle. This lets the third flag of a chain on one port be sent
while the first still holds its slot.

A flag loaded at its predecessor's handshake on the same port is pushed into
the W order queue one cycle after that handshake, so its slot is held a
cycle longer than the first flag's. When the second, third and fourth flags
of a chain share a port, the fourth finds both slots full and follows two
edges after the third's handshake, at edge 12. Earlier flags whose W beats
wait behind a held W channel can fill the slots too, and the interface
counts that as contention.

Release selection
-----------------

Among the flags whose counter is zero, whose data is in the store and whose
predecessor has been dispatched, the scheduler picks one a cycle. Each port
has its own round-robin pointer over the 64 entries, kept as a registered
mask of the entries above the last one dispatched to that port, and the
ports take turns, starting after the port served last. A port that has just
been sent a flag is open again in the next cycle only if its
``flag_room_behind`` is set, and otherwise its ``flag_room`` decides.

The plan asked for oldest first. An age matrix for 64 entries costs about
2,000 flops and 8,000 cells, and the order between streams is free at the
ports, so we use round robin. Within a stream the order is kept by the
links. A single pointer over all entries is not enough, because the pointer
can pass a ready flag while its port is busy and pass it again each time
round, so the flag can wait indefinitely behind other ports' flags.

With a pointer per port the wait is bounded:

- A port with a ready flag that can take a flag keeps that state until it
  is served, because only a dispatch to it fills its slots. The turn among
  ports reaches it within four cycles.
- Each dispatch to a port moves its pointer past the flag dispatched, so a
  ready flag is dispatched after at most 63 other flags of its own port.

A ready flag therefore waits only for flags of its own port and for the
port's slots to drain. The three extra pointers take 192 flops.

Count update loop
=================

The count update at edge 5 runs from the acknowledge table's read data
through the forwarding multiplexer and a 10-bit adder to the table's write
data, all in one cycle. Back-to-back updates to one stream in consecutive
cycles take the forwarded value, because the table read for the second
update was issued before the first had been written. The loop cannot be
pipelined. A second stage would make the next update of the same stream wait
for a result that is one cycle too late, and a stall there would break both
the stall-free same-stream case and the release budget. The loop is placed
next to the acknowledge table macro and gets the fastest cells first.

The increment comes from a register and is five bits wide, so the wider
counts of a waiting update lengthen no path in the loop.

The issue tables use the same loop on their own macros, with the close
taking the place of the B increment.

Resets
======

Each reset pin goes through ``wou_reset_sync`` on its own clock. Assertion
and release are both synchronous, and no flop in the design has an
asynchronous reset. The synchronizer gives ``reset_early`` after two flops
and ``reset`` one cycle later. Every ready and valid output of a domain is
forced low by ``reset_early``, either as the synchronous reset of its flop or
by a gate at the output. All other logic of the domain uses ``reset``. A host
that samples ready high at an edge is therefore always served by logic that
is not yet in reset, and the handshake is discarded cleanly one cycle later
with the rest of the state.

After the core ``reset`` ends, the unit writes zero to every row of the issue
count, epoch and acknowledge tables, one row of each per cycle for 128
cycles, and only then raises ``s_axi_awready`` and ``s_axi_wready``. The
other macros are read only where a register valid bit says the row was
written since the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - derivation
   * - ``rst_n``
     - 32 ``clk`` cycles
     - 23 cycles for the register port's request at power-up, which
       also cover the 3 that the core's own logic needs (derived below),
       and the other 9 are margin
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the core must see the request fall (3 ``clk`` cycles), finish its
       access and lower the acknowledge, which takes 3 ``reg_clk`` cycles to
       come back

Every flop of the core that has a reset is reset synchronously to a
constant, so one cycle of ``reset`` clears it. Two things need a second
cycle. The decrement stage of the flag counters in ``wou_release`` has no
reset and holds the decrement of the cycle before the reset, and a second
cycle empties it, so that no decrement from before the reset lands on an
entry after it. ``reset_early`` must also be high at the first edge of
``reset``, so that no ready or valid output is high at the edge that resets
the logic behind it. The synchronizer delays the reset by 3 cycles at both
ends and so does not shorten it, but a falling pin can lose its first sample
to metastability. Three cycles at the pin therefore cover the core.

A core reset alone takes no bound from the register port, because the
acknowledge keeps its state through the reset (section "Register port
crossing"). At power-up the request synchronizer and the acknowledge have no
defined value, and the core must stay in reset until the register-port reset
has cleared the request and the core has synchronized it. Otherwise the core
can start an access from the power-up contents of the holding registers,
which may write CTRL. With both resets asserted together, the request is
cleared at the fourth ``reg_clk`` edge at the latest (20 ns, or 20 ``clk``
cycles at 1 GHz), plus the synchronizer depth of 3 cycles, 23 in all.

``rst_n`` is asserted only together with a reset of the host controller's
write channels and of the fabric ports' write channels that discards every
outstanding write. The tags restart after a core reset, so an old B would
otherwise complete a new write.

Register port crossing
----------------------

The register port crosses into the core by a four-phase request and
acknowledge through ``wou_sync`` two-flop synchronizers. The address, write
data and read data holding registers have no reset and load only for a new
transfer. The core samples address and data only after its synchronized
request has risen, and the register side starts a new request only after it
sees the acknowledge low. The data therefore never change while the other
side samples them, even across a reset of one domain.

The core's acknowledge flop is not cleared by the core reset. In reset it
may fall with the synchronized request but never rise. A transfer
acknowledged before the reset therefore keeps the acknowledge high until the
master lowers ``reg_req``, in the reset or after it, and is not started
again when the reset ends. A request not yet acknowledged is served after
the reset, on the reset register values. An access that the core performs
in the cycle in which ``reset_early`` rises, or in the next one, gets no
acknowledge and is performed again after the reset. The reset clears the
effect of the first one, so the master sees the access once. At power-up
both resets are asserted, the request is low and the acknowledge settles to
zero.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - notes
   * - func
     - ``clk``
     - 1.000 ns (1 GHz)
     -
   * - func
     - ``reg_clk``
     - 5.0 ns (200 MHz)
     - asynchronous to ``clk``
   * - shift
     - ``clk``, ``reg_clk``
     - 10.0 ns (100 MHz)
     - one tester clock on both, timed together

Releases up to 1.2.1 ran ``clk`` at 850 MHz (1.176 ns). Release 1.3 runs it
at 1 GHz in the same footprint. Every path is timed against the one core
clock or against port budgets given in absolute time, so the 1 GHz layout
also serves the 850 MHz parts. One 64-byte beat a cycle carries 64 GB/s at
1 GHz, the rate of PCIe Gen5 x16 before encoding, where 850 MHz gave
54.4 GB/s.

The two functional clocks are asynchronous groups. The only paths between
them are the synchronizers and the holding registers of the register port,
and the latter are held stable by the handshake. Uncertainty is 35 ps for
setup and 8 ps for hold in both modes. Setup is timed at SS (0.63 V, 100 C)
with 5% OCV, and 10% on the macros, which have a typical view only. Hold is
timed at SS and at FF. Figures that rest on the macros' typical view are
estimates.

Port budgets
------------

Input and output delays are taken against the mean clock arrival at the
boundary flops, with 0 as the minimum.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - left inside
     - shift
   * - ``s_axi_``
     - 470 ps
     - 1,000 - 470 - 35 = 495 ps
     - 3.0 ns
   * - ``mP_axi_``
     - 590 ps
     - 1,000 - 590 - 35 = 375 ps
     - 3.0 ns
   * - ``reg_``
     - 2.2 ns
     - 5.0 - 2.2 - 0.035 = 2.765 ns
     - 3.0 ns

Every input is driven by BUFx4_ASAP7_75t_L and every output is loaded with
5 fF. The figure left inside is the period of the port's clock less the
delay and the setup uncertainty. The budgets are those of release 1.2.1, so
the ``clk`` ports keep 176 ps less inside than at 850 MHz.

Timing exceptions
-----------------

Each exception in the constraints has its reason beside it. Those that lie
inside one clock are proved here.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mode
     - exception
     - reason
   * - func
     - maximum delay of one period, no hold check, from ``rst_n`` and
       ``reg_rst_n``
     - Asynchronous pins that meet only their own two-flop synchronizer.
   * - func
     - maximum delay of one core period (1.0 ns), no hold check, between
       ``clk`` and ``reg_clk`` in both directions
     - The register port crossing: request and acknowledge pass two-flop
       synchronizers, and the held address, data and read data are stable
       while they are sampled (interface, register port).
   * - shift
     - no hold check from the reset pins to the first synchronizer stages
     - Inside the tester clock. Proof: ``scan_en`` is held at 1 by case
       analysis and drives the SE pin of every scan flop, and an SDFH flop
       with SE at 1 stores SI, so the D input of these flops is never
       sampled in this mode. The scan shift simulation shifts every chain
       with ``scan_en`` at 1.
   * - shift
     - no hold check from the register port's held registers to the D pins
       of the core-side registers and ``reg_rdata``
     - Inside the tester clock, with the same proof as the row above.

Floorplan
=========

Outline
-------

About 50,000 cells at about 0.15 um2 each take about 7,500 um2, of which
11,000 to 12,000 cells are scan flops. The 21 macros take 5,477.5 um2:

- fakeregfile_128x64 is 8.360 x 33.600 um (280.9 um2), and there are 12.
- fakeregfile_64x64 is 8.360 x 28.000 um (234.1 um2), and there are 9.

At 52% starting utilization the core is (7,500 + 5,477.5) / 0.52 = 24,957
um2, a 2:1 rectangle of about 112 x 224 um (width x height), or 2,069 sites
of 0.054 um by 827 rows of 0.270 um. The exact outline is computed by the
flow from the first synthesized netlist and fixed at RTL freeze.

Area budget
-----------

The free area is the core less the macros, 19,479 um2. The 52% leaves these
items out, and we budget them here.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - area (um2)
     - basis
   * - synthesized cells with scan
     - 7,500
     - 50,000 cells
   * - macro halos
     - 1,770
     - 2 um on the pin side, 0.54 um elsewhere, columns abutted
   * - placement padding
     - 730
     - one site each side of about 25,000 cells
   * - hold buffers at macro inputs
     - 175
     - one HB1xp67 on each of the 3,006 macro inputs
   * - taps
     - 145
     - one every 25 um in each of 827 rows
   * - growth from the scan netlist to routing
     - 600 to 1,800
     - 8 to 24% of the cells
   * - total
     - 10,920 to 12,120
     - 56 to 62% of the free area

Outside the halos the cell density comes to 52 to 58%. The flow reports the
cell density of the free area per band at placement, and it must stay below
about 65% after routing. The east band, with the port flops, is the densest,
and its port slices may spread west into the free area north and south of
the centre columns. The first full pass also counts the hold buffers at
macro pins against the 175 um2 above. The macros' clock pins join the
register tree after it is built, which keeps those hold buffers down.

The 0.54 um halo on the sides without pins is two rows, or ten sites. It
keeps the rows next to a macro whole for taps and end caps.

Cell count
----------

The estimate of about 50,000 cells does not hold for the placed design.
The RTL has 16,628 flops where the outline assumed 11,000 to 12,000, and
every ASAP7 scan flop has an inverted output only. Synthesis keeps each
register's polarity so that equivalence and sign-off pair registers by
name, so an inverter restores the true value behind a flop's output unless
the RTL stores the complement. Three groups do (the egress W data, the
flag counters' stream and predecessor, and the write buffer's slot
fields), and the last two load through clock gates of their own. The
measured sizes of release 1.3 are these (run r16, counted by ``make
cell-classes`` and ``make cell-origin``):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - item
     - cells
     - note
   * - synthesized standard cells
     - 51,621
     - 16,628 flops, 5,179 flop-output inverters, 2,357 enable
       multiplexers, 132 clock gates
   * - placed standard cells, fill and taps apart
     - 62,103
     - after routing and ECO, 60,865 without the spare cells
   * - of them spare cells
     - 1,238
     - section "Spare cells"
   * - of them added by layout
     - 9,244
     - hold 2,540, repair 3,572, ports 2,097, clock tree 1,468, ties 138,
       scan 33, less 604 synthesized cells that repair took out

Release 1.0 had 55,957 synthesized and 62,416 placed cells, release 1.1
50,345 and 58,849, release 1.2 50,345 and 60,413. Synthesis for 1 GHz
adds 1,345 cells over release 1.2.1's netlist, mostly in the egress, the
tag tables and the release scheduler. The free-area density stays within the budget above,
because the outline was fixed from the synthesized area (8,712 um2) and
not from the estimate.

Placement
---------

The macros have their signal pins on M4 along one long edge and their power
on M4 across the body. They block M1 to M4 only, so M5 and above pass over
them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - band
     - contents
   * - west
     - ingress input registers and classifier, fed by the ``s_axi_`` pins
       over the middle of the west edge, with the header queue macro on the
       band's east side
   * - write buffer
     - nine macros west of centre and centred in height, in two abutted
       columns of five and four with their pins facing a channel between
       them. The channel holds the beat write and read registers and the
       arbiter.
   * - centre east
     - the count table column and the flag store column with their pins
       facing each other, and the merger, count pipeline and release
       scheduler between them, at mid-height so that the four tag tables are
       about equally far
   * - east
     - four port slices with port 0 north, each with its staging entries, AW
       and W output registers, B input registers and its tag table macro,
       set back from the edge with its pins facing east
   * - south
     - register port, ``reg_clk`` domain and reset synchronizers

The core clock enters at the southwest corner and reaches the east band over
a trunk on M6 and M7.

Every output port is driven by a buffer whose output net reaches the pin
and nothing else. The valid and ready outputs that the block reads back,
and the W outputs, whose hold multiplexers read the register's own output,
take that value ahead of the buffer. The load outside the block therefore
never slows a path inside it, and the timing model, which states every
input check at the outputs' load limit, agrees with flat timing.

Clock tree
----------

The ``clk`` trunk is built by ``flow/clock_trunk.tcl`` before the tree
builder runs, from the registers that it finds in the database:

- The registers on the pin's net are grouped by band, with the band edges
  taken from the macro columns, and each band is cut by height into groups
  of about 600 registers that span at most 60 um of height. Each group gets
  a tap buffer at its centre, 16 in all. With the count alone (9 taps), a
  tap could serve registers 80 um away, which arrived 27 ps after its
  median (run r14).
- One repeater carries the clock about 130 um from the pin to a centre
  buffer in the middle of the taps. The centre drives one hub per band,
  level with it, and each hub drives its taps.
- The 36 clock gates of more than 32 registers move to the centre of their
  registers and have a hub of their own.
- The 96 gates of 17 and 24 registers (flag counter keys and write buffer
  slots) also move to the centre of their registers. Those of a band hang
  on a gate tap of their own, which the centre buffer feeds level with the
  band hubs, and the tree builder makes the tree from the gate tap to the
  gates. Fed from their own hub or below a band hub, they arrived too late
  or too early against the taps (run r13).
- The tree builder works only below the taps, the gates and the ``reg_clk``
  pin. Each branch whose median register arrival is early then takes a
  slower cell at its root, until all branches come within 10 ps or reach
  the slowest cell of their ladder, and again once the macro clocks hang
  on the tree. In run r16 the medians span 267.5 to 302.5 ps after the
  first pass and 267.4 to 313.2 ps after the second. No net is added for balance, so the trunk keeps its wires on M6
  and M7.
- The register files are clocked 40 ps before the registers' median at SS,
  which clears most hold misses at their inputs while setup into them
  keeps at least 64.7 ps at 1.0 ns (run r16). At 50 ps, the balance that follows their hookup left
  one of them 85 ps before the latest register (run r14).

.. image:: images/wou_clock_tree.png
   :width: 400
   :alt: clock tree of the routed layout, whole tree and trunk alone

The picture (``make clock-picture``) shows every clock wire and clock cell
with the macros, and the scripted trunk alone. It was drawn from the final
layout of run r17.

Write buffer channel
--------------------

Each data macro's write slice needs its 64 data bits and 8 strobes, and the
strobe macro its 64 strobes. These arrive from the west band on M6 across
the west column at the height of their own macro, so they need no vertical
run in the channel. The 576-bit read bus, however, must reach the ports to
the north and to the south, so every read bit crosses the middle of the
channel once. The vertical tracks in the channel are these, with pitches
from the PDK's technology LEF:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch
     - tracks per um
   * - M3
     - 0.036 um
     - 27.8
   * - M5
     - 0.048 um
     - 20.8
   * - M7, three in four open
     - 0.064 um
     - 11.7
   * - total
     -
     - 60.3

576 / 60.3 = 9.6 um, so the read bus needs about 10 um of vertical tracks.
M3 also serves pin access and M5 carries power straps, so we give the channel
12 um between the pin-side halos, 16 um between the macro edges. The channel
registers (about 1,300 flops) take about a quarter of its 2,000 um2.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``s_axi_``
     - west, spread over the middle
     - M4
   * - ``m0_axi_`` to ``m3_axi_``
     - east, port 0 northmost, each port in its own quarter
     - M4
   * - ``reg_``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, scan, ``test_mode``
     - south
     - M5
   * - ``clk``
     - south, at the southwest corner
     - M5
   * - ``VDD``, ``VSS``
     - over the core
     - M9

The east edge carries about 1,470 pins, about 6.6 a micron, which leaves
three M4 tracks per pin. Signals route on M1 to M7. The power grid uses M1
and M2 rails, M5 straps, which also reach the macros' M4 power, and an M8 and
M9 mesh. No power strap is drawn on M6 or M7, so those layers stay free for
signals, the clock trunks and the reserved tracks. Macros lie on the
manufacturing grid.

Scan
====

Every flop is an SDFH scan flop, which has no reset, so all resets are
synchronous. The flops form 16 chains, balanced to within one flop and
stitched by location after a first global placement. A chain that passes
from ``clk`` flops to ``reg_clk`` flops does so once, through a lockup latch.
No chain ends on the first stage of a synchronizer, whose output must drive
only its second stage nearby and never a port. ``scan_en`` drives the clock
gates' test enable and gets its own buffer tree. ``test_mode`` takes both
resets straight from their pins, so a tester controls them.

With 11,000 to 12,000 flops a chain is about 700 to 750 flops long.

Spare cells
===========

The base layers hold clusters of spare cells, so that a logic fix found
after tape-out can be made in the metal and via layers alone. The spare
stage (``flow/spares.tcl``) places them after global placement and fixes
them there, before the chains are stitched and the clock tree is built.

Mix
---

We size a cluster for the fixes that this block is likely to need: a
missing term in a handshake or release condition, a changed polarity, a
register or a qualified load added to a control path, and a net whose load
or length a fix raises. Every cluster holds the cells below. A metal-only
change cannot alter a cell's threshold voltage or drive, so the faster and
stronger cells must be there from the start.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - cell
     - count
     - use
   * - INVx2 (RVT)
     - 2
     - polarity fixes, the commonest single-gate change; two make a delay
       pair
   * - BUFx2 (RVT)
     - 1
     - repeats a net that a fix lengthens, or delays a short path for hold
   * - BUFx4 (LVT)
     - 1
     - stronger and faster drive for a net whose load a fix raises, or on
       a path that a fix makes critical
   * - NAND2x1, NOR2x1 (RVT)
     - 1 each
     - a missing term of a condition
   * - AOI21x1, AOI22x1, OAI22x1 (RVT)
     - 1 each
     - an and-or term in one cell, or with an inverter a two-input
       multiplexer for a hold or select fix
   * - XOR2x1 (RVT)
     - 1
     - a polarity that depends on a signal, a compare or a parity bit
   * - SDFHx1 (RVT)
     - 1
     - the block's own scan flop, for a fix that needs a state bit or a
       pipeline stage
   * - ICGx1 (RVT)
     - every second cluster
     - most registers of the block load through enables and clock gates,
       so a fix that adds a register group needs a gate
   * - TIELOx1 (RVT)
     - 1
     - ties the cluster's inputs

A cluster therefore holds 12 cells, or 13 with its clock gate, with 10
logic gates and one flop. RVT matches the bulk of the block (78.5% of its
cells in release 1.3, run r16).

Count and spread
----------------

We plan for a change of about 20 gates and two flops anywhere in the block,
which must find its cells within about 15 um of the nets that it touches.
Two clusters hold that much, so the goal is two clusters within 15 um of
every placed cell. The budget is 2.2% of the cells placed at the spare
stage, about 2% of the final count, so a little under 100 clusters. They
are placed one at a time. The candidate places are the centres of the
placed cells in windows of 6 um, and each cluster goes to the candidate
that brings the most placed cells nearer to two clusters within 15 um,
counting cells that have none first. The clusters therefore gather where
the cells are dense (the port slices of the east band and the count logic
of the centre), and the sparse corners still get one. At the block's edges
and beside the macros, where fewer clusters lie within reach, the budget
does not reach two clusters for every cell. The floorplan check requires a
cluster within 15 um of every placed cell and two within 15 um of at least
90% of them, and the spare stage reports the distance at which every cell
has two. In run r17 the stage placed 100 clusters (1,250 cells, 158.9 um2)
for 56,582 placed cells, where release 1.2 placed 96 clusters (1,200 cells)
for 54,500. The floorplan check found two within 15 um of 94.0% of the
placed cells, and the spare stage every cell's second cluster within
23.5 um.

.. image:: images/wou_spares.png
   :width: 300
   :alt: spare clusters framed over the cells and macros of the final layout

The picture (``make spare-picture``) frames each cluster over the cells and
macros of run r17's final layout.

Connections
-----------

- Every input of a cluster is tied low through the cluster's own tie cell,
  never straight to a rail, so that an ECO frees an input by cutting metal
  above the cell. With all inputs low every output sits at a known level
  and draws no crowbar current. Outputs are left open.
- A spare flop has D, SE and SI on the tie net, QN open and CLK on
  ``clk``, where the tree builder connects it like any other register. An
  ECO then needs no new clock wiring, and the flop holds a known value
  after its first clock edge, so the four-state reset check keeps its
  meaning. Spare flops stay off the scan chains.
- A spare clock gate has CLK, ENA and SE on the tie net and is not part
  of the clock tree. An ECO that uses it moves CLK to the nearest leaf
  clock net of ``clk``.
- Hooking the spare flops to the tree costs one sink each, about 0.6% of
  the ``clk`` sinks, and their clock pin power. All spare cells together
  draw 0.12 mW at the workload at 1 GHz (run r17), 0.37 uW of it leakage
  at TT.

The spare stage sets every spare cell to FIRM placement (FIXED in the DEF),
so no later legalization moves it. Every spare cell apart from the flops,
and every tie net, is marked dont_touch, so that no repair step resizes,
buffers or removes it. The flops stay free, because the tree builder must
move their clock pins to its taps. The placement padding and the other
manufacturability rules apply to the spare cells as to the rest.

Names and lists
---------------

A spare cell is named ``spare_c<NNN>_<kind>_<k>``, for example
``spare_c014_nand2_0``, its tie cell ``spare_c<NNN>_tie`` and its tie net
``spare_c<NNN>_low``. Clusters are numbered from north to south. Reports,
sign-off lists and the hand-off spare-cell list name them so. ``make
cell-origin`` and ``make cell-classes`` count them as a class of their own.

Metal-only revision
===================

A metal-only revision changes the function in the metal and via layers
alone, with spare cells that the base layout already holds. Release 1.2.1
was the first: STATUS.idle also waits until no host B response is held in
the unit, on release 1.2's base layers, and release 1.3 has that change in
its committed RTL and bench. From release 1.4 the stages also raise the
metal revision of the ID (section "Identification"), which was rehearsed on
release 1.4's layout (run r18). Release 1.5.1 adds the flag release hold
to both products, each on its own release 1.5 base layers, from one pair of
patches. Release 1.5.2 keeps the register port's acknowledge through a core
reset (section "Register port crossing"), as a second metal-only change on
release 1.5.1's layouts.

Flag release hold
-----------------

CTRL.flag_hold (bit 1) stops the release scheduler from dispatching flags
while everything else goes on. The interface document, section "Flag
release hold", gives what is seen at the ports. In the design it is a
register in the register port's core side, beside CTRL.ingress_enable,
loaded by a CTRL write and cleared by the core reset. Its inverse gates
each port's eligibility in the release scheduler (``port_eligible``,
section "Release selection"). Every dispatch passes that term, a flag
whose count is complete at its close included, and it comes before the
selection reaches the flag store's read port, the dispatched bits, the
round-robin masks and the stream links, so a held flag leaves no trace in
the scheduler's state. The readback adds the register to bit 1 of the
read multiplexer.

The write takes effect at the edge that ends the core's access cycle, the
same edge at which the core raises its acknowledge. ``reg_ack`` follows
after two synchronizer flops and the ``reg_ack`` register on ``reg_clk``,
so at least 10 ns later. A flag selected in the cycle before that edge is
still dispatched and reaches its port's egress, which keeps it in one of
its two flag slots until its W beat has left. The egress loads a flag into
its AW register one cycle after dispatch and raises ``AWVALID`` the cycle
after. A bulk AW already on offer takes its handshake first, flags go
ahead of bulk writes that are not yet loaded, and a second flag of the
port follows the first one's handshake. Bulk AWs load only while the W
order queue has two free places of its four, so a flag finds a place
unless three bulk writes are waiting for their W beats. That gives the
interface document's bound of edge 4 for a port without back-pressure,
well before ``reg_ack``. After the clear, dispatch resumes at the next
edge and a lone complete flag has its ``AWVALID`` sampled at edge 3.

The base netlist has no such register, so the change needs a spare flop,
the gate on the eligibility, the readback term and a net of about 100 um
in ``wou`` and 120 um in ``wou_square`` between the register port and the
scheduler. The stages below gained what that takes.

Sources
-------

A change stands in ``eco/`` as two patches, ``rtl.patch`` to the RTL and
``bench.patch`` to the testbench and ``design.json``, and a second change
as ``rtl_2.patch`` and ``bench_2.patch``, applied after the first. ``make
patch-sources`` applies them to a copy of ``rtl/``, ``tb/``, ``model/`` and
``design.json``, in ``build/patch2/src`` for the second change and in
``build/patch/src`` for the first alone (``SPIN=1``), so the committed
sources still rebuild the base layers, and it fails when ``eco/`` holds no
patch. Both products take the same patched sources and the same patched
synthesis, in ``build/patch2`` and ``build/patch``. For release 1.5.2 the
second RTL patch changes the reset term of the register port's core-side
acknowledge and sets metal revision 2, and the second bench patch adds the
case of a register transfer held across a core reset. For release 1.5.1 the
first RTL patch adds the hold register, the eligibility gate, the readback
and metal revision 1.
The bench patch adds the runs of the hold, and changes the run
``+test=registers`` where bit 1 is no longer unused: it expected CTRL to
read 0 and 1 after writes of 0xFFFFFFFE and 0xFFFFFFFF, which now read 2
and 3 and set the hold. For release 1.2.1 they were these, now folded into
the sources:

- RTL: the ingress idle term gains ``(b_fill == 3'd0) & ~b_valid``, the
  queued and the offered host B response. A B is queued at the edge after
  its write's last W handshake and goes on offer at the next edge when no
  other B is on offer, so a queued B with ``s_axi_bvalid`` low lasts
  exactly one cycle. A STATUS.idle that looked at ``s_axi_bvalid`` alone
  would read 1 in that cycle.
- Bench: the run ``+test=idle_b`` completes five writes at the fabric
  while ``s_axi_bready`` is low, checks that STATUS.idle reads 0 while any
  host B is held and 1 once the last is taken. It fails on release 1.2's
  RTL and passes on the patched RTL.

The reference model holds no register, so it needed no change.

Base
----

The patch starts from the product's final database, rebuilt from the
committed files by the stages of ``flow/stages.mk``. ``make
patch-base-check SPIN=1`` compares its final netlist and DEF with the
product's two checksums in ``eco/base.sha256``, and the patch stops on any
difference or when the file holds none for the product. ``make
patch-base-record`` writes them from the release's clean sign-off build.
They hold release 1.4's for ``wou`` (run r17) and release 1.5's for
``wou_square`` (run r21), so the check needs no history of the
repository. ``make signoff`` runs the check with ``SPIN=1`` on both
products among the own checks, so a change of the shared scripts that
moves either base shows at once. Without ``SPIN=1`` the same target checks
the base of the second change, release 1.5.1's patched layout (section
"Second metal-only change"). ``PRODUCT=wou_square`` patches the square in
``build/wou_square/patch``.

Cone comparison
---------------

The patched copy goes through the same synthesis as the base.
``flow/patch_cones.py`` then compares every register input, clock-gate
enable, macro input and output port of the new netlist with the same point
of the base netlist. Both are simulated on 256 random patterns, with
registers, macro outputs and inputs as shared free variables and
``scan_en`` and ``test_mode`` low. The points that simulate alike go to the
SMT solver (z3). A point that simulates apart, or that the solver shows to
differ, has changed.

The solver gets 12 million of its own steps a point (its ``rlimit``), about
2 s on an idle machine. The limit is a count and not a time, so the same
netlists leave the same points undecided however busy the machine is. The
points are split into 24 solver sessions whatever the number of sessions
run side by side, because a session's earlier queries steer its later
ones. A session that fails, or that still runs after two hours, stops the
stage. With the patch of release 1.2.1 the solver leaves 276 points
undecided, all in the completion unit, whose cones are large: 254 in the
release scheduler, 11 in the count pipeline and 11 at the flag store's read
address. The earlier limit of 2 s a point left 241 to 509 depending on the
load (509 in run r15). We take the undecided points as unchanged, which the
sign-off's equivalence proof of the patched netlist against the new
synthesis then confirms or refutes.

Binding, insertion and mapping
------------------------------

A register that the base netlist lacks has no point to compare with, so
the stage first binds it to a spare flop named in ``eco/`` (one file a
product, ``eco/binding_wou.txt`` and ``eco/binding_wou_square.txt``, a
line of the new register's name and the spare's). The spare's state
becomes the new register's in both models, its QN output gets a new net,
and its D input is then a changed point like any other. A bound spare must
be a free spare SDFH on the same clock, and a new register without a
binding stops the stage. The hold register takes the spare flop nearest
to the release scheduler's insertion gates, because the hold must reach
the eligibility within the selection's cycle, while the flop's own inputs
and the readback run from register to register with a whole cycle for
their long wires. SE and SI stay on the cluster's tie net, so the flop
is not on a scan chain.

With the binding alone about 330 points differ, nearly all in the release
scheduler: the dispatched bits, the round-robin masks, the dispatch
registers and the flag store's read pins all follow the selection. Each
would need a patch of its own, which no cluster near the scheduler can
hold. The insertion step instead looks for the nets of the new netlist
that the hold forces (a net equal to a base net ANDed with the inverse
of the hold, or ORed with it, in either polarity). For each such net it
considers the matching base net, and the inputs of its driver and the
outputs of its loads that force it alone, and takes the one with the most
setup slack in the base at SS (``flow/patch_slack.tcl``, on the routed
database with its parasitics). The chosen net's loads move to a spare
NAND2 and inverter (or inverter and NOR2) in one cluster beside it, which
also take the hold. After the insertion every point of the release
scheduler and the register port must be proved equal, with ten times the
solver's steps where needed, or the stage stops. A base net that loses a
pin loses its wiring and is routed again, so a net that uses a held layer
cannot take part. The patch holds V6 and the layers above, because the
eligibility's early nets, where the hold costs no slack, run on M5 and
M6. Held from V4, the insertion fell on late nets and missed setup by
6.8 ps (run r22).

The points left, the flop's input and the readback, are written as the
base function ANDed (or ORed) with the terms that it does not imply, each
step proved by the solver. Where no such form holds, the stage covers the
new cone with the nearest base nets that the solver proves equal to parts
of it. The logic is mapped onto the spare kinds INV, NAND2, NOR2 and XOR2,
in the polarity that needs fewer cells at each node, and each gate takes
the free spare of its kind nearest to the mean place of its sources and
its load. A new net whose load lies more than 40 um from its driver gets
spare buffers (BUFx2) from clusters along the way, because the x1 and x2
spares give slow edges on longer wires. A base net that gains such a load
gets them too, from its driver on, and a bound flop drives one spare
BUFx4 beside it and nothing else, since its x1 output gave 0.47 ns of
slew on the square (run r22).

A spare is free only while every input but its clock is on its cluster's
tie net and its output has no load. Every other spare is left out of the
free list, so a later patch on a patched layout cannot take a cell that an
earlier one used.

For STATUS.idle in release 1.2.1 the changed point was ``u_ingress.idle``,
the base function ANDed with four of twenty terms, in five spare cells.

Connection and routing
----------------------

- ``flow/patch_connect.tcl`` moves the used spare inputs from their
  cluster's tie net to the patch's nets, joins their outputs and moves the
  changed inputs and the inserted loads. No cell is added, removed, moved
  or resized, the spare cells keep FIRM placement and dont_touch, and no
  clock net changes. A net that loses a pin loses its wires, up to M6. A
  net that only gains loads keeps its wiring where that reaches above M4
  and gets a branch to it, because many nets that a patch reads (the core
  reset among them) run high and far, and is routed again whole
  otherwise.
- ``flow/patch_route.tcl`` reads that DEF in a scratch session, turns every
  other net into a special net with its wires as fixed special shapes, and
  routes the changed nets on M2 to M4. The router would otherwise
  rip up and move neighbouring wires, and fixed wire types or dont_touch do
  not stop it.
- ``flow/patch_splice.py`` puts the changed nets' new wiring into the
  connected DEF, so that every other net keeps its base wiring to the
  byte.
- ``flow/patch_final.tcl`` writes the patched database, DEF and netlist.
  The GDS, scan chain definitions and drop estimate are made as for the
  base.

Checks
------

- ``make check-held-wiring`` compares the two DEFs net by net and fails
  when a net whose connections did not change has other wiring.
- ``make check-mask-layers`` compares the two GDS files layer by layer
  (shape count and checksum over the flattened layout), lists the layers
  that differ as the revision's masks, and fails when a layer below M1
  differs.
- The sign-off's ``frozen`` check compares the patched layout with the
  product's rebuilt base. It keeps the base layers, ports, pins, pin order,
  outline and clock tree, and the wires and vias of the held layers. Its
  ``equiv`` check proves the patched netlist equal to the new synthesis.

Each of our checks has a planted fault that makes it fail.

Second metal-only change
------------------------

Release 1.5.2 takes each product's release 1.5.1 layout as its base, held
to checksums of its own in ``eco/base.sha256``, and applies
``eco/rtl_2.patch`` and ``eco/bench_2.patch`` after the first pair. ``SPIN``
selects the change: 2, the default, builds release 1.5.2 in
``build/patch2`` and ``build/wou_square/patch2``, and builds release 1.5.1
with ``SPIN=1`` first as its base. The patch configurations in
``signoff/`` judge release 1.5.2, with ``patch2`` as the patch and
``patch/flow`` as the base.

The binding is read again from ``eco/`` and finds its spare flop already
carrying CTRL.flag_hold, and the first patch's cells are left out of the
free list. The insertion step takes only nets that feed a point still apart
after the binding, so the hold, which the first patch already gated in,
gets no second gate. The change itself is one register's data input, the
core-side acknowledge, whose new function is the base function or the
product of the acknowledge and the synchronized request. It maps onto an
inverter and two NAND2 spares, with one spare buffer on a 43 um net in
``wou_square``, and the revision step moves bit 0 back to its low tie and
bit 1 to its high tie.

Identification
==============

The ID register tells releases apart (interface document, section
"Identification"). Bits [31:8] hold the name 0x574F55 and bits [7:4] the
base revision, both constants of ``wou_regs`` (``ID_NAME`` and
``BASE_REVISION``). Every release that changes the base layers raises
``BASE_REVISION`` and sets the metal revision back to 0. Release 1.4 has
base revision 2.

Metal revision bits
-------------------

Bits [3:0] hold the metal revision, which a metal-only revision must be able
to change without a spare cell. Each bit comes from a ``wou_revision_bit``
wrapper (``u_regs.u_revision_0`` to ``u_revision_3``) that holds a pair of
tie cells, a TIEHIx1 (``u_tie_high``) and a TIELOx1 (``u_tie_low``), each
driving a net of its own. The wrapper's ``VALUE`` parameter, taken from
``METAL_REVISION`` in ``wou_regs``, selects the net that the read
multiplexer takes for the bit. The other net has its tie and no load.

Synthesis writes a flat netlist. Left to itself it removes the unread tie,
folds the used tie's constant into the read multiplexer, and repair later
gives the remaining constant pin a tie of its own. The ID would still read
right, so equivalence and the testbench pass, but the base layers would
hold no pair to switch. Synthesis therefore keeps both ties and both nets
of every bit, found by the wrapper's instance path, and marks them
dont_touch. The name and the base revision fold like any other constant.

Placement
---------

A floorplan stage of its own names each tie's net after its wrapper and
marks cells and nets dont_touch. Placement then puts each pair beside the
cell that reads the bit, right after global placement and before any
repair: abutted, low tie to the west, in the row nearest that cell, slid
along the row by whole sites off any fixed cell. The revision nets then
stay on M1 to M3, the layers that a spare-cell patch changes anyway (run
r17). The cells are FIRM (FIXED in the DEF), so no later step moves,
resizes, buffers or removes them. The nets are
``u_regs.u_revision_0.tie_low``, ``u_regs.u_revision_0.tie_high`` and so
on. The floorplan check requires, for every bit, that both ties are fixed
in one row at most two sites apart, that exactly one of the two nets has loads,
that this net is driven by its tie alone and reaches the read register of
its bit (``u_regs.read_hold``) through logic only. The planted fault
``floorplan_revision_pairs_removed`` removes the unread ties and fails it.

Flipping a bit
--------------

A metal-only revision flips a bit by moving the read multiplexer's input
from one tie's net to the other's. The two ties lie side by side, so that
is one connection moved in the lower metal layers. The old net keeps its
tie and loses its load, and the new net gains it. No cell is added,
removed, moved or resized, and no spare cell is used. The revision's RTL
patch changes ``METAL_REVISION``, so the new synthesis, against which the
sign-off proves the patched netlist, reads the new value.

The cone comparison and mapping of section "Metal-only revision" would
build the changed read register input from spare NAND2, NOR2 and INV cells
and never use the pair. A revision step therefore runs ahead of the cone
comparison (``flow/patch_cones.py``). For each bit it finds the two ties by
the wrapper's path and their nets by the ties' output pins, sees which net
has the loads in the base netlist and in the new synthesis, and where they
differ moves every load to the other tie's net, in the base model that is
compared and in the connection file. The read register then compares
equal and no spare cell is used. The step stops on a missing tie, a pair
with loads on both nets or on neither, and a revision tie outside the
listed bits. The connection stage lets exactly the old revision nets keep
their driver alone, any other such net still fails, and the routing stage
routes the new net and leaves the old one without wires. In the rehearsal
on release 1.4 (run r18) the move from revision 0 to 1 changed two nets,
no cell, and the masks M1, M2 and V1.

Manufacturability rules
=======================

The flow builds the rule overlay from the installed PDK by script. It only
tightens the PDK. A script on the routed database counts the violations of
each rule, and every count must be zero.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule
     - how the flow meets it
   * - clock nets above the leaf level route on M6 and M7 only, apart from
       pin access
     - the clock tree's trunk and branch nets are given M6 and M7 as their
       routing layers before routing, and the leaf nets keep M1 to M7
   * - one site of padding each side of every sequential cell, clock gate
       and cell with four or more signal pins
     - placement padding set on those masters before global placement and
       kept by detailed placement and every repair step
   * - one track in four on M6 and M7 kept free over the whole outline
     - routing blockages on every fourth track of M6 and M7, and no power or
       pin shapes on those layers

Square derivative
=================

A second product, ``wou_square``, places release 1.4's RTL, synthesized
netlist, constraints and bench in a square slot, with the same function,
clocks, port budgets and targets. Software sees the same RTL, so both
products read the same ID in every release (interface document, section
"Identification"), and the chip's own ID tells the products apart. ``wou``
keeps release 1.4's layout, which ``make signoff`` checks against the base
checksums of release 1.4. Each layout counts its metal revision on its own,
and the metal-only patch stages serve ``wou`` alone in this release. The
square's outline, pins, macro placement, bands and trunk are settings of
its own (``flow/products/wou_square.tcl`` and
``flow/products/wou_square_pins.tcl``), and everything else is ``wou``'s.
Figures marked as estimates come from arithmetic alone. The others name
the run that measured them: the pin trial (run r19), the floorplan trials
and clock trunk runs (run r20) and the release run (run r21).

Outline
-------

The die is 165.240 x 165.240 um, 3,060 sites by 612 rows, or 27,304.3 um2.
The 21 macros take 5,477.5 um2 and leave 21,826.8 um2 of free area.
Release 1.4's netlist has 8,469.4 um2 of standard cells at synthesis
(floorplan report of release 1.4), a starting utilization of 51.1%.

Five 128x64 macros in a column (168 um) exceed the height, and two rows of
them leave the bands too little, so the write buffer becomes one row of nine
at about a third of the height. The kit's macros keep orientation N (pins
west) or FN (pins east), which the DEF writes R0 and MY, and are never
rotated.

Macro placement
---------------

The floorplan stage places the macros from the product's settings. This is
the placement of the committed floorplan (``floorplan/floorplan.rpt``,
trial v2 of run r20), with x and y of each macro's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 26 10 44 20

   * - macros
     - orientation
     - x (um)
     - y (um)
   * - issue table
     - FN
     - 34.074
     - 0
   * - epoch table
     - N
     - 122.094
     - 0
   * - header queue
     - FN
     - 130.842
     - 0
   * - write buffer data banks 0, 2, 4, 6
     - FN
     - 18.522, 47.898, 77.274, 106.650
     - 36.720
   * - write buffer data banks 1, 3, 5, 7
     - N
     - 39.150, 68.526, 97.902, 127.278
     - 36.720
   * - write buffer strobe bank
     - FN
     - 136.026
     - 36.720
   * - acknowledge table
     - N
     - 48.222
     - 75.600
   * - flag store banks 0 and 2
     - FN
     - 56.970, 86.346
     - 75.600
   * - flag store banks 1 and 3
     - N
     - 77.598, 106.974
     - 75.600
   * - tag tables 0 and 1
     - FN
     - 16.362, 57.780
     - 112.320
   * - tag tables 2 and 3
     - N
     - 99.090, 140.238
     - 112.320

The issue and epoch tables face each other with their pin edges 80 um
apart around the ``s_axi_`` pins (``floorplan(ingress_width)``), and the
header queue stands back to back with the epoch table with its pins
towards the row's east end, where its read side crosses to the ports.

Height budget
-------------

A macro's y lies on a grid of 2.16 um, a multiple of both the row height
and the M4 track pitch. The issue and epoch tables (33.6 um) stand on the
south edge with the header queue and set the south band's height. The
row's macros stand at y = 36.72 um, the first step of the grid that keeps
rows between the two bands' halos. The bands meet at the write buffer's
edges.

.. list-table::
   :header-rows: 1

   * - band
     - y (um)
     - height (um)
     - density, estimate
     - density at placement, v2
     - density at placement, run 5
   * - south band
     - 0 to 36.72
     - 36.72
     - 36%
     - 0.506
     - 0.497
   * - write buffer row
     - 36.72 to 70.32
     - 33.60
     - 9%
     - 0.494
     - 0.509
   * - north band
     - 70.32 to 165.24
     - 94.92
     - 69%
     - 0.533
     - 0.531
   * - of it, the completion group
     - 70.32 to 109.20
     -
     -
     - 0.536
     - 0.531
   * - of it, port slice 0
     - 70.32 to 165.24
     -
     -
     - 0.497
     - 0.492
   * - of it, port slice 1
     - 70.32 to 165.24
     -
     -
     - 0.551
     - 0.549
   * - of it, port slice 2
     - 70.32 to 165.24
     -
     -
     - 0.565
     - 0.564
   * - of it, port slice 3
     - 70.32 to 165.24
     -
     -
     - 0.530
     - 0.532

The densities at placement are the free-area cell densities of
``place/place.rpt``, for v2 with the floorplan trials' pin table and for
clock trunk run 5 with the pin step's table (both run r20). The port slices are
equal quarters of the width, and each leaves out the completion group,
which claims its own area first.

The estimate took release 1.4's cells by unit (``make cell-classes``), at
0.3645 um2 a scan flop and 0.1029 um2 any other cell (their means after the
scan swap), grown by the 12.3% by which run r17's routed layout exceeds its
scan netlist. It put the ingress, issue tables, header queue and the write
buffer's slot registers in the south band (1,790 um2 of cells), the
register port in the row (230 um2), and the egress ports and the
completion unit in the north band (8,850 um2, 69%, above the band limit
of 65%). The placer does not keep the units in their bands. At
placement the north band holds 6,643.8 um2 of cells in 12,501.8 um2 of free
area, and the south band and the row take the rest (run r20, run 5). Every
band stays under the limit at placement, so the issue and epoch tables
stay in the south band. The density check on the routed layout measures
each band and port slice against the limit (run r21).

Area budget
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - item
     - area (um2)
     - basis
   * - synthesized cells with scan
     - 9,681.6
     - 8,469.4 and 0.0729 more for each of 16,628 scan flops
   * - growth from the scan netlist to routing
     - 1,188.5
     - run r17, 10,870.1 placed with spares, hold buffers and repair
   * - macro halos
     - 1,646
     - 2 um on the pin side, 0.54 um elsewhere, backs abutted where paired
   * - placement padding
     - 730
     - one site each side of about 25,000 cells, as in ``wou``
   * - taps
     - 190
     - about 6,400 taps and end caps (estimate)
   * - total
     - 13,436
     - 61.6% of the free area

The halos are 739.2 um2 in the row, 259.5 um2 in the south band, whose
macros lose their halo at the die edge, and 647.1 um2 in the north band,
where the estimate took the tag tables in back-to-back pairs. In the
committed floorplan each tag table stands alone. Outside the halos the
cells take 53.9% of the rows, or 58.4% with padding and taps (estimate).

Write buffer row and channels
-----------------------------

Data banks 0 to 7 form four pairs from west to east, each pair's west macro
FN and east macro N, facing a channel of 12 um between their macro edges
(12.27 um once snapped to sites). The strobe bank stands alone at the east
end, FN, facing the room there, and neighbouring pairs meet back to back.
The row runs from x = 18.52 to 144.39 um, which leaves 18.52 um at the west
end and 20.85 um at the east end (``floorplan/floorplan.rpt``, run r20).

A macro's pins lie on M4 along its long edge, from its south end read data
(to 9.14 um), write data (9.60 to 18.70 um), addresses, the tied mask, and
enables and clocks (31.39 to 31.85 um). Read data leaves a channel to the
north and write data enters from the south, so just above the read pins a
channel carries 2 x 64 read bits, 2 x 64 write bits and 8 write address and
enable bits, 264 wires, and the strobe bank's room 136. The vertical tracks
are these, with pitches from the technology LEF:

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks per um, channels and ends
     - tracks per um, over the macros
   * - M3
     - 0.036
     - 27.8
     - blocked
   * - M5
     - 0.048
     - 16.1
     - 9.8
   * - M7, three tracks in four open
     - 0.064
     - 10.9
     - 9.8
   * - total
     -
     - 54.8
     - 19.5

The core grid puts a VDD and a VSS strap on M5 every 2.56 um, 0.768 um
apart. A strap of 0.12 um with the spacing of 0.072 um blocks six tracks,
so 12 of the 53.3 tracks of a pitch are lost, one track in 4.4 (run r19).
Over a macro its own grid puts a VDD and a VSS strap every 1.024 um,
0.256 um apart, which block 11.3 of 21.3 tracks. Each strap's via stacks
to M8 hold an M7 pad on an open track, two tracks in 40 in the core and
two in 16 over the macros (release 1.4's power grid). A channel therefore
needs 264 / 54.8 = 4.8 um of tracks, and the 8 um between the pin-side
halos hold them. The channels keep 12 um between the macro edges as in
``wou``, because M3 also serves the pin access and the channels hold the
ingress's W registers and the hold buffers at the macro inputs.

Crossings of the write buffer row
---------------------------------

The table counts the signals of ``rtl/wou.sv`` between the south band and
the north band, which also holds the write buffer's read arbiter, and those
from the north band to the register port at the row's west end. The macros'
own data stays in the channels.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - signals
     - bits
     - crossing
   * - close operations (``park_*``)
     - 222
     - north, over the macros
   * - headers and slot stream and epoch (``header_*``, ``lookup_*``)
     - 57 + 17
     - north, over the macros
   * - ``park_ready``, ``flags_used``, ``header_request``, ``slot_free*``,
       ``completion_init_done``
     - 19
     - south, over the macros
   * - register port status (``event_*`` 44, ``tags_outstanding`` 32,
       ``flags_used`` 7, idle terms 5)
     - 88
     - south, at the west end
   * - reset and ``scan_en`` trees, scan chain links
     - 3 nets, up to 32 links
     - both, at the west end

Over the macros, 315 bits meet 75.24 x 19.5 = about 1,470 tracks of M5 and
M7, a fifth of them, and M6 carries only their jogs. The close operations
take about 11 um of the macros' width near the middle and the headers about
4 um. The west end's 18.52 x 27.0 = 500 tracks of M5 and M7 take 123
beside the clock trunk, and the east end's stay free (estimate). The trial
global route of the floorplan trials put one hot spot in the lower part of
the write buffer's second channel, at x = 60 to 70 um and y = 40 to 50 um
(run r20). The routed run's congestion map measures the demand, with the
cells that the placer moves across the row (run r21).

North band
----------

The port slices lie along the north edge, port 0 westmost, each with
41.31 um of edge where ``wou`` gives 58.46 um, and hold their staging
entries, AW, W and B registers and tag table, about 57 um deep at 65%
(estimate). The completion group (acknowledge table, flag store, merger,
count pipeline and release scheduler) needs about 6,900 um2 at 65% with its
five macros (estimate). It stands 4 um north of the write buffer row at
y = 75.60 um, centred on the die with its centre at x = 81.78 um and
y = 92.40 um. The acknowledge table stands at its west end and the flag
store banks follow in two pairs facing 12 um channels. The merger, count
pipeline and release scheduler fill the channels and the rows around it.

Each tag table stands in the middle of its slice, its top 24 um below the
north edge (y = 112.32 to 140.32 um) and its pins towards the middle of
the die, with the port's registers between it and the edge. The group's
centre is 95.2, 53.7, 55.4 and 96.6 um (Manhattan) from the centres of tag
tables 0 to 3, so the outer tables are about twice as far as the inner
ones. In ``wou`` they lie 64.5 to 126.5 um (Manhattan) from the middle of
the centre band (floorplan report of release 1.4), a similar ratio. With
the four tables at one distance of about 50 um from the group (trial v1 of
run r20), tables 0 and 3 stood deep in the band, away from their ports'
registers, and their free lists' paths became the worst of the placement.
The committed floorplan's worst setup slack at placement was +45.1 ps with
the trials' pin table and +34.9 ps with the pin step's table (run r20).

The 576-bit read bus reaches all four slices and runs along the band. With
port 0's flag bus (266 bits), the headers and the peer signals, about 1,000
bits cross the line between slices 0 and 1, about 31 um of the band's
height on M4 and the open M6 tracks (estimate). The trial global route of
the floorplan trials had its hot spots in horizontal congestion just north
of tag tables 1 and 2 (run r20).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 20 20

   * - pins
     - edge
     - layer
     - pitch
     - span (um)
   * - ``m0_axi_`` to ``m3_axi_`` (367 each)
     - north, port 0 west, each centred on its slice
     - M5, staggered
     - one track, 0.061 to 0.062 um a pin
     - 22.46 to 22.75 a port
   * - ``s_axi_`` (673)
     - south, centred on x = 82.6 um
     - M5, staggered
     - one track, 0.062 um a pin
     - x 61.74 to 103.50, 41.76
   * - ``reg_``, ``rst_n``, ``reg_rst_n``, scan, ``test_mode`` (110)
     - west, southern half
     - M4
     - two tracks, 0.108 um a pin
     - y 37.93 to 49.74, 11.81
   * - ``clk``
     - south, at the southwest corner
     - M5
     -
     - x 0.108

The spans are those of the pin step's report (``floorplan/pins.rpt``, run
r19). The supply pins stay on M9. ``wou`` keeps release 1.2.1's footprint
(a fabric port at two M4 tracks, 35.1 um) for the ``frozen`` check. The
square's pins come from a pin step that reads a table of side, order,
style, layer and span for each group, keeps the pins off the tracks that
supply straps block within 1.0 um of the edge, and stops the floorplan
stage on any pin over a macro or its halo. Each group keeps the clockwise
order of its pins in release 1.2.1's footprint, so each port keeps
``wou``'s bit order. No pin is on M6 or M7, so none meets a reserved track.

The core grid has a VDD and a VSS strap on M5 in every 2.56 um, so the
straps block one M5 track in 4.4 and leave 2,669 of the 3,443 tracks of
the north and south edges free, 0.0619 um a free track (run r19). The
first budget counted one track in nine and an average pitch of at most about 0.055 um,
from 0.048 x 9/8 = 0.054 um. At one track a pin the fabric ports average
0.061 to 0.062 um instead, and together they take 90.4 um of the 165.24 um
edge, with 9.5 and 9.3 um to the corners and at least 18.5 um between
ports. At two tracks they would not fit. In the staggered style every
second pin reaches two M4 tracks deeper (0.180 against 0.084 um), because
neighbouring V4 cuts at one track are 0.024 um apart against a cut spacing
of 0.034 um.

The pin trial of run r19 routed port 0 alone in the staggered style and in
M3 and M5 alternately at two tracks each. Both routed with no violation and
no pin without access. The staggered style needed 9.63 vias a net against
10.27 and fewer repairs, so the fabric ports take it
(``pins(fabric_style)``). It also brings each bus to the chip on one layer.
The full run's DRC and pin access counts, with every net in place, are run
r21's.

At two M5 tracks ``s_axi_`` would need 81.9 um of the south edge, which
reaches under the issue and epoch tables. Their halos leave 75.7 um
between them, and the pin step stopped on 54 pins over the tables or their
halos (run r19). The host port therefore takes the staggered style at one
track as well.

Clock
-----

The ``clk`` trunk is built by ``flow/clock_trunk.tcl`` as in ``wou``, with
these settings of the square's own:

- The registers are grouped by the south band, the write buffer row and
  the four port slices (``cts(bands)``). The completion group's registers
  join the slices around it. As a band of its own the group got two taps
  of about 150 registers beside the centre buffer, whose shallow trees
  arrived 40 ps before the slices' taps even on the slowest tap cell (run
  r20, run 1). Each band is cut along its long side into taps of about 600
  registers that span at most 60 um, as in ``wou``.
- The centre buffer stands level with port 1's taps, beside the completion
  group (``cts(centre_band)``). It drives one hub a band, for each port
  slice at the slices' centres and for the south band and the write buffer
  row below, so that the south band's registers, which lie beside the
  clock pin, reach the clock no earlier than the north band's.
- Gates of more than 64 registers move to the centre of their registers and
  hang on the trunk's gate hub, which the trunk feeds beside the centre
  buffer, as in ``wou``. Gates of 33 to 64 registers hang on a hub of their
  own below the centre buffer (``cts(deep_gate_sinks)``). On the gate hub
  they arrived at 245 to 253 ps on the slowest gate cell, and on their
  band's gate tap they deepened its tree, so that the small gates behind
  it came late (run r20, runs 1 and 2).
- Gates of up to 32 registers hang on a gate tap of their band, fed by the
  centre buffer, grouped by every band, so the completion group keeps a
  gate tap of its own. The flag counters' key gates (24 registers each)
  set the late end: each key's registers lie at the write buffer row's west
  end, where the closes from the south band meet the matches in the north
  band, over up to 80 um of height, and the trees behind those gates are
  deep. Cutting the gate taps shorter or feeding them one level higher made
  the spread worse (run r20, runs 6 and 7).
- Branch balance steps each branch towards the median branch
  (``cts(balance_reference)``). Towards the latest branch, the early
  branches already on their slowest cells kept the spread at 90.5 ps (run
  r20, run 1).
- The register files are clocked 15 ps before the registers' median
  (``cts(macro_offset)``), where ``wou`` takes 40 ps. At 40 ps they arrived
  from 216.2 ps and the skew over registers and register files was 98.7 ps
  (run r20, run 5). The smaller offset costs hold repair at their inputs.

The north band holds 13,067 of the 16,628 registers (``make
cell-classes``). The centre lies about 200 um of trunk from the pin, where
``wou``'s lies about 130 um, so one repeater at the trunk step of 200 um
still serves (estimate). The farthest port register is about 330 um
(Manhattan) from the clock pin, against about 350 um in ``wou``
(estimate). The kept configuration (run r20, run 9) gives 77.0 ps of skew
and 333.6 ps of insertion over the registers at SS on the hand-off's
extraction, against the targets of 80 and 350 ps, where ``wou`` reached
49.0 and 327.6 ps in run r17. The figures of the release are run r21's.

.. image:: images/wou_square_clock_tree.png
   :width: 400
   :alt: clock tree of the square's routed layout, whole tree and trunk alone

The picture (``make PRODUCT=wou_square clock-picture``) shows every clock
wire and clock cell with the macros, and the scripted trunk alone, from
the final layout of run r20's run 9.

Sizing EGRESS_ENTRIES
=====================

``EGRESS_ENTRIES`` is the number of 64-byte staging entries per port, a
localparam of the top with values 1 to 3 and 2 as the default. Each entry is
576 flops per port, about 2,300 flops for the four ports, so it moves the
cell count by roughly 3,000. After the first synthesis we set it to the value
whose placed cell count is nearest 50,000 among the values whose workload run
meets the throughput goal. One entry holds full rate only while writes
spread evenly over the ports, so it is expected to fail that run. The
workload run at each value is recorded with the runs.

Model checking
==============

The ordering protocol is checked by two Murphi models: one of the messages
(writes, B responses, closes and releases) and one of the count pipeline,
cycle by cycle, with its tables, forwarding and the release scheduler. They
are described in the document "Model checking of the ordering protocol",
together with what they leave out and what their counterexamples became.

Verification
============

The specification and a reference model of the ordering rules come before
the RTL. The self-checking testbench ``wou_tb`` is written from the interface
document by a different author from the RTL, and it checks every fabric
write and every flag against the reference model. It never reaches inside
the design. The last line of a passing run is ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=workload``
     - 256-byte writes over 512 streams with flags, random ports, random
       fabric B latency and order, printing ``FIGURE beats_in_per_kcycle``
       and ``FIGURE beats_out_per_kcycle``
   * - ``+test=flag_latency``
     - flags completed by a B without contention, and flag and interrupt
       pairs of one stream on different ports completed by one B (R6, A4),
       printing ``FIGURE flag_release_max_cycles``
   * - ``+test=same_stream``
     - B responses of one stream on all four ports in consecutive cycles,
       over 1, 2 and 4 epochs (R4), printing
       ``FIGURE same_stream_b_stall_cycles``
   * - ``+test=ordering``
     - random sizes, alignments and classes over few streams, fabric
       reordering, error responses, duplicate and free-tag B responses (R5)
   * - ``+test=corners``
     - last B 0, 1 and 2 cycles after the close and a close behind a B
       backlog (R1), a long burst then a flag with its W held back (R2),
       flags sent as AWSIZE 6 (A5), rejected writes, each model-check
       counterexample, and a flag held behind a bulk AW while the next
       flag-class write of its stream reaches a port with no AW waiting
   * - ``+test=flag_heavy``
     - 64-byte writes each followed by a flag (R9), printing
       ``FIGURE flag_heavy_beats_in_per_kcycle``
   * - ``+test=registers``
     - register map, write-1-to-clear, CTRL.ingress_enable and the counters
   * - ``+test=reset_core``
     - core reset alone, in mid-traffic, at minimum length, then an access in
       the first cycle after release (R3, R7, A1, A2)
   * - ``+test=reset_reg``
     - register-port reset alone, in each cycle of a register transfer, then
       a transfer at once (A3)
   * - ``+test=reset_both``
     - both resets together and overlapping, from a random start state
   * - ``+test=idle_b``
     - STATUS.idle while host B responses are held with ``s_axi_bready``
       low, and after the last is taken (release 1.2.1), and a rejected
       write's W handshake swept over twelve alignments of the
       register-port crossing (T3)

Every run also checks at each flag-class AW handshake that its AWVALID
was first sampled high after the AW handshake of the previous flag-class
write of its stream. All runs together take under 40 s. The testbench
also runs on the
synthesized and routed netlists. Beyond it:

- The equivalence checker proves the synthesized netlist, and the last
  netlist of the flow run in CI, equal to the RTL, with ``scan_en`` held low
  and the scan outputs removed.
- A four-state simulation with the macro models starting unknown, and
  models of the clock-gate and tie cells, shows that no control output is
  unknown after reset, and reads the ID once after both resets.
- A scan shift simulation passes a pattern through every chain.
- Sign-off covers the testbench on RTL and netlists, coverage and mutants,
  equivalence, clock-domain crossings, timing in every mode and corner,
  electrical limits, the layout checks, the power grid and static IR drop.
  Our own scripts measure skew, insertion delay, the SLVT share,
  utilization, the three rule counts and the targets that the testbench
  prints.

RTL freeze
==========

The RTL is frozen at commit 097d96c, after the first full passes through
routing and sign-off and the review fixes that they called for. From here
an RTL change needs a reason from a report, a review or a failing test.

The outline is fixed from the synthesized netlist of the frozen RTL at 52%
starting utilization:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (21 macros included)
     - 55,978
   * - standard-cell area at synthesis
     - 8,712.0 um2
   * - macro area
     - 5,477.5 um2
   * - core area at 52%
     - (8,712.0 + 5,477.5) / 0.52 = 27,287 um2
   * - width, snapped to sites
     - 116.802 um
   * - height, twice the width in an even number of rows
     - 233.820 um
   * - die area
     - 27,310.6 um2

Release 1.1 changed the RTL for area and power, each change with its
reason from ``make cell-classes`` (run r13). The outline, pins, macro
placement and floorplan stayed. Release 1.2.1 changed the RTL by a patch
in ``eco/`` (section "Metal-only revision"), on release 1.2's base
layers. Release 1.3 folds that patch into the RTL and makes two changes
for the 1 GHz grade, each with its reason from ``make path-classes`` (run
record r16): the tag tables' outstanding bits follow the registered AW
handshake, and the W output gate's enable meets ``wready`` in one AND-OR.
The outline, pins and macro placement stay those of release 1.2.1.

The width is a fixed setting of the floorplan stage from now on, so a later
netlist no longer moves the outline. The outline is also a sign-off goal:
the locked limits bound the die area to between 27,310 and 27,311 um2, so a
layout whose outline moves fails sign-off.
