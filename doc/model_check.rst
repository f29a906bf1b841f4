Model checking of the ordering protocol
=======================================

We check the epoch ordering protocol with two Murphi models before its RTL is written. The message
model (``model/messages.m``) covers the whole path of one stream from host AW to the flag's fabric AW,
with every message allowed to arrive in any order the interfaces permit. The pipeline model
(``model/pipeline.m``) covers the count pipeline cycle by cycle, from the fabric B handshake to the
release of the flag, with its tables and only the stalls and bypasses of the architecture plan
("Ordering by epochs" and "Release path and its budget"). ``make -C model`` (or ``make model`` at the
top) checks both. It is not part of CI.

Both models are small enough to finish in under five minutes. Any sequence they miss is a sequence
that needs more writes, flags, ports or streams than listed below.

Message model
-------------

The host sends bulk and flag-class writes on one stream in arrival order. The AW of a host write is
classified at once, and its W beat follows later in AW order, so the AW channel can run two writes
ahead of W. A bulk write moves to the write buffer when its W beat arrives and is issued on its port
in any order. B responses return in any order on any port. A flag-class AW closes the open epoch,
takes a flag entry and sends its close to the count pipeline, and its W beat later sets the entry's
data-valid bit. The release scheduler selects a flag, the port takes it into its one flag slot, and
the flag's AW handshake takes a tag on its port like a bulk write. A B of a flag-class write frees
its tag and changes no count.

Every step the model does not expect is an error: a B whose epoch is neither open nor held by a flag
counter, a close of an epoch that is not open, a close or W beat for an entry in the wrong state.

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
   * - host writes waiting for W
     - 2
     - skid buffers
   * - flag entries and counters
     - 2
     - 64
   * - epoch numbers
     - modulo 4
     - 8 bits
   * - issue and acknowledge counts
     - modulo 8
     - 16 and 10 bits
   * - flag data
     - 1 bit
     - 16 bytes

The counts wrap freely, because the host can send any number of bulk writes in one epoch. At most
five bulk writes of the stream are outstanding at once, so a modulus of 8 must never be confused.

Pipeline model
--------------

The pipeline model has one stream and follows the stage table of the plan.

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
   * - 6
     - release of the stream's oldest flag when its registered counter is zero

The environment chooses every cycle whether the host sends nothing, a bulk write or a flag, and which
outstanding writes get their B handshake (any number up to four). A close reaches the pipeline input
the cycle after its flag is classified, and a write gets its B at the earliest in the cycle after it
is classified. This stands for the plan's fixed close latency, which is shorter than any write's round
trip.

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
     - not stated in the plan
   * - epoch numbers
     - modulo 4
     - 8 bits
   * - issue and acknowledge counts
     - modulo 8
     - 16 and 10 bits

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - messages
     - pipeline
   * - A flag leaves only after every earlier bulk write of its stream has its B (order)
     - at the flag's AW
     - at release
   * - Flag-class writes of a stream leave in arrival order (order)
     - at the flag's AW
     - by construction
   * - A released flag carries its own data (data)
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
   * - Every parked flag can still leave (from every reachable state a state with no flag is reachable)
     - liveness
     - quiet-state invariant
   * - No deadlock
     - checked
     - checked

In the pipeline model the liveness property is replaced by an invariant: when nothing is in flight,
every parked flag has a zero counter. From any state the host can stay idle and the fabric can answer
every write, so the pipeline drains to such a state. We checked the liveness property itself once on
the pipeline model at three writes in flight (132,248 states, 28 s, no error). At four writes it ran
past five minutes.

The pipeline model also has covers, and ``make`` fails if one of them is never reached. They show
that the model reaches the cases of design review finding R1 and R4: a B matched one cycle behind its
close, a B counted one cycle ahead of it, the epoch's last B two cycles behind it, an update waiting
behind a close, the B input stalled behind closes, four B responses in one cycle, one update spanning
three epochs, and one update completing two flags.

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
     - 5,153,248
     - 19,596,512
     - 81 s
     - no error
   * - pipeline
     - 1,252,560
     - 3,396,704
     - 117 s
     - no error, every cover reached

Times are with four threads. A run fails on any error, a missing pass line, a cover never reached or
the 300 s time limit (seen once with ``make -C model pipeline TIME_LIMIT=5``). With the decisions below
both models pass. The plan's stated bypass
(the close enters its key in the match stage) and its forwarding are both needed and are enough at
this size.

Counterexamples
---------------

