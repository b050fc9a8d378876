Surviving mutants
=================

The fifth whole sign-off runs of both levels passed the mutant bars with
eight survivors each (``runs/excerpts/lane-signoff-5.txt``,
``sgw-signoff-5.txt``). We answered them with a twelfth bench run,
``+test=collisions``, and a short-reset case in the ``apb`` run, and reran
bench, mutants and coverage with ``--only`` on each level after the change:
the lane caught 27 of 30 and 17 of 20 in control logic, the top 27 of 30 and
19 of 20, and both coverage checks passed. The twelve runs take about 21 s
together in Verilator. The mutant numbers below are those of the fifth runs'
draw.

Lane
----

.. list-table::
   :header-rows: 1

   * - survivor
     - verdict
     - case
   * - 22, ``u_prefetch.slot_abandoned``
     - caught
     - ``evict_race``: a demand for set 13 of lane 2 swept against the
       release answer that makes a prefetched line current; the mutant
       leaves the walk without its line and it hangs
   * - 110, ``u_prefetch.take_stage``
     - caught
     - ``stage_race``: a walk admitted against the prefetch hinted by
       another walk's jump, whose target the host holds; the hinted line
       must be requested while the target is held
   * - 28, ``u_prefetch.slot_ready``
     - equivalent
     - a slot is never ready in a cycle in which a deposit names it, so the
       deposit term never changes ``slot_ready``
   * - 91, ``u_engine`` (engine 0)
     - equivalent
     - the register is read only in UPDATE cycles, which follow its load
       cycle, and an UPDATE never lasts more than one cycle (the FIFO grants
       within three cycles, the next descriptor returns after three)
   * - 98, ``u_engine`` (engine 1)
     - equivalent
     - with the condition inverted, an UPDATE reads state from two cycles
       back, which equals the state one cycle back, since neither an UPDATE
       nor a LOAD can stand two cycles before an UPDATE
   * - 106, ``u_prefetch`` line write into a pending slot
     - not reachable through the top
     - the top sends line data only for a read that the lane asked for, and
       the slot stays pending until it arrives; the lane has no bench of its
       own
   * - 9, ``u_sched.u_demand_pick``
     - surviving
     - changes only which walk's demand goes first, which the specification
       leaves free
   * - 20, ``u_frag_fifo.last_grant``
     - surviving
     - changes only the winner of a one-cycle three-way tie for the FIFO
       port, which the specification leaves free

Top
---

.. list-table::
   :header-rows: 1

   * - survivor
     - verdict
     - case
   * - 24, ``u_clocks.u_core_state_sync``
     - caught
     - ``apb``: a 1.5 ns ``rst_n`` pulse, then writes on the first three
       pclk edges; the first two must end with ``apb_pslverr``
   * - 91, lane engine ``fragment_last``
     - caught
     - ``short_pairs``: four runout walks at a time in every lane, so that
       engine 1 also ends a line with SHORT
   * - 109, lane prefetch ``walk_match``
     - caught
     - ``abandoned_detour``: a walk abandons a pending line for a detour
       whose second line cannot be prefetched
   * - 93, lane release ``hint_count``
     - caught
     - ``hint_race``: an engine hint swept across a release hint, which
       must keep its count; no line past the last segment may be fetched
   * - 108, lane engine ``segment_less``
     - equivalent
     - the argument of lane survivor 98
   * - 7, lane ``u_demand_pick``
     - surviving
     - demand pick order, as lane survivor 9
   * - 16, ``u_snoop.wait_acked``
     - surviving
     - one squash acknowledgement may clear two waiting responses, so a
       snoop response may leave a cycle early; hit and order stay, and no
       rule bounds the response time from below
   * - 29, ``u_clocks.por_release``
     - surviving
     - the cold reset reaches ``por_release`` one cycle earlier only when
       ``por_n`` falls during traffic, which the specification leaves
       undefined, and the bench has no cold-reset model

Open
----

- Five survivors remain (lane 9 and 20, top 7, 16 and 29). Each changes a
  choice that the specification leaves free, so a test that caught it would
  have to assume one order. They stay listed here, without a test.
- The equivalence arguments above were worked through the RTL, not proved by
  a tool, and no run showed the conditions they exclude.
- ``make sim`` runs every bench run in the four-state simulator, and all
  of them passed after the change, ``collisions`` included. The gate-level
  runs are in the runs table.
- ``doc/interface.rst`` says that the prefetcher does not fetch past a
  current line whose read is still pending, while the release table does so
  and ``stage_race`` relies on it. The specification and the RTL disagree
  here, and the RTL is frozen.
