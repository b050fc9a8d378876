Surviving mutants
=================

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and the bench must catch 26 and 14 of them. The draw
comes from the text of each expression, so the request arbiter change of
commit 0bd328e left its numbers as they were in the fifth whole sign-off
runs (``runs/excerpts/lane-signoff-5.txt``, ``sgw-signoff-5.txt``). The
numbers below are those of the draw of signoff 1.6d with its default seed.

We first reran bench, mutants and coverage with ``--only`` on the RTL and
bench of commit 16c1968, and then again after the bench changes of this
pass. Coverage passed in all four runs.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - lane, bench of 16c1968 (``build/signoff/lane.function``)
     - 27 of 30 (15 proved equivalent)
     - 17 of 20 (95 proved equivalent)
     - 9, 20, 28; 91, 98, 106
   * - top, bench of 16c1968 (``build/signoff/sgw.function``)
     - 27 of 30
     - 19 of 20
     - 7, 16, 29; 108
   * - top, bench of b4871fc, first ``demand_turns`` layout
       (``build/signoff/sgw.function.new``)
     - 27 of 30
     - 19 of 20
     - 7, 16, 29; 108
   * - lane, bench of b4871fc
     - stopped during the mutants, once the top showed 7 surviving
     -
     -
   * - lane, bench of 18c7bce (``build/signoff/lane.function.final``)
     - 28 of 30 (15 proved equivalent)
     - 17 of 20 (95 proved equivalent)
     - 20, 28; 91, 98, 106
   * - top, bench of 18c7bce (``build/signoff/sgw.function.final``)
     - 28 of 30
     - 19 of 20
     - 16, 29; 108

The repairs at the ports (``runs/port-repairs.rst``) moved the top's draw:
the release registers were rewritten, so the earlier top 29 (a clear of
``por_release``) no longer exists, and the earlier top 108 is now top 107
with the same change. On the RTL and bench of commit 73b8e5e,
``--only lock,design,bench,mutants,coverage`` gave:

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - lane (``build/signoff/lane.function``)
     - 28 of 30
     - 17 of 20
     - 20, 28; 91, 98, 106
   * - top (``build/signoff/sgw.function``)
     - 29 of 30
     - 19 of 20
     - 16; 107

The twelve runs took 23.6 s together in Verilator at the top level in the
last run, against 17.7 s before, on a machine shared with another sign-off
run. The survivors that the fifth runs' answers caught (lane 22 and 110,
top 24, 91, 109 and 93) are still caught, by ``collisions`` and ``apb``.

Lane
----

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - verdict
     - case or argument
   * - 9
     - ``u_sched.u_demand_pick.group_equal[3]`` stuck at 1
     - caught
     - ``demand_turns`` (below)
   * - 20
     - ``u_frag_fifo.last_grant[1]`` stuck at 0
     - outside the specification
     - the order of fragments of different walks (below)
   * - 28
     - ``u_prefetch.slot_ready``, deposit term stuck at 1
     - equivalent
     - a slot is never ready in a cycle in which a deposit names it, so the
       deposit term never changes ``slot_ready``
   * - 91
     - engine 0, ``step == WAIT && desc_valid`` stuck at 1 (``length_zero``)
     - equivalent
     - the register is read only in UPDATE cycles, which follow its load
       cycle, and an UPDATE never lasts more than one cycle (the FIFO grants
       within three cycles, the next descriptor returns after three)
   * - 98
     - engine 1, ``step == WAIT && desc_valid`` inverted (``next_line``)
     - equivalent
     - with the condition inverted, an UPDATE reads state from two cycles
       back, which equals the state one cycle back, since neither an UPDATE
       nor a LOAD can stand two cycles before an UPDATE
   * - 106
     - ``slot_state[i] == PENDING`` stuck at 1 in the line write of
       ``u_prefetch``
     - not reachable through the top
     - the top sends line data only for a read that the lane asked for, and
       the slot stays pending until it arrives; the lane has no bench of its
       own

Top
---

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - verdict
     - case or argument
   * - 7
     - ``u_lane_4.u_sched.u_demand_pick.group_equal[5]`` stuck at 0 in the
       term of ``above[90]``
     - caught
     - ``demand_turns`` (below)
   * - 16
     - ``u_snoop.entry_wait[17]`` stuck at 0 in the ``ack_older`` chain
     - equivalent at the ports
     - ``acks_behind_held`` reaches it; argument below
   * - 107
     - engine 0 of lane 5, ``step == WAIT && desc_valid`` inverted
       (``segment_less``)
     - equivalent
     - the argument of lane survivor 98

Demand pick (lane 9, top 7)
---------------------------

