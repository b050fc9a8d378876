Protocol models
===============

We check the line slot protocol of the interface specification (sections
Line slots, Fragment check, Snoop bound and Resets) with two Murphi models
before its RTL is written. Both hold one lane and one set of two ways, the
smallest size at which two requests for one set collide, and every line
address in them maps to that set. ``make model`` builds and runs both with
rumur. Generated C and binaries go to ``build/model``.

.. list-table::
   :header-rows: 1

   * - model
     - level
     - contains
   * - ``model/sgw_messages.m``
     - messages, one step per message
     - host, tag array, ORT, one lane with two slots, two walks, fragment
       FIFO, one warm reset
   * - ``model/sgw_pipeline.m``
     - clk cycles
     - tag pipeline, allocation, response path, data and squash pipelines,
       lane squash unit, fragment FIFO and clk_q output register

Message model
-------------

Each rule is one message taken by its receiver, and a message that the
receiver's state does not expect is an error. Every message the top sends
to the lane (data, squash and release answer) may overtake another, except
that each of the three pipelines keeps its own order and messages for one
slot keep theirs.

The two walks have fixed lists, and their prefetchers guess sequential
lines:

- Walk 0 reads line 0 (two fragments, then a Segment descriptor to line 2)
  and line 2 (one fragment, last). At line 0 it prefetches lines 1 and 2, so
  line 1 becomes unneeded when the Segment descriptor is parsed.
- Walk 1 reads line 1 (one fragment, last) and prefetches line 2, which it
  never needs.

Two slots can therefore hold one line for two walks, and a demand can find
both ways taken by prefetches. The host returns data for any outstanding read
in any order, sends SnpInv to any line at any time and takes every response.
One warm reset can come at any point. After it the walks can be dispatched
again, and ``por_n`` is only the initial state.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - lanes, sets, ways
     - 1, 1, 2
     - 8, 32, 2
   * - walks (and engines)
     - 2
     - 128 (2)
   * - fragment FIFO
     - 3
     - at least 16
   * - response queue
     - 2
     - 8
   * - line request queue, release queue
     - 2, 2
     - 2, 4
   * - SnpInv per run
     - 2
     - unbounded
   * - warm resets per run
     - 1
     - unbounded

Checks:

- Ownership. A valid tag has a lane slot with the same address. A resident
  lane slot has a valid tag or a squash on its way. A pending or squashed
  ORT entry belongs to a valid tag and a pending lane slot. The top never
  allocates over a valid tag.
- Data. Lane data must carry the address of the read it answers, and must
  arrive for a pending slot. A RdShared is an error while the host still
  owes data for its tag.
- Order. Fragments leave in list order. A fragment whose copy of a line was
  taken by a snoop (a resident match at the tag compare) must never leave.
  A squash must name held slots, a release answer must meet a releasing
  slot, and it must say "squashed" exactly when a squash came first.
- Deadlock. From every state, a state must be reachable in which both walks
  have ended, the FIFO is empty and every snoop is answered (rumur
  ``liveness``).

Cover points confirm that each case is reached: a walk rewinds, a squash
hits a releasing slot, a release is answered squashed, a prefetch is released
for a demand, data arrives for an unneeded prefetch, a snoop hits a pending
slot, one snoop hits both ways, a read is reissued, owed data completes, an
allocation waits for an owed read, a reset comes with reads, responses and
acknowledgements owed, two slots hold one line, and the FIFO is full.

Pipeline model
--------------

One rule is one clk cycle. Its inputs are the host's snoop and data (only
at clk_h edges), ``cxl_rsp_ready``, one lane action (a line request for
either address in either way, a release, or one fragment of a resident slot)
and ``dma_ready`` (only at clk_q edges). The stages are those of the
architecture (section Units and pipeline), and only the stalls and bypasses
that it and the interface specification state are modelled.

.. list-table::
   :header-rows: 1

   * - cycle
     - snoop
     - data
     - release
   * - 0
     - port register (clk_h)
     - port register (clk_h)
     - top release queue
   * - 1
     - tag read, allocation bypass
     - ORT check
     - tag read
   * - 2
     - compare, ORT pending check
     - column copy
     - compare
   * - 3
     - clear (rechecks the entry read), squash register, response entry
     - lane capture, slot resident
     - clear, answer register
   * - 4
     - lane capture, slots and FIFO squashed
     -
     - lane capture, answer applied
   * - 7
     - ``sq_ack``
     -
     -
   * - 8
     - top capture, response entry freed
     -
     -
   * - 9 or 10
     - response register (next clk_h edge)
     -
     -

