Top line rate against the fragment rate goal
============================================

The workload run gives ``fragment_rate_pct`` 94.4 and ``line_rate_pct``
97.8 at commit 93c9187, against the locked goal of 100. Each workload line
holds four Data Blocks, so one fragment per clk_q cycle in all eight lanes
needs exactly one line per clk_h cycle at the CXL.cache port. The demand of
the workload therefore equals the port's capacity, with no margin.

Where the cycles go
-------------------

We traced the request arbiter in simulation, clk cycle by clk cycle, in the
workload window (a probe bound into the arbiter in a scratch build; nothing
of it is in the repository).

- No head of a lane queue ever waited on a pending tag, a squash in flight
  or a snoop to its set.
- Every RdShared slot that the port lost fell in a cycle in which no lane
  had a request queued at the top. The path from a lane's request pin to the
  allocation stage is nine clk cycles.
- The allocation stage moves at most every second clk cycle, which is one
  line per clk_h and leaves no spare rate to make up a lost slot.
- The slowest lane (lane 6) also sent the fewest requests. With the fastest
  arbiter tried it received the most lines and was still the slowest lane,
  so its loss is not the arbiter's share alone.

Arbiters tried
--------------

All in a scratch copy, none placed or committed:

=================================================  =========  =========  ===========
variant                                            fragment   line       bench
=================================================  =========  =========  ===========
committed RTL                                      94.4       97.8       11 of 11
lanes with both queue entries full served first    95.5       98.6       11 of 11
no wait for the head's registered busy bit         93.8       98.0       workload
full-queue priority and no wait for the busy bit   97.5       99.1       11 of 11
=================================================  =========  =========  ===========

Dropping the wait for the head's busy bit is not legal: in a new head's
first cycle the ORT's registered busy bit still belongs to the entry's
previous slot, so a tag with a read owed from before a warm reset could be
allocated again. The bench passing does not show it safe.

Result
------

Arbiter latency and fairness are worth about three points, and no legal
variant reached 100. The goal stays open in ``signoff/pending``. What would
close it is a buffer of lines in each lane at the window's start (a deeper
prefetch), so that a lost port slot does not reach the fragment stream, or
port slots that are never lost. The full-queue priority, worth about one
point, was not placed and is not in the RTL.

Attempt 1: lane request depth
-----------------------------

The lost slots come from the lanes. With the probe in a scratch copy of the
committed RTL, in the 175 clk cycles of the workload window in which the
arbiter loaded no grant, 1,089 lane queues at the top were empty, and 864 of
those lanes had nothing queued inside either, so they had nothing more to
ask for. The plan (Throughput, Request depth) counts what a lane must keep
requested: 213 clk cycles from its allocation decision to the segment buffer
write, 13.3 lines at one line per 16 clk cycles, and two more in the queue
at the top, about 16 lines. Two lines ahead of each of the workload's eight
walks give exactly 16, and the lanes held 13.9 on average, because about one
prefetch in five was refused at a full set.

We gave the prefetcher three lines ahead of each walk in a scratch copy:
each hint source counts the lines it has handled in two bits instead of a
flag, and the engines and the release table hint up to three lines when the
segment holds more than twelve descriptors past the current one. Two more
variants limited the third line, to a set with both ways free or to a lane
with fewer than 16 lines pending.

=============================================  ========  ======  ======  ===========
prefetcher (workload run, scratch copy)        fragment  line    cycles  bench
=============================================  ========  ======  ======  ===========
committed RTL, two lines ahead                 94.4      97.8    3718    12 of 12
three lines ahead                              94.7      100.0   3782    9 of 12
third line only into an empty set              96.3      100.0   3966    9 of 12
third line only below 16 lines pending         93.5      100.0   3894    workload
three lines ahead, arbiter of attempt 2        90.3      100.0   3818    workload
=============================================  ========  ======  ======  ===========

The port no longer lost a slot, but the fragment rate did not follow, and
the run took longer. In the same probe window, three lines ahead against the
committed RTL:

