Model checking of the ordering protocol
=======================================

We check the epoch ordering protocol with two Murphi models. The message model
(``model/messages.m``) covers the whole path of one stream from host AW to the flag's fabric AW,
with every message allowed to arrive in any order the interfaces permit. The pipeline model
(``model/pipeline.m``) covers the count pipeline cycle by cycle, from the fabric B handshake to the
flag's AW handshake, with its tables and only the stalls and bypasses of the specification
("Ordering by epochs", "Release path" and "Release selection" in the design specification).
``make -C model`` (or ``make model`` at the top) checks both. It is not part of CI.

Both models are small enough to finish in under five minutes. Any sequence they miss is a sequence
that needs more writes, flags, ports or streams than listed below.

Message model
-------------

The host sends bulk and flag-class AWs on one stream in arrival order, and the W beats follow in AW
order, so the AW channel can run two writes ahead of W. An AW is only queued. Everything the
protocol decides is taken with the W beat:

- A bulk write's W beat counts it in the open epoch and gives it that epoch. The write moves to the
  write buffer and is issued on its port in any order.
- A flag-class W beat closes the open epoch with the issue count, takes a flag entry behind the last
  flag of its stream and sends its close to the count pipeline. The flag store write that sets the
  entry's data-valid bit comes later, before or after the close.

B responses return in any order on any port. The release scheduler dispatches a flag into the flag
slot of its port, and the flag's AW handshake takes a tag on its port like a bulk write. A B of a
flag-class write frees its tag and changes no count.

The order rule is stated on host AW order, as the interface gives it. Every write records, at its
host AW, how many flag-class writes of its stream are still to leave ahead of it, and the count
drops as each of them leaves. A flag may leave only when nothing is ahead of it and no bulk write of
its stream with nothing ahead is outstanding. The check therefore does not assume that W order and
AW order agree.

Every step the model does not expect is an error: a B whose epoch is neither open nor held by a flag
counter, a close of an epoch that is not open, a close for an entry in the wrong state.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - model
     - design
   * - streams
     - 1
     - 512
   * - fabric ports, tags per port
     - 2, 1
     - 4, 128
   * - write buffer slots
     - 1
     - 32
   * - host AWs ahead of their W beats
     - 2
     - skid buffers
   * - flag entries and counters
     - 2
     - 64
   * - flag-class writes from host AW to fabric AW
     - 2
     - not limited by the host
   * - flag slots per port
     - 1
     - 2
   * - epoch numbers
     - modulo 4
     - 8 bits
   * - issue and acknowledge counts
     - modulo 8
     - 16 and 10 bits
   * - flag data
     - data-valid bit only
     - 16 bytes

The counts wrap freely, because the host can send any number of bulk writes in one epoch. At most
three bulk writes of the stream are outstanding at once, so a modulus of 8 is never confused.

Pipeline model
--------------

The pipeline model has one stream and follows the stage table of the specification.

.. list-table:: Pipeline model stages
   :header-rows: 1

   * - stage
     - model contents
   * - 1
     - B handshakes of the cycle, up to four, counted per epoch
   * - 2
     - tag entries at the merger
   * - 3
     - merged update: B count per epoch, one update per cycle
   * - input
     - a close from the classifier has priority, and a merged update that loses waits in a one-entry
       queue
   * - 4
     - match of each epoch of the update against the flag counter keys, close enters its key,
       acknowledge table read
   * - 5
     - acknowledge count update and write back with forwarding from the previous cycle, flag counters
       created or decremented
   * - 6 to 8
     - selection of the ready flag, the flag at its port (waiting in a slot or in the AW register),
       ``AWVALID`` and the AW handshake

The environment chooses every cycle whether the host sends nothing, a bulk write or a flag, and which
outstanding writes get their B handshake (any number up to four). A close reaches the pipeline input
the cycle after its flag is classified, and a write gets its B at the earliest in the cycle after it
is classified. This stands for the fixed close latency, which is shorter than any write's round
trip.