An allocation goes from the lane register through the grant, which waits
while the tag has a read outstanding or a squash of that slot is in flight
(from the clear until the acknowledgement is captured), to the tag and ORT
write. The write is held while a snoop is in its compare or clear stage, and
a snoop in its tag read cycle sees it through the bypass. Snoops enter the
tag pipeline ahead of waiting releases.

The lane allocates freely, so this model has no walks. The host's responses
define when a copy is given up. Each snoop records the copies that the host
had sent for its line before it, and when its response is taken, every copy
among them that was not released through the tag pipeline is marked given
up. This covers the slot, its data on the way and its held fragments.

Checks, besides those of the message model that apply:

- A fragment of a copy that was given up reaches the DMA port: error.
- Data and squash for one slot in one lane cycle, or a snoop and data for
  one tag at the ORT stage in one cycle: error (equal depth excludes both).
- Responses leave in snoop order (a snoop number checked at the port).
- Snoop bound: a snoop accepted with no snoop ahead of it reaches the
  response register within 16 clk cycles unless ``cxl_rsp_ready`` was low.
- Response queue overflow is an error.
- Bounded waits instead of liveness. A response waits at most 8 cycles for
  its acknowledgement, a release waits at most 8 cycles to enter the tag
  pipeline, and a granted allocation waits at most 8 cycles for its write.
  Everything else waits only on host data or on a ready.

Sizes: one set of two ways, two addresses, response queue 2, release
queue 2, fragment FIFO 2, two SnpInv and three line requests per run.

Results
-------

rumur v2025.02.02-1 (Debian package ``rumur``). Each model is generated
with ``rumur --threads 2 --deadlock-detection off``, compiled with
``cc -std=gnu11 -O2 -mcx16``, and run under a 300 s limit by ``make -C
model``, which fails on any error or on the limit.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``sgw_messages``
     - 4,730,628
     - 21,806,092
     - 140 s
     - no error, liveness proved
   * - ``sgw_pipeline``
     - 3,021,124
     - 8,339,018
     - 122 s
     - no error

Both rows come from one run of ``make -C model`` on two threads of a loaded
machine (4 min 36 s in all). Earlier runs of the same models took 108 to 135
s and 105 to 113 s. Before its fix, the message model stopped after
5,122,486 states (133 s) with counterexample 1. The pipeline model with the
first ready rule and a queue of one stopped after 8,673 states with
counterexample 2.

To confirm that the checks catch errors, we ran four mutants once, by hand.
None is kept. The state count at an error depends on thread timing.

.. list-table::
   :header-rows: 1

   * - mutant
     - error found
   * - allocation does not wait for an owed read
     - tag reused while its read is outstanding (1,364 states)
   * - owed data is sent to the lane
     - data for a slot that is not pending (310 states)
   * - clear does not recheck the entry it read
     - squash of a slot the lane does not hold (65,202 states)
   * - data path one stage longer than the squash path
     - data and squash for one slot in one cycle (17,530 states)

Counterexamples
---------------

1. Fragment FIFO deadlock (message model, liveness). The head of the FIFO
   is a held fragment whose line still has a descriptor to parse, and the
   entries behind it fill the FIFO.

   1. Walk 0 has line 0 in way 1 and walk 1 has line 1 in way 0.
   2. Walk 0 parses the first descriptor of line 0 and writes fragment 0
      (FIFO entry 0, held).
   3. Walk 1 parses line 1 and writes its fragment (entry 1, held).
   4. SnpInv to line 1 hits way 0 while it is resident. The squash marks
      entry 1 squashed, and walk 1 rewinds and refetches line 1 into way 0.
   5. Walk 1 parses line 1 again and writes entry 2. Its release is answered
      released and walk 1 ends.
   6. The FIFO (three entries) is full. Walk 0 cannot write its second
      fragment, so it never releases line 0. Entry 0 is never released, and
      the squashed entry behind it is never dropped.

   The trace that rumur gave also passes through a warm reset, which plays
   no part in the deadlock. The same state is reached at 16 entries when ``dma_ready`` is low long
   enough to fill the FIFO while an engine is in a line, and the entries
   freed at the head go to the other engine. Fix: a line starts only when
   the FIFO has room for every fragment that it can still give, counting
   the room that lines being parsed have reserved. The model reserves the
   line's own count (``FIFO_RESERVE``). The RTL reserves one entry for each
   descriptor left in the line, four at most. Testbench case: hold
   ``dma_ready`` low until the FIFO is full while both engines are in a
   line, with a SnpInv to one of their lines, then raise it. Every walk
   must end.