- The extra requests waited in the lane's queue of four and the top's queue
  of two. A lane's own queue held requests without a credit in 823 to 1,102
  of 1,432 clk cycles (224 to 776 before), and lines pending per lane rose
  from 14.0 to 14.7 to 15.1 to 17.6, so a walk's next line came no sooner.
- The extra lines held their slots longer. Refused prefetches rose from 19
  to 37 per lane to 33 to 103, and demand requests retried up to 102 times
  per lane (45 before).
- The arbiter still shared the port unevenly, 82 to 93 lines per lane, and
  the lane with 82 set the figure.
- Walks of one lane drifted apart, so the first walk ended sooner and the
  window shrank from 358 to between 218 and 308 clk_q cycles.

Three runs fail with a third line ahead, each on the reference model's reach
of two lines past a line that the walk visits, which is the specification's
rule (the interface specification, Line slots)::

  BENCH FAIL RdShared tag 015 for line 000000040e06: no walk of lane 0 reaches that line (at 12786.000 ns)
  BENCH FAIL RdShared tag 00b for line 000000040448: no walk of lane 0 reaches that line (at 2459.000 ns)
  BENCH FAIL RdShared tag 1d5 for line 00000004556b: no walk of lane 7 reaches that line (at 17048.000 ns)

(snoops, hazards and collisions). The deeper
prefetcher was not kept, and the RTL is unchanged by this attempt. Mutants
and coverage were not run on these variants.

Attempt 2: arbitration
----------------------

We traced the arbiter again on the frozen RTL, lane by lane, over the
probe window of 1,432 clk cycles. Lane 6 had a ready head in 662 cycles,
more than any other lane, and its queue at the top was full in 648, yet it
was granted 82 lines against 86 to 88 for the others.

The cause is the ready register. The round robin computes a grant in every
cycle, but the grant is loaded only when the allocation stage takes, at most
every second cycle. The ready register dropped the lane that the round robin
picked in every cycle, loaded or not, so in a cycle without a load it
dropped the lane next in turn, which then missed its turn at the following
load. Which lanes lose depends on the pointer's phase against the loads, and
lane 6 lost most.

The fix masks the lane that holds the grant at the round robin's input,
from the registered grant, and takes the grant out of the ready register's
next state. In cell terms no register is added at the top or in the lane:
eight AND gates of registered inputs go in front of the grant, and the path
from the grant into the ready register goes away.

Two more changes were tried on top of it in the scratch copy and not placed:

- The busy-bit wait. A seen flag for each queue entry instead of each head
  lets the second entry of a lane count from the cycle after a pop, and is
  legal because that entry's busy bit is its own by then. It changed no
  figure (97.7 and 98.9), because a lane that was just granted is not
  picked again that soon.
- Full-queue priority, with a registered flag for lanes whose two entries
  are both ready. It gave 98.0 and 98.7 in 3690 cycles, but adds an OR of
  eight and a multiplexer in front of the grant, on a path that we could not
  time today.

=======================================  ===========  ======================
figure (workload run unless named)       frozen RTL   attempt 2
=======================================  ===========  ======================
fragment rate, slowest lane              94.4 (6)     97.7 (6)
line rate                                97.8         98.9
window                                   358 clk_q    350 clk_q
grants in the probe window, per lane     82 to 88     86 to 89
lines read, whole run                    1364         1364
cycles                                   3718         3714
snoop_rate run (recorded, not judged)    90.8         82.3
snoop_rate run, seed 3                   97.8         95.7
=======================================  ===========  ======================

Attempt 2 on top of attempt 1 gave 90.3 (the table of Attempt 1), so it
stands on the frozen prefetcher. The snoop_rate runs moved down while both
finished sooner (4026 to 3934 and 3894 to 3774 cycles). Their window ends
when the first walk ends, and a squash resets a walk to the start of its
line, so the figure moves with the walks' order.

Sign-off on the changed RTL, with ``--only lock,design,bench,mutants,coverage``:

=======  ==========  ================  =====================  ========================
level    bench       coverage          mutants, all           mutants, control
=======  ==========  ================  =====================  ========================
sgw      17 of 17    lines 100%,       27 of 30 (90%)         19 of 20 (95%)
                     branches 99.7%
