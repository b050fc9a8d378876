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
