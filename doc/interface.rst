=============================
Write ordering unit interface
=============================

The write ordering unit (``wou``) takes host writes from the PCIe controller
on one AXI4 write slave and sends them to the coherent fabric on four AXI4
write masters. Bulk writes leave in any order. Flag and interrupt writes of a
stream wait until every earlier bulk write of that stream has its B response,
and then leave in arrival order. This note gives everything that can be seen
at the ports and registers. The internal design is in the document "Write
ordering unit design specification".

Clock cycles are counted at rising edges of ``clk`` unless ``reg_clk`` is
named. A handshake "at edge n" means that valid and ready were both sampled
high at edge n.

Ports
=====

Every port signal is registered at the boundary. The only logic between a
flop and a ready or valid output is the reset gating described under Resets.
``P`` stands for the fabric port number 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 9 53

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1 GHz (1.000 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz (5.0 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - clk
     - host AW handshake
   * - ``s_axi_awid``
     - in
     - 8
     - clk
     - returned as ``s_axi_bid``
   * - ``s_axi_awaddr``
     - in
     - 48
     - clk
     - byte address
   * - ``s_axi_awlen``
     - in
     - 8
     - clk
     - beats less one
   * - ``s_axi_awsize``
     - in
     - 3
     - clk
     - bytes per beat, log2
   * - ``s_axi_awburst``
     - in
     - 2
     - clk
     - FIXED 0, INCR 1, WRAP 2
   * - ``s_axi_awuser``
     - in
     - 11
     - clk
     - [8:0] stream, [10:9] class (0 bulk, 1 flag, 2 interrupt, 3 reserved)
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - clk
     - host W handshake
   * - ``s_axi_wdata``
     - in
     - 512
     - clk
     - one 64-byte beat
   * - ``s_axi_wstrb``
     - in
     - 64
     - clk
     - byte strobes
   * - ``s_axi_wlast``
     - in
     - 1
     - clk
     - last beat of a burst
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - clk
     - host B handshake
   * - ``s_axi_bid``
     - out
     - 8
     - clk
     - AWID of the write
   * - ``s_axi_bresp``
     - out
     - 2
     - clk
     - OKAY (0) or SLVERR (2)
   * - ``mP_axi_awvalid``, ``mP_axi_awready``
     - out, in
     - 1
     - clk
     - fabric AW handshake
   * - ``mP_axi_awid``
     - out
     - 7
     - clk
     - tag of the write on this port
   * - ``mP_axi_awaddr``
     - out
     - 48
     - clk
     - byte address
   * - ``mP_axi_awlen``
     - out
     - 8
     - clk
     - 0 to 7, bits [7:3] always 0
   * - ``mP_axi_wvalid``, ``mP_axi_wready``
     - out, in
     - 1
     - clk
     - fabric W handshake
   * - ``mP_axi_wdata``
     - out
     - 256
     - clk
     - one 32-byte beat
   * - ``mP_axi_wstrb``
     - out
     - 32
     - clk
     - byte strobes
   * - ``mP_axi_wlast``
     - out
     - 1
     - clk
     - last beat of a fabric write
   * - ``mP_axi_bvalid``, ``mP_axi_bready``
     - in, out
     - 1
     - clk
     - fabric B handshake
   * - ``mP_axi_bid``
     - in
     - 7
     - clk
     - tag being answered
   * - ``mP_axi_bresp``
     - in
     - 2
     - clk
     - any value, OKAY (0) or an error
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - reg_clk
     - four-phase request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 6
     - reg_clk
     - word address (64 words of 32 bits)
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data
   * - ``scan_in``
     - in
     - 16
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - scan chain outputs, low while ``test_mode`` is low
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 takes both resets straight from their pins

The fabric ports have no AWSIZE or AWBURST. Every fabric beat is 32 bytes and
every fabric burst is INCR, so the integration ties the fabric's AWSIZE to 5
and AWBURST to 1. There is no AWCACHE, AWPROT or AWQOS on either side.
``test_mode`` and ``scan_en`` are low in functional operation.

Host writes
===========

The slave follows AXI4. W beats arrive in AW order and are never interleaved.
The unit may hold ``s_axi_wready`` low for beats whose AW it has not yet
accepted, so a host must not depend on W being taken ahead of its AW.

Beat i of a write covers the 64-byte block ``(AWADDR & ~63) + 64*i``.
``s_axi_wstrb`` says which bytes of that block are written, and the strobes
are passed to the fabric exactly as given. Beats without any strobe set are
legal and are sent too. The unit never merges, combines or forwards host
writes, even when they touch the same bytes.

.. list-table:: Host write classes and legal forms
   :header-rows: 1
   :widths: 14 40 46

   * - class
     - legal form
     - otherwise
   * - 0 bulk
     - a single beat with any AWSIZE and AWBURST, or a burst (AWLEN > 0)
       with AWSIZE 6 and INCR
     - SLVERR, ERROR bit 9
   * - 1 flag, 2 interrupt
     - a single beat whose set strobes all lie in one aligned 16-byte block
     - SLVERR, ERROR bit 8
   * - 3 reserved
     - none
     - SLVERR, ERROR bit 9

Flags and interrupts together form the flag class. The unit handles the two
identically and does not count them apart, so FLAGS_RELEASED counts both.
The fit of a single-beat flag-class write is judged from its strobes, never
from AWADDR or AWSIZE. An 8-byte flag sent as AWSIZE 6 at AWADDR 0x1008 with
strobes 8 to 15 set is legal. A flag without any strobe set belongs to the
16-byte block that holds AWADDR.

A rejected write has all of its W beats accepted and dropped. It gets SLVERR
in its turn among the host B responses, sets its ERROR bit and updates
LAST_ERROR. It sends nothing to the fabric, and a rejected flag does not take
part in ordering. A burst that crosses a 4 KB boundary breaks the AXI rules.
It is not checked and is split like any other burst.

Bulk writes at the fabric
=========================

A bulk write is cut at every 256-byte boundary. Each piece is one fabric
write holding the 1 to 4 consecutive host beats that fall in one 256-byte
block.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - port
     - ``AWADDR[9:8]`` of the fabric write
   * - ``AWADDR``
     - the 64-byte block address of its first host beat (bits [5:0] zero)
   * - ``AWLEN``
     - 2 x beats - 1 (1, 3, 5 or 7)
   * - ``AWID``
     - a free tag of the port
   * - W beats
     - each host beat leaves as two fabric beats, bytes 0 to 31 first, with
       ``wstrb`` split the same way
   * - ``WLAST``
     - on the last fabric beat

For example a write at AWADDR 0x1F0C0 with AWLEN 3 covers the blocks 0x1F0C0
to 0x1F180 and leaves as two fabric writes:

.. list-table::
   :header-rows: 1

   * - fabric write
     - port
     - ``AWADDR``
     - host beats
     - ``AWLEN``
   * - first
     - 0
     - 0x1F0C0
     - 0
     - 1
   * - second
     - 1
     - 0x1F100
     - 1 to 3
     - 5

Flag-class writes at the fabric
===============================

A flag-class write leaves as one fabric write of one beat on the port given
by bits [9:8] of its 16-byte block address. ``AWADDR`` is the block address
with bit 4 cleared, so it is 32-byte aligned, and ``AWLEN`` is 0. The 16 data
bytes and their strobes sit in the lower half of the fabric beat when bit 4
of the block address is 0 and in the upper half when it is 1. The strobes of
the other half are zero and its data bytes have no defined value.

On each port the W beats follow the AW order of that port. The first W beat
of a write may come before, with or after its AW, and the fabric must accept
all three. A flag's AW may be sent while a bulk write's W beats are still
going out on the same port, and its W beat then follows them.

Ordering
========

The unit keeps exactly these two rules. Everything else is free.

#. A flag-class write of stream S has its fabric AW handshake only after
   every bulk fabric write of S whose host AW was accepted before the flag's
   host AW has had its fabric B handshake.
#. The flag-class writes of one stream have their fabric AW handshakes in
   the order of their host AWs.

Note that a flag is ordered only behind its own stream's earlier bulk writes.
Bulk writes of one stream leave in any order among themselves, and a bulk
write that arrives after a flag may leave before it. Once two writes have
left on different ports, or on one port with different tags, the order in
which they reach memory is the fabric's.

Rule 2 holds whatever the fabric does with ``awready``, because a raised
``AWVALID`` stays high until its handshake. The ``AWVALID`` of a flag-class
write is therefore first sampled high at an edge after the AW handshake of
the previous flag-class write of its stream. AW handshakes of other writes,
such as bulk writes on other ports, never let it rise earlier.

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - two bulk writes to one address, any streams
     - order at the fabric is free, so the bytes left in memory are not
       defined by the unit
   * - bulk write, then a flag of the same stream to the same address
     - the flag's AW comes after the bulk write's B, so the flag's bytes are
       written last
   * - bulk write, then a flag of another stream to the same address
     - order free
   * - flag, then a later bulk write of the same stream to the same address
     - order free
   * - two flag-class writes of one stream to one address
     - AW handshakes in host order on the same port, arrival at memory is
       the fabric's
   * - flags of different streams on one port
     - order free
   * - a host write while an earlier one to the same bytes is still buffered
     - both are sent, nothing is merged or forwarded
   * - write buffer (32 slots of 256 bytes) full
     - the host is held by ``s_axi_awready`` or ``s_axi_wready`` low, and
       nothing is dropped
   * - a flag-class write arrives while 61 of the flag store's 64 entries
       are in use or on their way
     - the flag waits at the head of the host interface until an entry
       frees, the host is held by ``s_axi_awready`` or ``s_axi_wready``
       low, and every write behind the flag waits with it (the last three
       entries fill only when flag-class writes arrive less than eight
       cycles apart)
   * - all 128 tags of a port outstanding
     - that port's writes wait, the other ports go on

Host B responses
================

Every accepted host write gets exactly one B response. The responses come in
the order in which the AWs were accepted, whatever their IDs, with
``s_axi_bid`` equal to the write's AWID. A legal write is answered OKAY once
its last beat is held in the write buffer or the flag store, before it
reaches the fabric. A fabric error on that write is therefore never reported
to the host. A rejected write is answered SLVERR after its last beat.

Fabric B responses
==================

A tag is outstanding on its port from its AW handshake to its first B
handshake. It is never reused while outstanding, and it may be given out
again from the edge of that B handshake on. Every B with an outstanding tag
completes that write, whatever its BRESP.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - B response
     - outcome
   * - outstanding tag, OKAY
     - the write completes
   * - outstanding tag, BRESP not OKAY
     - the write completes, ERROR bit 4+P is set and ERROR_COUNTS[15:0]
       counts it
   * - tag not outstanding on that port
     - dropped, changes no count, ERROR bit P is set and ERROR_COUNTS[31:16]
       counts it
   * - second B for one tag
     - the first completes the write, the second is dropped and logged as
       above
   * - B for the tag of a flag-class write
     - frees the tag and changes no stream count. A BRESP other than OKAY
       is logged and counted as above.

A repeated B that arrives after the tag has been given to a new write cannot
be told apart from that write's own B and completes it. The fabric must never
send one.

``mP_axi_bready`` is high outside reset and the table clear that follows it,
except that it may fall while B responses of different streams arrive faster
than the count pipeline takes them (one stream per cycle, and none in a
cycle in which a close enters it). Every flag-class write sends one close to
the pipeline, ahead of any waiting B update. The unit takes at most four
flag-class writes into its classifier in any five consecutive cycles, so
closes never hold an update back for more than four cycles, even when the
host offers flag-class writes in every cycle.

B responses of one stream alone never lower ``bready``. Up to four B
handshakes of one stream, one on each port, are taken in every cycle,
whether they belong to one epoch or several. While closes hold an update
back, the B responses of its stream that arrive are added to it instead of
waiting behind it. An
update holds up to four epochs, one place for each port. A response joins
the place of its epoch, or opens a new epoch in the place of its own port
when that place is free and no lower port opens the same epoch in that
cycle. A response that can do neither waits like a response of another
stream. Responses that all belong to epochs already in the update, as in a
burst of one epoch, are therefore always taken at once, whatever the closes
do.

The testbench figure ``same_stream_b_stall_cycles`` counts the cycles of
these cases with some ``mP_axi_bvalid`` high and its ``bready`` low, and must
be 0. An update waits at most four cycles, so a flag whose only contention
is closes has its ``AWVALID`` at edge 12 at the latest, also when its
completing B arrives in the middle of such a burst.

Flag release bound
==================

Without contention, the ``AWVALID`` of a flag-class write is sampled high at
its port at an edge no later than edge 10, where edge 0 is the fabric B
handshake that completes its stream's count. That is the B that leaves no
bulk write ahead of the flag outstanding. In the design the write is sampled
high at edge 8.

Several parked flag-class writes of one stream (a flag and then an
interrupt, say) can be completed by the same B. They form a chain, and their
AW handshakes stay in host order, so only one of them can leave at a time. A
flag-class write that waits for an earlier flag-class write of its own
stream to leave is therefore in contention with it. The bound holds for the
first write of a chain, its head, and each later write is timed from the AW
handshake of the write before it:

- A later write is sampled high at the edge after its predecessor's
  handshake, on another port or on the same one.
- A port holds two flag-class writes until their W beats have left, and a
  write loaded at the handshake of a predecessor on its own port holds its
  place a cycle longer. A later write whose port may still hold two earlier
  writes of the chain is sampled high no later than two edges after its
  predecessor's handshake. That is the case when the two writes before it
  are on its port and neither of them is the head, and when the write
  before it and the third and fourth before it are on its port and the
  fourth before it is not the head.

.. list-table:: Edges of a chain without contention
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports of the chain
     - first
     - second
     - third
     - fourth
   * - any, unless the second, third and fourth share a port
     - 8
     - 9
     - 10
     - 11
   * - second, third and fourth on one port
     - 8
     - 9
     - 10
     - 12

Later writes follow the same rule, so a chain on ports X, P, P, Y, P, P
gives edges 8, 9, 10, 11, 12 and 14.

A flag is without contention when all of the following hold from the
completing B to its AW handshake:

- Its W beat is in the flag store, its close has reached the count
  pipeline before the completing B, and every earlier flag-class write of
  its stream has left, apart from the earlier writes of its own chain.
- No B response of another stream and no close reaches the count pipeline
  between the completing B and the flag's match stage (edges 1 to 4).
- The ports of the flag and of its predecessors in the chain have
  ``awready`` high and two free tags, no other AW is waiting there, and no
  earlier flag-class write there is still waiting to send its W beat.
- No W beat is waiting or on offer at a port that takes more than one write
  of the chain when the first of them arrives.
- No other flag-class write is released in those cycles.

The head then meets the bound, and every later write of the chain meets
its edge after its predecessor's handshake. A flag whose count is already
complete when it arrives has no bound beyond the throughput goal.

.. list-table:: Testbench figures of ``+test=flag_latency``
   :header-rows: 1
   :widths: 38 46 16

   * - figure
     - edges
     - pass
   * - ``flag_release_max_cycles``
     - from the completing B to ``AWVALID``, over chain heads and lone flags
     - 10 or less
   * - ``flag_chain_link_max_edges``
     - from a predecessor's handshake to ``AWVALID``, over one-edge links
     - 1
   * - ``flag_chain_same_port_link_max_edges``
     - the same over links that may take two edges
     - 2 or less

A dispatched flag goes ahead of bulk writes waiting at its port, so at most
one bulk AW handshake at that port comes between its dispatch and its own.
Without contention, and also when its only contention is at its own port's
AW channel (``awready`` low or other AWs waiting there), the dispatch is at
edge 6 after the completing B. Under contention a flag whose count is
complete still leaves. It waits only behind flag-class writes of its own
port and its own stream, and for its port to accept them, so a busy or
stalled port never delays the flags of another port beyond their turn,
which comes at least every fourth release.

Throughput
==========

The unit takes one 64-byte host beat per cycle and sends the same data out,
sustained, when the host offers a beat in every cycle and holds
``s_axi_bready`` high, the fabric holds ``awready`` and ``wready`` high, and
fabric B responses come back in any order after 10 to 500 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - testbench figure
     - traffic
     - pass
   * - ``beats_in_per_kcycle``
     - 256-byte writes over 512 streams, random ports, flags mixed in
     - 990 or more
   * - ``beats_out_per_kcycle``
     - the same run, 64-byte host beats whose data has fully left
     - 990 or more
   * - ``flag_heavy_beats_in_per_kcycle``
     - 64-byte bulk writes each followed by a flag, B after 10 to 100 cycles
     - 990 or more
   * - ``port_pair_min_beats_in_per_kcycle``
     - 64-byte writes alternating over each pair of ports, B after 10 to
       100 cycles, the lowest pair
     - 990 or more

A long run of flag-class writes alone, spread over the ports, goes at 800
per 1,000 cycles, because the classifier takes at most four of them in any
five consecutive cycles. Flags that all go to one port are limited by that
port's two flag slots and go at about 480 per 1,000 cycles.
The W input buffer holds two beats, so the host can still see up to six
flag-class W handshakes in consecutive cycles before ``s_axi_wready`` falls.
A bulk beat between two flags is enough to avoid the limit, so the
flag-heavy traffic above keeps full rate.

The figures are taken over a steady window of 10,000 cycles, and each
port pair's over one of 2,500 cycles. A bulk host beat has left when both
of its fabric beats have had their W handshake, and a flag has left with
its one fabric beat.

Register port
=============

The register port is a four-phase handshake on ``reg_clk``:

#. With ``reg_ack`` low, the master sets ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` and raises ``reg_req``. These inputs must stay stable until
   the master sees ``reg_ack`` high.
#. The unit performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge at which ``reg_ack`` is first
   sampled high.
#. The master lowers ``reg_req``.
#. The unit lowers ``reg_ack``. The next transfer may start once ``reg_ack``
   is seen low.

``reg_rdata`` changes only when a read loads it, before that read's
``reg_ack`` rises, and it holds its value until the next read. Neither reset
changes it. A write leaves it unchanged.

Each of the two phases, from the ``reg_clk`` edge that first samples a new
``reg_req`` level to the edge that first samples the matching ``reg_ack``
level, takes at most 6 ``reg_clk`` cycles plus 6 ``clk`` cycles. A register
write has taken effect in the core before its ``reg_ack`` rises.

Registers
=========

All registers are 32 bits wide, live in the core clock domain and are reset
by the core reset only. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - by release
     - [31:8] name 0x574F55, [7:4] base revision, [3:0] metal revision
   * - 0x01
     - CTRL
     - RW
     - 0x00000001
     - [0] ingress_enable, 0 holds ``s_axi_awready`` low; [1] flag_hold,
       1 dispatches no flag-class write (from release 1.5.1, reads 0 and
       ignores writes before)
   * - 0x02
     - STATUS
     - RO
     - 0x00000000
     - [0] init_done, [1] idle
   * - 0x03
     - ERROR
     - W1C
     - 0x00000000
     - [3:0] unexpected B on port 0 to 3, [7:4] fabric error response on
       port 0 to 3, [8] flag rejected, [9] host write rejected
   * - 0x04
     - LAST_ERROR
     - RO
     - 0x00000000
     - [3:0] ERROR bit number of the last logged event, [11:4] its ID
   * - 0x05
     - BEATS_IN
     - RO
     - 0x00000000
     - host W handshakes, wraps
   * - 0x06
     - BEATS_OUT
     - RO
     - 0x00000000
     - fabric W handshakes on all ports, wraps
   * - 0x07
     - FLAGS_RELEASED
     - RO
     - 0x00000000
     - flag-class fabric AW handshakes, wraps
   * - 0x08
     - ERROR_COUNTS
     - RO
     - 0x00000000
     - [15:0] fabric error responses, [31:16] unexpected B, each saturating
   * - 0x09
     - OCCUPANCY
     - RO
     - 0x00000000
     - [5:0] write buffer slots in use (0 to 32), [14:8] flag entries in use
       (0 to 64)
   * - 0x0A
     - OUTSTANDING
     - RO
     - 0x00000000
     - [7:0] outstanding tags of port 0, [15:8] port 1, [23:16] port 2,
       [31:24] port 3
   * - others
     -
     - RO
     - 0x00000000
     - read 0, writes ignored

A flag's entry stays in use until its fabric AW handshake, and after that
while the next flag-class write of its stream, if that one arrived before the
handshake, is not yet dispatched. The limit of 61 in section "Ordering"
counts these entries too.

STATUS.init_done is 1 once the table clear after the core reset has ended.
STATUS.idle is 1 when no write is held in the unit, no tag is outstanding,
no flag is parked and no host B response is held, neither queued nor on
offer on ``s_axi_bvalid``. It follows the unit's state a few ``clk`` cycles
late. Once the unit is empty, STATUS.idle = 1 from the latest of these
edges: the second rising edge after the last host B handshake, the seventh
after the last fabric B of a bulk write and the fifth after the last fabric
B of a flag-class write. A read that the core samples from then on returns
it.
Software that waits for STATUS.idle = 1 before it asserts ``rst_n``
therefore loses no B response of a write that the unit has completed
(section "Resets").

Release 1.2 and earlier did not look at host B responses for STATUS.idle.
Section "Identification" gives what software can tell from the ID.

Every event is counted, so four fabric errors in one cycle add 4 to
ERROR_COUNTS[15:0] and BEATS_OUT can grow by 4 in one cycle. BEATS_IN counts
the beats of rejected writes too.

LAST_ERROR is written by every cycle that logs at least one event. When
several events meet in one cycle it takes the one with the lowest ERROR bit
number. Its ID is the 7-bit fabric tag (bit 11 zero) for bits 0 to 7 and the
host AWID for bits 8 and 9. A rejected flag and a rejected host write are
logged when their host B response is queued, after their last W beat. The
host B queue holds four responses besides the one on offer on
``s_axi_bvalid``, so while the host holds ``s_axi_bready`` low this can
come well after the W handshakes.

A read returns the registers as they stand after one ``clk`` edge between
the ``reg_clk`` edges that first sample ``reg_req`` high and ``reg_ack``
high. A register shows an event at most the number of ``clk`` cycles below
after its handshake at the ports. With the handshake at edge 0, the register
has changed by that edge, and a read whose ``clk`` edge is that one or a
later one returns it.

.. list-table:: Cycles from a handshake to the register
   :header-rows: 1
   :widths: 34 48 18

   * - register
     - handshake
     - at most
   * - BEATS_IN
     - host W
     - 2
   * - BEATS_OUT
     - fabric W
     - 2
   * - FLAGS_RELEASED
     - flag-class fabric AW
     - 2
   * - OUTSTANDING
     - fabric AW, and the fabric B that completes the write
     - 1
   * - ERROR bits 0 to 7, their LAST_ERROR, ERROR_COUNTS
     - fabric B
     - 3
   * - ERROR bits 8 and 9, their LAST_ERROR
     - last host W of the rejected write
     - 3
   * - OCCUPANCY[5:0], slot in use
     - host W of the first beat that the slot holds
     - 1
   * - OCCUPANCY[14:8], entry in use
     - host W of the flag-class write
     - 7
   * - OCCUPANCY[14:8], entry free
     - fabric AW of the flag, as long as no later flag holds the entry
     - 2

A write buffer slot is freed once its data has been read for the fabric,
before the fabric W handshake of its last beat. The figures hold for a beat
or a response that does not wait inside the unit. A host W beat that waits
for its AW, for a write buffer slot, for a flag store entry or for a place
in the host B queue shows in OCCUPANCY and ERROR later by its wait. A fabric
B shows in OUTSTANDING, ERROR, LAST_ERROR and ERROR_COUNTS only once the
count pipeline takes it, and while B responses of different streams arrive
faster than the pipeline takes them (section "Fabric B responses") the unit
sets no bound on that wait. In the testbench's flag-heavy run, B responses
of port 3 were shown up to 123 cycles after their handshakes.

.. list-table:: Register accesses that meet an event or a limit
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - a 1 written to an ERROR bit in the cycle of a new event on that bit
     - the new event wins and the bit stays set
   * - a write to a RO register or an unused word
     - ignored
   * - BEATS_IN, BEATS_OUT or FLAGS_RELEASED passes 0xFFFFFFFF
     - wraps to 0 and counts on
   * - a half of ERROR_COUNTS reaches 0xFFFF
     - stays at 0xFFFF until the core reset
   * - CTRL.ingress_enable cleared while a burst is half accepted
     - the burst's remaining W beats are still accepted and every accepted
       write completes, only new AWs are held
   * - CTRL.ingress_enable cleared
     - no AW handshake occurs after the write's ``reg_ack`` rises
   * - CTRL.flag_hold set or cleared
     - section "Flag release hold"

Flag release hold
-----------------

CTRL.flag_hold, from release 1.5.1, stops flag-class writes from leaving
while bulk writes go on, so that a driver can quiesce the consumers of its
notifications without stopping data. It lives in the core domain like
CTRL.ingress_enable, is reset to 0 by the core reset alone and reads back
as written.

In the cases below, edge 0 is the ``clk`` edge at which a CTRL write takes
effect in the core. ``reg_ack`` of that write rises at least 10 ns later,
because the acknowledge passes two synchronizer flops and the ``reg_ack``
register on ``reg_clk``. That is at least 10 ``clk`` cycles at 1 GHz and
8 at 850 MHz.

While CTRL.flag_hold is 1 no flag-class write is dispatched to a port.
Dispatch is the step that takes a complete flag out of the parked set and
hands it to its port's egress, so a held flag stays parked with its place
in its stream's order, and a flag whose count is already complete when it
arrives is held too. A flag dispatched before the hold took effect is
already in its port's egress. It leaves in that port's AW order, and its
``AWVALID`` stays high until its handshake as always. At most three such
flags of a port can still wait for their AW handshake: two in the port's
flag slots, and one whose W beat has already left ahead of its AW and so
freed its slot. That one's ``AWVALID`` is already high.

We say a port takes AWs without back-pressure when it holds ``awready``
and ``wready`` high from edge 0 on, has a free tag, and has at most two
bulk writes whose W beats are still to be sent at edge 0. The egress then
raises the ``AWVALID`` of every flag dispatched before the hold no later
than edge 4, and so before ``reg_ack`` of the setting write rises. The
bound comes from the egress. A flag dispatched at edge 0 is in the AW
register at edge 1 and sampled at edge 2. A bulk AW already on offer takes
its handshake first and delays it by one edge, and the port's second flag
follows the first one's handshake by one more edge. Bulk writes loaded
after edge 0 wait behind held flags. A flag that waits for its stream's
previous flag-class write on another port also needs that port to take
its AW.

A port that holds ``awready`` low, has no free tag or holds back three
earlier bulk writes on ``wready`` can raise the ``AWVALID`` of one of its
dispatched flags after ``reg_ack``. At most two flags of a port can do so,
and only flags that were dispatched before edge 0. A third flag of that
port, on offer since before ``reg_ack``, can also take its handshake after
it. No flag-class ``AWVALID`` is raised for the first time after edge 4
for any other reason.

Everything else goes on under the hold. Bulk writes are accepted, sent
and completed, B responses are counted, and flag-class writes keep
arriving, closing their epochs and parking. A flag-class write that
arrives while 61 of the flag store's 64 entries are in use or on their way
waits at the head of the host interface, as in section "Ordering". The
host is then held by ``s_axi_awready`` or ``s_axi_wready`` low, and every
write behind that flag waits with it, bulk writes included, until the
hold is cleared and flags leave. Bulk writes that arrive while no flag
waits there go on. STATUS.idle stays 0 while a flag is
parked. ERROR, LAST_ERROR, the counters and OCCUPANCY behave as without
the hold. FLAGS_RELEASED counts only the AW handshakes that do occur.

When CTRL.flag_hold returns to 0 at edge 0, dispatch resumes at edge 1.
Each port takes its parked complete flags in the usual order, round robin
over the flag store's entries, and the flag-class writes of one stream
leave in arrival order. One flag is dispatched a cycle over all ports. A
lone complete flag without contention has its ``AWVALID`` sampled high at
edge 3, before ``reg_ack`` of the clearing write rises, so the release
bound of section "Flag release bound" holds counted from that ``reg_ack``.
A backlog of complete flags has no such bound. It drains at the dispatch
rate, under the throughput goal of section "Throughput" (480 flags per
1,000 cycles when they all go to one port).

.. list-table:: Accesses that meet the hold
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - hold set while a flag's count completes in the same cycle
     - the flag is dispatched at edge 0 at the latest or stays parked,
       never both
   * - hold set and cleared with no flag parked
     - no effect on any port
   * - hold set, then a flag of a stream whose bulk writes are all
       complete
     - the flag parks and leaves after the clear
   * - a core reset with the hold set
     - the hold reads 0 after the reset and parked flags are dropped with
       the rest of the unit's state, as in section "Resets"
   * - a register-port reset with the hold set
     - the hold stays set
   * - CTRL written with bit 0 cleared and bit 1 set
     - AWs are held at the host and flag-class writes at the ports, each
       as described alone

Identification
--------------

ID names the unit and its revision. It holds one value for a release, and
writes to it are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - value
   * - [31:8]
     - name
     - 0x574F55 ("WOU") in every release
   * - [7:4]
     - base revision
     - raised by every release whose base layers change, 2 from release
       1.4
   * - [3:0]
     - metal revision
     - 0 in a base release, changed by a metal-only revision of it

Releases before 1.4 read one fixed value, whose low byte was not split into
fields.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - release
     - ID
   * - 1.0, 1.1, 1.2, 1.2.1, 1.3
     - 0x574F5501
   * - 1.4, 1.5 (both products)
     - 0x574F5520
   * - 1.5.1 (both products)
     - 0x574F5521
   * - 1.5.2 (both products)
     - 0x574F5522

Software tells releases apart by the base revision. ID[7:4] of 2 or more
means release 1.4 or a later one. An ID of 0x574F5501 means one of
releases 1.0 to 1.3 and no more. In particular, releases 1.2, 1.2.1 and
1.3 cannot be told apart by the ID, nor releases 1.0 and 1.1 from them.

This matters for STATUS.idle. From release 1.2.1 on, STATUS.idle reads 1
only while no host B response is held in the unit, neither queued nor on
offer on ``s_axi_bvalid``. In release 1.2 and earlier it does not look at
host B responses that the host has not yet taken, so a core reset asserted
while it reads 1 can lose them. A driver can therefore rely on STATUS.idle
alone before it asserts ``rst_n`` only where ID[7:4] is 2 or more. For an
ID of 0x574F5501 it must assume the older meaning, and it must know by
other means that the host has taken the B response of every write before
it resets the core.

Resets
======

Each reset pin is synchronized on its own clock, for assertion and release
alike. Every ready and valid output of the core domain is sampled low from
the third rising edge of ``clk`` after ``rst_n`` falls, and ``reg_ack`` from
the fourth rising edge of ``reg_clk`` after ``reg_rst_n`` falls. The logic
behind a port is reset one cycle later than its ready and valid outputs. A
handshake that completes before the outputs fall is therefore taken by logic
that is still running, and no handshake can complete while the logic behind
it is in reset. Data outputs have no defined value while their valid is low.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - both
   * - minimum length
     - 32 ``clk`` cycles
     - 8 ``reg_clk`` cycles
     - each its own minimum, released in any order
   * - outputs during reset
     - all host and fabric ready and valid outputs low, register port
       unaffected
     - ``reg_ack`` low, host and fabric ports unaffected
     - all of them low
   * - lost
     - every write accepted but not yet completed at the fabric, host B
       responses not yet taken by the host, parked flags, all tags and
       counts, every register and counter (back to reset values)
     - the register transfer in progress, which may or may not have taken
       effect
     - all of these
   * - after release
     - the table clear writes 128 rows, then ``s_axi_awready`` and
       ``s_axi_wready`` rise and STATUS.init_done reads 1
     - a new transfer is accepted at once
     - both

A core reset asserted while STATUS.idle reads 1 loses none of these,
because nothing is then held in the unit.

The minimum lengths cover the synchronizers and every pipeline that the
reset must clear. At power-up both resets must be asserted together, so that
the register-port reset has cleared any request before the core leaves
reset.

After ``rst_n`` rises, ``s_axi_awready`` and ``s_axi_wready`` are first
sampled high at an edge from 128 to 140, where edge 0 is the first edge that
samples ``rst_n`` high. ``mP_axi_bready`` may stay low until then. An AW or W
offered in the first cycle after the release is held until then and then
accepted.

A core reset alone does not disturb the register port, whatever the
master's timing within the four-phase handshake. A transfer acknowledged
before or during the reset keeps ``reg_ack`` high until the master lowers
``reg_req``, in the reset or after it, and is performed exactly once. A
request not yet acknowledged is served after the core leaves reset, on the
reset register values. A register-port reset alone never changes a core
register or counter, and the core finishes any access that it had started.
A transfer cut by ``reg_rst_n`` never gets its ``reg_ack`` and must be
started again.

``rst_n`` must be asserted only together with a reset of the host
controller's write channels and of the fabric ports' write channels that
discards every outstanding write. An old fabric B for a tag that is reused
after the reset would otherwise complete the new write and release a flag
early, and a fabric W burst cut by the reset would be left unfinished. The
testbench resets its host and fabric models with ``rst_n``. The master of the
register port should be reset with ``reg_rst_n`` in the same way.

With ``test_mode`` high both resets act straight from their pins, without
synchronization, for scan test only.

Square derivative
=================

From release 1.5 the unit also comes as ``wou_square``, a second layout of
the same synthesized netlist for a square slot. Everything else in this
document holds for both products: the function, the ports and their
widths, the registers, the ID (0x574F5520 in release 1.5, 0x574F5521 in
release 1.5.1 and 0x574F5522 in release 1.5.2), the clocks, the port
budgets and the resets. The square's base layers are new, but its ID
keeps release 1.4's base revision, because its RTL and netlist are release
1.4's. Software cannot tell the products apart from the unit's registers,
and the chip's own ID does that. Each layout counts
its metal revision on its own, so a metal-only revision of one product
changes ID[3:0] of that product alone.

The products differ in their outline, in the edges and places of their
pins, and in the timing model of the hand-off, which each product builds
from its own layout. ``wou`` is 116.802 x 233.820 um and ``wou_square``
165.240 x 165.240 um. Within each interface the pins keep ``wou``'s order
around the block, so the fabric ports, which run north to south on
``wou``'s east edge, run west to east on ``wou_square``'s north edge. The
document "Integration notes" gives the pin spans and layers of both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - ``wou``
     - ``wou_square``
   * - ``s_axi_``
     - west
     - south
   * - ``m0_axi_`` to ``m3_axi_``
     - east, port 0 north
     - north, port 0 west, then ports 1, 2 and 3 eastwards
   * - ``reg_``, ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - west, southern half
   * - ``clk``
     - south, at the southwest corner
     - south, at the southwest corner
   * - ``VDD``, ``VSS``
     - M9, over the block
     - M9, over the block