lane     16 of 16    lines 100%,       27 of 30 (90%)         17 of 20 (85%)
                     branches 99.5%
=======  ==========  ================  =====================  ========================

With attempt 2, at the 66 grant loads of the probe window that found no
lane ready, 361 of the 433 lanes with an empty queue at the top had nothing
queued inside either, so the remaining 1.1% of the port is the request depth
of Attempt 1. The fragment rate goal stays open at 97.7.

The top was synthesized, placed and routed with this change on the flow of
the same commit, beside a twin built from the frozen RTL with the same lane
(the nineteenth routed top). Its flow gate gave setup +8.1 ps and hold
+38.7 ps at SS, +8.2 and +9.0 ps at FF, against +6.3, +23.0, +7.4 and
+5.2 ps for the twin, so the change is kept, and the top's tenth whole
sign-off run judges it (``runs/sgw-signoff.rst``).

The lock check was N/A above only because the scratch working copy had no
lock folder beside it; the sign-off runs of the repository ran it.

The plan's workload over seeds and layouts
------------------------------------------

The workload run drives the plan's workload: 64 walks, eight per lane, each
a first segment whose one Last Segment descriptor, at a random slot of its
line, points to a last segment of 480 Data Blocks (240 page-aligned
4096-byte blocks and 240 random ones), host data exactly 96 clk_h cycles
after each RdShared, every ready high and no snoops. It runs three batches
in a row, twice with the segments anywhere and once with the eight segments
of each lane starting in one set. Each batch's window runs from 3000 clk
cycles after the batch starts to 400 clk cycles before its first walk ends.
The run prints the worst batch of the slowest lane's fragment rate and of
the line rate, and fails below the floor of either.

The 95.1% stated before was the lowest of seeds 1 to 8 and did not hold,
since 169 of the 1,024 seeds below have a batch under it. We ran the
workload at seeds 1 to 1024 on commit 35c4391, whose RTL is that of commit
5c3ad8b, the twenty-second layout's::

  make workload-seeds WORKLOAD_SEEDS="$(seq -s ' ' 1 1024)"

That gave 3,072 batches, 2,048 with the segments anywhere and 1,024 with
the segments of each lane in one set, and every run passed. The table of
every batch is ``runs/workload-draws.txt``, and it ends in the spread::

  all batches: slowest lane 87.98% to 99.89% (mean 97.52%) over 3072 batches, lowest at seed 275 batch 3 lane 5; line rate lowest 99.53% at seed 389 batch 3
  segments anywhere: slowest lane 93.23% to 99.89% (mean 98.07%) over 2048 batches, lowest at seed 864 batch 2 lane 6; line rate lowest 100.00% at seed 1 batch 1
  segments in one set: slowest lane 87.98% to 99.15% (mean 96.41%) over 1024 batches, lowest at seed 275 batch 3 lane 5; line rate lowest 99.53% at seed 389 batch 3

In percent, for the slowest lane of each batch:

========================  =======  ======  =======  =====  =================
segments                  batches  lowest  highest  mean   line rate, lowest
========================  =======  ======  =======  =====  =================
anywhere                  2,048    93.23   99.89    98.07  100.00
of each lane in one set   1,024    87.98   99.15    96.41  99.53
========================  =======  ======  =======  =====  =================

- The lowest batch is the third of seed 275, with lane 5 at 87.98%. It lies
  three points under the next, the third of seed 539 with lane 0 at 90.98%,
  and 7 of the 1,024 one-set batches fell under 92%. With the segments
  anywhere the lowest is the second batch of seed 864, with lane 6 at
  93.23%.
- The line rate fell under 100% in 248 one-set batches and in no batch with
  the segments anywhere. The lowest is 99.53% in the third batch of seed 389
  (5,249 lines in 5,274 clk_h cycles).
- We state 87.5% for the slowest lane and 99.4% for the line rate, 0.48 and
  0.13 points under the lowest. The one-set batches have a long tail, so far
  more draws may still go lower.