Both mutants change the mask of the walk demand round robin, which passes
over the walks at or below the last pick. Top 7 clears one term of it, that
of walk entry 90 of lane 4, so after a pick among entries 80 to 89 entry 90
no longer counts as above and the next pick goes past it. With lane 9's
``group_equal[3]`` stuck at 1, entries 48 to 63 whose low index bits lie
above the last pick's count as above it from any group, so the pick keeps
returning to them. Either way a walk can be passed over for as long as
other walks keep raising demands.

The specification leaves the order of demands free, but a walk's demand
waits only for a way of its own set (Line slots). A failed demand is raised
again at once, so walks behind a full set keep demanding while the host
holds that set. The collisions case ``demand_turns`` builds that in every
lane. Two held reads fill set 9, and in every group of 16 walk entries,
entries 0 to 2 and 4 to 9 demand lines of set 9 while entries 3 and 10
demand lines of free sets, with the prefetcher off. Every free walk must
have its line requested within 400 clk_h cycles of the last admission. The
bound is the bench's, since the specification gives none. A first layout,
with entries 0 to 2 blocked and entry 3 free, caught a scratch copy that
clears the term for all of group 5. Top 7 survived it in the mutant check,
because it clears the term of entry 90 alone (its mutated netlist gives the
AND with ``member_above[10]``), and that layout left entry 90 empty.

.. list-table::
   :header-rows: 1

   * - run (simulator, ``+test=collisions``, seed 1)
     - result
   * - RTL
     - BENCH PASS, the last free walk asked 94 clk_h cycles after the last
       admission
   * - scratch copy of ``sgw_lane_round_robin.sv``, the term of entry 90
       cleared in lane 4
     - fails at lane 4 entry 90
   * - scratch copy, ``group_equal[3]`` stuck at 1 in the 128-wide instance
       of every lane
     - fails in every lane at entry 3, and in lanes 0 and 1 at entry 19

::

  BENCH FAIL turns: lane 4 walk entry 90, whose set is free, waited 400 clk_h cycles for its line behind walks on a full set (at 27406.000 ns)

Fragment FIFO port (lane 20)
----------------------------

The FIFO's write arbiter serves engine 0, engine 1 and the admission port
in turn, from the one after the last grant. With bit 1 of ``last_grant``
stuck at 0, a grant to engine 1 is kept as no grant, so the next tie is
settled from engine 0 upward and the admission port, which would have gone
first, goes after engine 0. No other grant changes, and no fragment is lost
or duplicated. The admission port waits only while the two engines write
in turn without a gap. An engine writes one fragment per descriptor and
takes a new line after at most five, so that wait is short, although we did
not work it to a number.

At the DMA port this moves an admission error fragment among the fragments
of other walks of the lane. The specification leaves that order free
(Descriptors: fragments of different walks in one lane interleave in a free
order) and gives the admission port no latency. With the mutant in a
scratch copy of ``sgw_lane_frag_fifo.sv``, the ``hazards`` run passes and
four pairs of lane 1 fragments change places, for example the ZERO error of
entry 112 and the SHORT error of entry 97 at 33967 ns. The ``descriptors``
run is unchanged. We found nothing at the ports that the specification
fixes and that the mutant changes, so no case was added.

Snoop acknowledgements (top 16)
-------------------------------

A lane acknowledges its squashes in order, and the top gives each
acknowledgement to the oldest response that waits for that lane. The
mutant leaves entry 2's wait on lane 1 out of that chain. When the oldest
response waiting on lane 1 is at place 2 of the queue and the one at place
3 waits on lane 1 too, one acknowledgement clears both.

The response at place 3 still leaves no earlier than in the RTL:

- Its squash left S4 at most 4 clk cycles after the first one, because its
  wait had to be written before the first acknowledgement was captured, 5
  clk cycles after that squash left S4 (column register, the lane's three
  cycles, capture register). Both take the same 5 clk cycles, so its own
  acknowledgement is captured at most 4 clk cycles after the first.
- Places 0 to 2 must leave first, one per clk_h cycle from the cycle of the
  first acknowledgement on, so place 3 is loaded into the port register no
  earlier than 5 clk cycles after it. Its own acknowledgement has been
  captured by then.
- The allocation hold of lane 1 (``squash_open``) can end up to 4 clk
  cycles early. A request for the squashed slot cannot reach the arbiter
  before the lane has applied the squash and the top has captured the
  acknowledgement, and the specification allows the hold of the lane's
  other slots but does not ask for it (Line slots, Top side).