The release side is a clocked rule of its own. In each of its cycles the scheduler may or may not
pick the stream's ready flag, which stands for every fair rule between streams, and each port may or
may not be free to load a waiting flag or take an offered AW. A flag is ready once its counter is
zero and its predecessor was selected in an earlier cycle. At an idle port it is loaded into the AW
register at once, with ``AWVALID`` high if its predecessor has left and low otherwise. The
predecessor's handshake sets ``AWVALID`` in the same cycle, so the two handshakes are at least one
edge apart. The release rule interleaves with the pipeline's cycle in every order, which includes
lockstep, so a ready flag can wait any number of cycles.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - model
     - design
   * - streams
     - 1
     - 512
   * - B handshakes per cycle
     - 4
     - 4
   * - bulk writes between issue and count update
     - 4
     - 576
   * - flag counters
     - 2
     - 64
   * - update queue behind closes
     - 1 entry
     - not stated in the specification
   * - flag AW ports
     - one per flag, free or busy in every cycle
     - 4
   * - epoch numbers
     - modulo 4
     - 8 bits
   * - issue and acknowledge counts
     - modulo 8
     - 16 and 10 bits

Only the open epoch and the epochs of the two live flags can have writes in flight, and an
invariant checks this. The B handshakes are therefore chosen for these three epochs, which cuts the
rules of the cycle by five and leaves the state count unchanged.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - messages
     - pipeline
   * - A flag leaves only after every earlier bulk write of its stream has its B (order)
     - at the flag's AW
     - at selection
   * - Flag-class writes of a stream leave in arrival order (order)
     - at the flag's AW
     - at the AW handshake
   * - A flag leaves only with its data stored (data)
     - at the flag's AW
     - not modelled
   * - A new flag counter equals the writes of its epoch still outstanding, so no count wraps onto a
       live value
     - at the close
     - at the close
   * - A flag counter always equals the uncounted B responses of its epoch, so every bulk B is counted
       exactly once and the counter reaches zero exactly when the last one arrives
     - invariant
     - invariant
   * - The open count plus the outstanding writes of the open epoch equals the issue count
     - invariant
     - invariant
   * - No counter goes negative, no B reaches a closed epoch's acknowledge count
     - assertion
     - assertion
   * - A flag waits only for another live flag, and an offered flag that waits for nothing has
       ``AWVALID``
     - by construction
     - invariant
   * - Every parked flag can still leave (from every reachable state a state with no flag is reachable)
     - liveness
     - quiet-state invariant
   * - No deadlock
     - checked
     - checked

In the pipeline model the liveness property is replaced by an invariant: when nothing is in flight,
every parked flag has a zero counter. From any state the host can stay idle and the fabric can answer
every write, so the pipeline drains to such a state, and the two release invariants then let the
chain of flags leave one by one. We also ran the liveness property itself once, on a copy of the
pipeline model. It found no error at three writes in flight (560,580 states, 54 s) or at four
(2,295,304 states, 361 s). The second run is over the time limit, so ``make`` keeps the invariant.

The pipeline model also has covers, and ``make`` fails if one of them is never reached. They show
that the model reaches the cases of design review findings R1 and R4 and the chain of one stream: a B
matched one cycle behind its close, a B counted one cycle ahead of it, the epoch's last B two cycles
behind it, an update waiting behind a close, the B input stalled behind closes, four B responses in
one cycle, one update spanning three epochs, one update completing two flags, a successor loaded at
its port while its predecessor is offered, and a successor selected while its predecessor waits in
its port's slot.

What changed
------------

The specification now classifies a flag-class write with its W beat and counts a bulk write in its
epoch with its W beat, and the release scheduler picks among the ready flags round-robin per port.
The models were changed to match:

- In the message model the host AW only queues the write. The bulk epoch and issue count, the close
  and the flag entry are all taken at the W beat. The order check moved from marks set at the flag's
  entry to counts taken at the host AW, because a flag no longer has an entry at its AW.
- The first version's decisions M1 and M2 took the epoch and the close at the host AW, and its
  seeded counterexample 4 (epoch taken at the W beat) is now the specified path. It is replaced by
  the reverse mix, a close at the host AW with the bulk epoch at the W beat.
- The pipeline model used to release the stream's oldest flag as soon as its counter was zero. It
  now selects any ready flag or none, follows the flag to its port and checks the order at the AW
  handshake, with the one-edge link between a predecessor's handshake and its successor's
  ``AWVALID``.
- The message model dispatches a flag straight into its port's slot, as the scheduler does, instead
  of presenting it first.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 3,019,184
     - 12,805,424
     - 41 s
     - no error
   * - pipeline
     - 2,295,304
     - 7,295,664
     - 81 s
     - no error, every cover reached

Times are with four threads. A run fails on any error, a missing pass line, a cover never reached or
the 300 s time limit. With the decisions below both models pass. Taking both the bulk epoch and the
close at the W beat, in W order, is safe at this size. The specification's close bypass (the close
enters its key in the match stage) and its forwarding are both needed and are enough, and the
one-edge link keeps the AW handshakes of a stream in order. ``make -C model seeded`` takes about a
minute.

