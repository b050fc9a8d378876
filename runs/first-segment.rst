First segment run
=================

The run ``+test=first_segment`` gives every lane two walks at a time whose
unbounded first segment has two to four lines, from every head index, and
ends with a Segment descriptor, a Last Segment descriptor or the walk's total
length. A walk of a long bounded segment runs beside them in each lane. Three
rounds make 72 walks. The next segment of each list lies 64 lines on, so the
lines just past a first segment belong to no walk.

Old rule
--------

The run was written when ``doc/interface.rst`` (Line slots) asked the
prefetcher to keep out of a walk's first segment, so that each of its lines
was read only after the line before it had reached the lane. It failed on
every walk and stayed out of the sign-off bench as ``bench_check:first_segment``.
``make directed`` (seed 1) gave, as the pending list recorded it: the first
miss is RdShared tag 004 of line 0x4_00c2 on clk_h edge 116 (181 ns) for
lane 0, walk 1 (head index 1, four lines), while line 0x4_00c1 before it had
not reached the lane.

Corrected rule
--------------

Commit 16c1968 corrected Line slots: inside the first segment the prefetcher
keeps the same two-line lead as in a bounded segment, the lead counts from
the current line whether or not its read is still pending, and up to two
lines past the segment's last line can be read and are released unparsed
once resident. The model checks this on every RdShared of the run:

- A line of the first segment, or one just past it, is read only when it
  lies at most two lines ahead of the first line of the segment that has not
  reached the lane. The walk cannot have passed that line, so it bounds the
  current line from above.
- No line more than two past the segment's last line is read, unless the
  list goes on there.
- After each round, once reads have settled, a SnpInv of every line that the
  lane read in or just past a first segment must miss. The lines were parsed
  and released, or released unparsed past the end.

The bound is set by ``+first_segment_lead`` (2 unless given), which exists to
show that the check fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - run (simulator, seed 1)
     - rule
     - result
   * - ``make directed`` before the correction
     - on demand only
     - fails on every walk, first at tag 004 of line 0x4_00c2, edge 116
   * - ``make sim-run RUN='+test=first_segment'``
     - two-line lead
     - BENCH PASS, 72 walks, 257 snoops, no hit
   * - ``make sim-run RUN='+test=first_segment +first_segment_lead=1'``
     - one-line lead
     - fails, first at tag 005 of line 0x4_00c3, edge 119
   * - scratch copy of the bench that holds each walk's last first segment
       line in round 0 and snoops the lines past the end before releasing it
     - lines past the end must miss
     - fails, first on line 0x4_0002: hit 1, expected 0

The one-line bound fails both ways, on a line ahead and on a line past the
end::

  BENCH FAIL first segment: RdShared tag 005 of line 0000000400c3 on clk_h edge 119, lane 0 walk 1 (first segment 1 4 3 1), 2 lines ahead of line 0000000400c1, which has not reached the lane (first segment 0000000400c0 to 0000000400c3, lead 1) (at 186.000 ns)
  BENCH FAIL first segment: RdShared tag 0c8 of line 000000040543 on clk_h edge 149, lane 3 walk 9 (first segment 3 2 3 0), 2 lines past the first segment (000000040540 to 000000040541, lead 1), which the walk leaves elsewhere (at 233.000 ns)

In the scratch copy the lines past the end are still held unparsed while the
walk waits for its last line, and the snoops hit::

  BENCH FAIL snoop of line 000000040002 answered hit 1, expected 0 (at 862.000 ns)

Sign-off bench
--------------

The bench may have twelve runs and already has twelve, so the case closes the
``descriptors`` run instead of taking a run of its own (BENCH PASS in the
simulator, 106 walks). ``+test=first_segment`` still runs it alone. The
directed list in ``tools/sim.mk`` is empty and the pending row is gone.
Bench, mutants and coverage pass at both levels with the case in
(``signoff run ... --only lock,design,bench,mutants,coverage`` into
``build/signoff/sgw.function.final`` and ``lane.function.final``, commit
18c7bce; ``runs/mutants.rst``).

Not covered
-----------

- The current line is bounded by the data at the host port, not by the
  parse, so a prefetcher one line deeper shows only where it asks for the
  third line while the line before it is still outstanding. The bound was
  not tried against such an RTL.
- The release check has no time bound of its own. It snoops after 40 quiet
  clk_h cycles, when a line that is still held would hit.