Each of these was found by the checker, either while writing a model or on a copy with one fault
seeded. ``make -C model seeded`` rebuilds the five faulty copies under ``build/model`` and passes only
if each one fails with its own message.

1. Successor takes its port ahead of its predecessor. This was found on the first message model,
   which let a flag be selected once its predecessor had been selected. The host sends a flag and then an
   interrupt of one stream, both for port 1, with empty epochs, and both W beats arrive. Both are
   selected, port 1
   takes the interrupt into its flag slot, and the interrupt waits for the flag's AW handshake. The
   flag cannot enter port 1 because the slot is full, so neither ever leaves (liveness violated).
   Decision M4 below removes it.
2. Key entered a stage late (design review R1, seeded). Two bulk writes of epoch 1 get their B
   handshakes in one cycle, and the flag closing epoch 1 is classified the next cycle. Its close
   enters the match stage one cycle ahead of the merged update. With the key written only when the
   counter is created, the update finds no key, goes to the open count, and the epoch check fails
   ("B of a closed epoch reaches the acknowledge count"). In the design the flag would never leave.
3. No forwarding (seeded). A flag closes epoch 0, and one cycle later a second flag closes epoch 1.
   The second close reads the acknowledge table in the cycle the first close writes it, gets the old
   row, and finds epoch 0 where it expects epoch 1.
4. Epoch taken at the W beat (seeded). A bulk AW and then a flag AW of the stream are accepted before
   the bulk write's W beat. The bulk write takes epoch 1 when its data arrives, while the flag's close
   counted it in epoch 0. The flag's counter then waits for a B that will be counted elsewhere.
5. Close slower than a round trip (seeded). A flag AW, then a bulk AW, both W beats, the bulk write's
   fabric AW and its B, all before the flag's close reaches the count pipeline. The B carries epoch 1
   while the table still holds epoch 0.

Decisions
---------

The plan leaves these open. The models take the choices below, and the RTL must take the same ones
or check the difference again.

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
- P7. The plan gives closes priority but does not say where a merged update goes when a close takes
  the slot. The model holds it in a one-entry queue ahead of the match stage and stalls the B input
  (bready low) for a cycle in which a close arrives while the queue is full. The RTL must choose the
  queue depth. A same-stream B burst that meets closes of other streams can stall bready otherwise,
  and every cycle a completing B waits there delays its flag by one cycle.

Release scheduler and egress:

- M1. The issue count and the epoch of a bulk write are taken when its host AW is classified, and the
  epoch travels with the write to its slot. Taking them when the W beat arrives breaks order
  (counterexample 4).
- M2. The model sends the close at the flag's AW and sets the entry's data-valid bit when its W beat
  arrives. The interface of the completion block parks a flag only with its data. That is one of the
  orders the model allows, so it is covered.
- M3. When a flag's AW handshake happens, every flag that names it as predecessor drops that wait,
  whether it is still parked, presented or held at a port. Its entry can then be reused at once. A
  flag still presented by the release scheduler must not carry a predecessor entry that has since
  been freed, because the egress would then wait for the entry's new owner.
- M4. A flag is selected only when its predecessor is held at its port (taken by the egress) or has
  left, and each port presents one flag at a time. Selecting it once the predecessor is only selected
  lets it take a shared port first (counterexample 1). With this rule, a held flag waits only for a
  flag that is itself held or gone, so a chain of held flags always ends at one that can leave.
- M5. The model assumes that no B of a later epoch reaches the count pipeline before the close of the
  epoch before it (counterexample 5). The RTL meets this with a fixed close latency shorter than the
  shortest round trip, and the specification gives both figures.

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

What the models leave out
-------------------------

- Both models have one stream, so keys of different streams and flag entries shared between streams
  are not checked. A two-stream message model had not finished after 300 s (over 47 million states).
- Tags are abstract. The outstanding bits, duplicate and unknown B responses (R5), error responses and
  tag reuse are not modelled.
- The epoch check in the model compares the whole epoch number, not six bits of it.
- The pipeline model stops at the release. Stages 6 to 8, the port and the 10-cycle release bound are
  not modelled, and neither is flag data.
- The pipeline model has no flag-class B responses and no per-stream order beyond its one stream.
- Liveness means that every flag can still leave. It is not a proof that it will under a fair
  fabric.
- A copy of the message model that keeps a stale predecessor entry (the fault behind decision M3) ran
  past five minutes without a result. M3 rests on the reasoning above and not on a counterexample.
- Host B responses, rejected writes, resets and the register port are outside both models.
