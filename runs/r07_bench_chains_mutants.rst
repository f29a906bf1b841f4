Bench: chain bound and surviving mutants
========================================

Run r07 changed only the testbench and the interface, and ran the sign-off
command's function checks (``lock``, ``design``, ``bench``, ``mutants``,
``coverage``) and gate simulation on the RTL frozen at 097d96c. No layout
stage ran.

Chain bound
-----------

The interface counted earlier flag-class writes of the same stream,
completed by the same B, as free of contention. AW handshakes of one stream
are serialized and the first leaves at edge 8, so the fourth write of such a
chain came at edge 11 (12 on one port) against the bound of 10, and the
interface called this a limit of the design. The interface now treats a
flag-class write that waits for an earlier one of its own stream as in
contention with it. The 10-cycle bound applies to the head of a chain, and
every later write is held to its edge after its predecessor's handshake.

The bench now checks every link of a chain instead of the sum from the B.
Its first version applied the stated same-port case (the two writes before
it on its port, neither of them the head) at every position and failed at
once on ports X, P, P, Y, P, P::

  ERROR 3676.676 ns edge 3126: write 6 of a chain on ports 3,1,1,2,1,1:
  AWVALID 2 edges after its predecessor's handshake, the interface gives 1
  %Error: wou_tb_tests.svh:342: Assertion failed in wou_tb.check_link

The sixth write finds both flag places of port P still held, by the fifth
and by the third. The third was loaded at the second's handshake on the
same port, and the specification states that such a write holds its place
a cycle longer. We ran every chain of six writes over three ports
(729) and of eight writes with the first on port 0 (2,187), and 1,500
random chains of twelve writes over four ports. No link took more than two
edges, and every two-edge link is covered by one of two cases: the two
writes before it on its port, neither of them the head, or the write before
it and the third and fourth before it on its port, the fourth not being the
head. The interface states both, and the first four writes keep the edges
of its table (8, 9, 10, and 11 or 12). The figures are:

- ``flag_release_max_cycles``: 8, over chain heads and lone flags (goal
  10).
- ``flag_chain_link_max_edges``: 1, over one-edge links (pass 1).
- ``flag_chain_same_port_link_max_edges``: 2, over links that may take two
  edges (pass 2).

The ``flag_latency`` run checks 428 links in chains of one to eight writes,
including X, P, P, Y, P, P and 16 random chains of eight, and a slow link
stops it with ``$error``.

Surviving mutants
-----------------

The last sign-off runs caught 26 of 30 mutants and 18 of 20 in control
logic. The same draw on this branch's first commit (87f31eb) left six
survivors. Three now have a test that catches them:

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 20

   * - mutant
     - change
     - new test
     - caught by
   * - 103
     - ``wou_release.sv`` line 163: the zero flag of flag store entry 22
       is loaded only in cycles without a decrement, so it is set a cycle
       after the counter reaches zero
     - lone flags of 64 streams parked in every entry of the flag store
       and released one at a time, each held to edge 8
     - ``flag_latency``: lone flag 22 at edge 9
   * - 101
     - ``wou_ingress.sv`` line 320: bit 6 of the host beat counter stuck
       at 0, so a burst of more than 64 beats never ends
     - bursts of 65, 128 and 256 beats across 4 KB boundaries, each
       followed by a flag of its stream
     - ``corners``: no progress while draining
   * - 28
     - ``wou_header_queue.sv`` line 51: the grant to port 3 is lost when
       the pop arbiter last served port 0 and port 3 is the third port
       after it, so port 3 waits while port 0 has headers
     - 64-byte writes alternating between each of the six pairs of ports,
       each pair held to 990 beats in per 1,000 cycles
     - ``flag_heavy``: ports 0 and 3 at 534

The other three change nothing that reaches a port, and they stay:

- 12 inverts one write mask pin of port 3's tag table macro. In the
  mutated netlist the inverted pin is bit 56, which is bit 24 of an odd
  tag's entry, a spare bit written 0 (document "Write ordering unit design
  specification", section "Tag entry"). The read keeps only bits 49:32 and
  17:0 of the row, so the bit is never read.
- 16 inverts the write clock of the write buffer's strobe macro, so each
  strobe row is written at the falling edge, half a cycle before the rising
  edge that would write it, with the same row and data because every input
  of the unit is registered. A row is read only after its header has passed
  the three-stage header pipeline, and written again only after the slot
  has been freed one cycle after its last read, so no read falls between
  the two edges.
- 27 writes the epoch table on every count operation instead of only on a
  close. An operation that is not a close writes back its stream's current
  epoch, taken from the forwarding register when the operation before it
  had the same stream, so the table holds the same values.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (87f31eb)
     - after (this run)
   * - mutants caught, all
     - 26 of 30
     - 27 of 30
   * - mutants caught, control
     - 18 of 20
     - 20 of 20
   * - ``flag_release_max_cycles``
     - 10 (first three writes of a chain)
     - 8 (chain heads and lone flags)
   * - ``flag_chain_link_max_edges``
     -
     - 1
   * - ``flag_chain_same_port_link_max_edges``
     -
     - 2
   * - ``port_pair_min_beats_in_per_kcycle``
     -
     - 1000
   * - line and branch coverage
     - 100%, 98.7%
     - 100%, 98.7% (449 of 455 branches)
   * - bench runs on the RTL, together
     - 2.6 s
     - 2.4 to 2.6 s

Lines from ``make function`` (sign-off command, ``--only
lock,design,bench,mutants,coverage``)::

  PASS  bench        14 of 14 items passed, 156 s
  PASS  coverage     3 of 3 items passed, 190 s
  PASS  mutants      2 of 2 items passed, 268 s
        note: survivor 12 (all): rtl/wou_sram_64x64.sv:13: ...
        note: survivor 16 (all): rtl/wou_sram_128x64.sv:13: ...
        note: survivor 27 (all): rtl/wou_issue_tables.sv:94: ...
  figures: ... bench_flag_release_max_cycles=8
  bench_flag_chain_link_max_edges=1
  bench_flag_chain_same_port_link_max_edges=2 ...
  mutants_percent=90 control_mutants_percent=100

and from the narrower run with ``-v``::

  pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``make bench`` passed (``bench`` 14 of 14, 163 s). A narrower run with
``--only lock,design,gatesim`` on the synthesized and final netlists of the
r06 layout passed all 20 items from three random starts and from all ones
in 242 s. The longest run there is ``flag_heavy`` on the final netlist at
9.4 s, because its six port pairs add about 17,000 cycles.

Not run
-------

The layout and the whole sign-off did not run. The figure
``bench_flag_release_max_cycles`` falls from 10 to 8 and four bench figures
are new, so the sign-off command's ``record`` check needs
``runs/signoff.csv`` renewed before the next whole run.