Counterexamples
---------------

Each of these was found by the checker on a copy of a model with one fault seeded.
``make -C model seeded`` rebuilds the six faulty copies under ``build/model`` and passes only if
each one fails with its own message.

1. Successor dispatched ahead of its predecessor (seeded, ``early_select``). The dispatch rule drops
   the wait for the predecessor, and the checker reports the liveness property violated. The case
   behind it: a flag and an interrupt of one stream for the same port are both ready, the interrupt
   is dispatched first and takes the port's flag slot, and it waits for the flag's AW handshake. The
   flag cannot enter the port because the slot is full, so neither ever leaves. Decision M4 removes
   it.
2. Key entered a stage late (design review R1, seeded, ``late_key``). Two bulk writes of epoch 1 get
   their B handshakes in one cycle, and the flag closing epoch 1 is classified the next cycle. Its
   close enters the match stage one cycle ahead of the merged update. With the key written only when
   the counter is created, the update finds no key, goes to the open count, and the epoch check
   fails ("B of a closed epoch reaches the acknowledge count"). In the design the flag would never
   leave.
3. No forwarding (seeded, ``no_forward``). A flag closes epoch 0, and one cycle later a second flag
   closes epoch 1. The second close reads the acknowledge table in the cycle the first close writes
   it, gets the old row, and finds epoch 0 where it expects epoch 1.