No bench run reached this state before. The snoops case
``acks_behind_held`` queues, in every lane, two snoops of resident lines
behind three misses with ``cxl_rsp_ready`` low, back to back and apart. A
scratch copy of ``sgw_snoop.sv`` with the mutant and a probe showed the
state at 24209 ns (two entries waiting on lane 1 at places 2 and 3 when its
acknowledgement arrived), and the log of every port transfer of the snoops
run, with times, was the same as on the RTL. The argument was worked through
the RTL and was not proved by a tool; signoff's own proof did not finish on
the top ("the design is too large").

Faults outside the mutant check's draw
--------------------------------------

Two one-line faults that the mutant check does not draw passed every run of
the bench of commit 8038314, and each is shown at the ports of ``sgw``:

.. list-table::
   :header-rows: 1

   * - fault
     - what it breaks
     - why no run showed it
     - case
   * - ``sgw_lane_engine.sv``, the TYPE check reads subtype bits 2 to 0
       (``desc_data[98:96]``) in place of 3 to 0
     - a descriptor whose subtype is 8 is parsed as its type instead of
       ending the walk with TYPE (Error codes, code 6)
     - the descriptor errors of the ``descriptors`` run set subtype bit 0
       alone (error 1) and never bit 3
     - error kinds 11 to 13 of ``descriptors`` set subtype bits 1, 2 and 3
       alone on a Data Block, each in a walk of its own
   * - ``sgw_ort.sv``, the warm reset's owed term ANDs the pending and the
       squashed terms
     - a read that is pending and not squashed when ``rst_n`` falls is not
       kept owed, so its tag can be allocated again while the read is
       outstanding (Resets: a tag is never reused while its read is
       outstanding)
     - every warm reset of the bench let the host send the waiting data at
       once after the reset, so every owed read ended before a lane asked
       for its slot again
     - ``owed_slots`` at the end of ``warm_reset``: in every lane two walks
       with head lines in one set, so that both ways of it are taken, and
       the host holds both head lines across ``rst_n``; after the reset,
       walks on the same head lines wait 300 clk_h cycles for those slots,
       then the host sends the held data and the walks must end. The model
       fails a RdShared whose tag has a read outstanding

``tests/cases/bench_faults.txt`` holds both faults with the first BENCH FAIL
text each must give, and ``make bench-faults``, which CI runs, writes each
damaged copy (``tests/bench_fault.py``), runs its bench run in the
four-state simulator and fails unless the run fails with that text. ``make
bench-faults-fails`` gives it a copy changed in one comment line and sees it
refused. With the bench of commit 8038314 both cases fail, since their runs
pass (``runs/excerpts/bench-faults.txt``):

.. list-table::
   :header-rows: 1

   * - run (simulator, seed 1)
     - bench of 8038314
     - bench of 5878aaf
   * - ``descriptors`` on the RTL
     - BENCH PASS
     - BENCH PASS
   * - ``descriptors``, subtype bits 2 to 0 only
     - BENCH PASS
     - fails: lane 2 walk 18 (error 13) gives a Data Block fragment where
       code 6 is due
   * - ``warm_reset`` on the RTL
     - BENCH PASS
     - BENCH PASS; in ``owed_slots`` the owed data of tag 006 came at
       7318 ns and the tag's new RdShared at 7329 ns
   * - ``warm_reset``, owed term ANDed
     - BENCH PASS
     - fails: RdShared tag 006 reused while its read of line 0000000452c4 is
       outstanding, 6868 ns

With the bench of 5878aaf, ``make function`` (bench, mutants and coverage
under the sign-off command at both levels) passed: bench 17 of 17 items at
the top and 16 of 16 at the lane, coverage 4 of 4 at each, and the mutant
check as before (top 29 of 30 and 19 of 20, survivors 16 and 107; lane 28
of 30 and 17 of 20, survivors 20, 28, 91, 98 and 106). The lane's bench
runs took 42 s together, over the design's 40 s, in a run that shared the
machine with the top's and with ``make sim``; the check notes that and
passes. ``make sim`` passed all twelve runs. The gate-level runs and the
whole sign-off were not run on this bench: the RTL did not change, and the
finished netlists of the twenty-fourth layout were not on this machine.

Open
----

- Lane 20 and top 16 survive, and so do the equivalent lane 28, 91 and 98
  and top 107, and lane 106, which the top cannot reach. Their
  arguments were worked through the RTL and were not proved by a tool. The scratch copies in ``build/`` change one
  RTL file and run in the simulator, not in the mutant check.
- The 400 clk_h cycle bound of ``demand_turns`` is the bench's. The
  specification fixes the order of no two demands and gives no bound.
- No case reaches a port difference for lane 20 that the specification
  rules out.
- The gate-level runs (``--only gatesim``) were not repeated on this bench.
  ``make sim`` ran every bench run in the four-state simulator at the end of
  this pass (runs table).