2. Response queue overflow (pipeline model, ``READY_RESERVES`` false,
   response queue of one). ``cxl_snp_ready`` looks only at the queue, while
   up to two snoops are between the port register and the clear.

   1. The lane requests line 0 in way 1, and the RdShared leaves (cycle 2).
   2. On one clk_h edge the host returns the data and sends SnpInv to line 0
      (cycle 3). ``cxl_rsp_ready`` stays low.
   3. On the next clk_h edge the queue is still empty, so a second SnpInv to
      line 0 is accepted (cycle 5).
   4. The first snoop reaches the clear, hits way 1 and takes the queue's
      only entry to wait for its acknowledgement (cycle 7).
   5. The second snoop reaches the clear with the queue full (cycle 9).

   Fix: ``cxl_snp_ready`` is low while the entries in use plus the snoops
   accepted and not yet in the queue reach the queue depth. Testbench case:
   hold ``cxl_rsp_ready`` low and send SnpInv on every clk_h cycle. No more
   than eight snoops may be accepted, and all are answered in order once
   ready rises.

Decisions
---------

The specification is silent on these points, and the models decide them as
follows:

- ``rst_n`` turns every pending or squashed ORT entry into owed. Owed data
  is dropped and frees its tag without a second RdShared, even for a
  squashed entry.
- ``rst_n`` drops the top's line request and release queues and everything
  on its way to the lane. A response that waited for an acknowledgement
  leaves with the hit bit it had.
- A squash acknowledgement names no snoop. The top matches it to the oldest
  response that is waiting, which is correct because squashes reach the
  lane in order.
- Data and a SnpInv accepted on the same clk_h edge are ordered data first.
  The data's ORT check is one cycle ahead of the snoop's compare, so the
  snoop finds the slot resident, squashes it and answers hit.
- The hit bit is decided at the clear. A resident match whose valid bit was
  cleared by a release just ahead of the snoop answers miss and sends no
  squash.
- "Between its tag read and its clear" is taken as the compare and clear
  stages. The tag read stage is covered by the bypass.
- A squash is in flight from the clear until the top captures its
  acknowledgement.
- A snoop enters the tag pipeline ahead of a waiting release.
- A squash applied in the cycle in which an engine writes a fragment of that
  slot marks the fragment squashed. A release of the slot decided in that
  cycle is not sent.
- The walk of a squashed releasing slot rewinds at the squash. It can
  refetch its line into the other way while the squashed slot waits for its
  release answer.
- A demand request can take only a resident prefetched line. A pending one
  keeps its way until its data has arrived.
- The prefetcher works for a walk only until the walk has parsed its
  current line. When the line's release is sent, the walk's prefetched lines
  that it will not parse are marked unneeded.

What the models leave out
-------------------------

Message model:

- ``por_n`` beyond the initial state, ``presetn``, APB, the dispatcher,
  walk admission and every descriptor error. Lines give fixed fragments.
- More than one lane, set or squashed lane per snoop. The response never
  waits for two acknowledgements.
- Timing. A snoop is accepted and compared in one step, so a snoop that is
  accepted but not yet compared at ``rst_n`` is not covered.
- More than two snoops or one warm reset in a run, the release limit of four
  (two slots never reach it) and ``CTRL.PREFETCH`` as a register. A prefetch
  rule may simply not fire.

Pipeline model:

- Walks, prefetch, warm reset and list order, which the message model
  covers. The lane releases any resident slot at any time.
- The request register. The RdShared leaves at the tag and ORT write.
- A separate cycle between lane capture and its action. The model merges
  the two on both paths, so their depths stay equal.
- Liveness. rumur proved fewer than 8,000 states a second on this model,
  which is far over the 300 s limit, so the bounded waits above stand in
  for it.
- More than two snoops and three line requests in a run, and the full
  queue and FIFO sizes.

Note that with a SnpInv to one set on every clk_h cycle, some snoop is always
in the compare or clear stage, so an allocation to that set waits until the
stream stops. The bounded snoop count hides this. It costs throughput and
cannot deadlock.