- The run's floors are 87.5% and 99.4%. Each was seen to fail once, in a
  scratch copy of commit 35c4391 with the floor raised above a seed's
  figure (97.0% at seed 1, 99.6% at seed 389)::

    BENCH FAIL workload: slowest lane at 96.62%, under the floor of 97.0% (at 40458.000 ns)
    BENCH FAIL workload: line rate at 99.53%, under the floor of 99.6% (at 40648.000 ns)

- The sign-off bench runs the workload at seed 1, whose worst batch is
  96.62% (``bench_fragment_rate_pct`` 96.6).
- The RTL of release 1.1 gives the same figures at seeds 275 and 389 with
  this bench. Other seeds were not run on it.

What limits the slowest lane
----------------------------

We probed the 20 lowest batches, ten of each layout, in a scratch copy of
commit b2ca9b2 (the RTL and bench of commit 35c4391 but for the floors)
with counters in the lane, the request arbiter and the bench's host model.
Nothing of it is in the repository, and each of the 39 seeds probed gave
the window lines of the run above. Over each batch's window the slowest
lane was compared with the other seven lanes of its batch, and all 20 show
the same chain.

- The lane's slot table is crowded. Each running walk wants its current
  line and the two after it, and the table has two ways in each of 32 sets.
  At every clk_q cycle the bench counted, from its model of the walks, the
  most lines that the lane's walks wanted in one set. The mean of that count
  was 2.94 to 3.54 for the slowest lane, the highest of its batch in 19 of
  the 20, against a median of 2.32 to 2.62 for the other lanes.
- Its line requests find their set full. A demand for a walk's current line
  was refused at a full set 537 to 975 times in the window (retries
  included), the most of its batch in all 20, against a median of 37 to 195.
  Prefetches were refused at a full set 231 to 405 times (72 to 144), and 16
  to 29 prefetched lines were evicted for a demand (1 to 11), each of which
  its walk must read again.
- The lane therefore takes 0.2561 to 0.2634 lines a fragment (0.2511 to
  0.2555 for the median lane). While its allocations wait, its queue at the
  top runs empty, longer than the median lane's in all 20 batches and more
  than twice as long in 17. The port runs at or near one line every clk_h
  cycle, so the other lanes take the slots that it leaves, and it was
  granted 18 to 55 lines fewer in the window than the best-served lane of
  its batch (596 to 690).
- Its engines then wait for lines. An engine was free with no line ready in
  42% to 63% of the clk cycles (3% to 42% for the median lane), and the
  fragment FIFO runs down. The lane lost 149 to 309 clk_q slots in 31 to 66
  gaps, none longer than 37 clk_q cycles. At 78% of the lost slots the
  fragment at the FIFO's head waited for its line's release to come back,
  and at the rest the FIFO was empty.

With the segments of a lane in one set, the lane's eight walks start in the
same set and crowd more often. Over the 39 probed seeds, the crowding mean
was 2.66 in the one-set batches against 2.48 with the segments anywhere,
and demands were refused at a full set 231 times per lane against about
155. All 19 batches under 93.23%, the lowest with the segments anywhere,
are one-set batches.

The line rate falls short where the port loses RdShared slots. In the three
lowest batches (seeds 389, 316 and 755, third batch) the 25, 22 and 21 lines
missing from the window are exactly the clk_h cycles without a RdShared 96
clk_h cycles earlier. Over that earlier stretch of seed 389 the arbiter
found no eligible lane at 202 grant loads. At 16 of them every queue at the
top was empty, at 101 a head's tag was still marked busy, and at 109 a head
was in its first cycle (one load can count under both).

Not measured or not tried:

- No change to the RTL was tried, because the RTL is frozen while the
  layout is rebuilt. The probe ran on the RTL only, not on a netlist.
- The crowding count comes from the bench's model of each walk, not from
  the slot table's own state.
- Batches other than the 20 lowest and the three lowest line rates were not
  looked at lane by lane, and no draws other than the bench's seeds were
  run.
- Why a head's tag was still busy at those grant loads was not traced.

The fragment rate goal stays open at 87.5% against 100%, with the line rate
at 99.4%.