4. Close taken at the flag's host AW (seeded, ``close_at_aw``). The host sends a bulk AW and then a
   flag AW of the stream, both before the bulk write's W beat. The flag closes epoch 0 with an issue
   count of zero, and the bulk write is counted in epoch 1 when its W beat arrives. The flag's
   counter is zero, so it is dispatched and leaves while the bulk write is still outstanding ("flag
   leaves before an earlier bulk write of its stream has its B"). Decisions M1 and M2 remove it.
5. Close slower than a round trip (seeded, ``slow_close``). A flag's W beat, then a bulk write's W
   beat, its fabric AW and its B, all before the flag's close reaches the count pipeline. The B
   carries epoch 1 while the table still holds epoch 0.
6. Successor's AW before its predecessor's handshake (seeded, ``early_awvalid``). The successor's
   ``AWVALID`` is set at its load unless its predecessor sits in another port's AW register. Two
   flags of one stream with empty epochs are selected in consecutive cycles. The first port's AW
   register is busy, so the first flag waits in that port's slot, and the second is loaded at an idle
   port with ``AWVALID`` high and takes its AW handshake first ("flag-class writes of a stream leave
   out of arrival order"). Decision M6 removes it.

Decisions
---------

The specification leaves these open, or states them in a form that the models had to pin down. The
models take the choices below, and the RTL must take the same ones or check the difference again.

Count pipeline and merger:

- P1. The merger's update holds a B count per epoch (up to four epochs of one stream). Whether an
  epoch is open or parked is decided in the match stage, by looking up its key. At most one epoch of an
  update can be without a key. A second one is an error and should be an assertion in the RTL.
- P2. A close writes its key in the match stage, and the next cycle's match sees it. The counter value
  (issue count less the forwarded acknowledge count) is written in stage 5. A B that matched while
  the counter was being created decrements it in its own stage 5, one cycle later.
- P3. Flag counters are registers, read, decremented and written back within stage 5, so they need no
  forwarding of their own.
- P4. The counter is computed modulo the acknowledge count's width (10 bits) from the low bits of the
  16-bit issue count. This is exact because fewer than 1024 writes of a stream are outstanding.
- P5. Forwarding is one deep. The operation in stage 5 forwards to the next one only if it wrote the
  table in the previous cycle. A close forwards its own write (count 0, next epoch) like an update.
- P6. A close checks that the table holds the epoch it closes. A mismatch is an error.
- P7. Closes have priority, and the model holds a merged update that loses the slot in a one-entry
  queue ahead of the match stage and stalls the B input (``bready`` low) for a cycle in which a close
  arrives while the queue is full. The RTL must choose the queue depth. Every cycle a completing B
  waits there delays its flag by one cycle.

Release scheduler and egress:

- M1. The issue count and the epoch of a bulk write are taken when its last W beat is in the write
  buffer, in W order, and the epoch travels with the write to its slot and tag.
- M2. A flag-class write closes its epoch, takes its flag entry and forms its close when the
  classifier takes its W beat. Its data-valid bit may be set before or after the close arrives.
  Taking the close at the host AW while bulk writes are counted at their W beat breaks order
  (counterexample 4).
- M3. When a flag's AW handshake happens, every flag that names it as predecessor drops that wait,
  whether it is still parked, selected or at a port. Its entry can then be reused at once. A flag
  still waiting must not carry a predecessor entry that has since been freed, because the egress
  would then wait for the entry's new owner.
- M4. A flag is dispatched only when its predecessor has been dispatched into its port's slot or
  has left. Dispatching it earlier lets it take a shared port first (counterexample 1). With this
  rule, a flag at a port waits only for a flag that is itself at a port or gone, so a chain of held
  flags always ends at one that can leave.
- M5. The model assumes that no B of a later epoch reaches the count pipeline before the close of the
  epoch before it (counterexample 5). The RTL meets this with a fixed close latency from the
  classifier's take that is shorter than the shortest round trip, and the specification gives both
  figures.
- M6. A successor's ``AWVALID`` rises only from its predecessor's AW handshake (in the same cycle,
  which gives the one-edge link) or at its load when the predecessor has already left. Comparing
  the predecessor entry with the AW registers of the other ports is not enough on its own, because
  the predecessor may still be on its way from the flag store or waiting in its port's slot behind
  a busy AW register (counterexample 6). The successor must keep waiting for the predecessor's
  handshake wherever the predecessor is.

Bench cases
-----------

These are for the corners run (``+test=corners``). Internal timing cannot be forced from the ports, so
each case sweeps the host timing over a range of cycles around the critical point.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - same-port pair
     - Bulk write, flag and interrupt of one stream, flag and interrupt to the same port, completed by
       one B. Hold that port's AWREADY low for 20 cycles from the B, then release it.
     - Flag AW then interrupt AW on that port, no hang.
   * - close next to the last B (R1)
     - Two bulk writes of stream S to different ports. The fabric returns both B responses in the same
       cycle. The flag of S is sent from 6 cycles before to 6 cycles after that cycle, one run per
       offset.
     - The flag leaves after both B handshakes, within 10 cycles of the later one when it is the last,
       and the next flag of S leaves after it.
   * - two closes back to back
     - Bulk write of S, then flag and interrupt of S in consecutive host cycles, with the bulk B in a
       swept cycle around the two closes.
     - Both leave in order after the B, no error logged.
   * - update behind closes
     - Four bulk writes of S, one per port, B responses in one cycle, while flags of four other streams
       arrive in the cycles around them. Then a flag of S.
     - Flag of S leaves after all four B responses. Record any bready stall.
   * - AW ahead of W
     - Bulk AW of S with W held back, then a flag AW of S, then both W beats.
     - The flag waits for the bulk write's B.
   * - fast B after a flag
     - Flag of S, then a bulk write of S, with the fabric answering at its minimum latency.
     - No error logged, the flag leaves without waiting for the later write.
   * - predecessor held at a busy port
     - Flag of S to port P and interrupt of S to port Q, both with empty epochs. Keep a bulk AW waiting
       on P with its AWREADY low from before the flag's release for a swept 0 to 6 cycles.
     - The interrupt's AW handshake comes after the flag's, at the earliest one edge later.

What the models leave out
-------------------------

- Both models have one stream, so keys of different streams, flag entries shared between streams,
  the turn between ports and the limit of four consecutive closes are not checked.
- Tags are abstract. The outstanding bits, duplicate and unknown B responses (R5), error responses and
  tag reuse are not modelled.
- The epoch check in the model compares the whole epoch number, not six bits of it.
- In the message model a host write is one beat, and the issue and epoch tables update at once at
  the W beat. Their own update loop with forwarding is not modelled, and neither are rejected writes.
- The message model's host keeps at most two flag-class writes in flight, so a W beat stalled by a
  full flag store is never reached.
- The pipeline model's release side is not synchronized with its count pipeline, so the 10-cycle
  release bound and the edge numbers of a chain are not checked. Each flag has a port of its own,
  which covers the one-edge link between ports. The two-edge path of a successor on its
  predecessor's port, the two flag slots per port, an AW register overwritten behind an invalid AW,
  flag data and the flag store read are not modelled.
- The pipeline model has no flag-class B responses.
- Liveness means that every flag can still leave. It is not a proof that it will under a fair
  fabric and scheduler.
- No seeded copy keeps a stale predecessor entry (the fault behind decision M3), so M3 rests on the
  reasoning above.
- Host B responses, resets and the register port are outside both models.
