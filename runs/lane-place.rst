Lane placement and views
========================

This run placed the lane partition ``sgw_lane`` after the scan flop swap and
wrote its views for the top. It ran with ``make lane``, at four threads, on
the synthesized netlist of 25,586 cells (8,026 flops, two engines).

Scan flops
----------

Every ``DFFHQNx*`` flop became the ``SDFHx*`` flop of the same drive and
threshold voltage, with SI and SE held low by one tie cell for each group of
eight flops until the chains are stitched. The clock gates stayed as
synthesis left them. The swap and the taps take the core from 62.8% to
68.0%.

Placement
---------

Global placement was timing-driven at a target density of 0.70. Repair then
fixed slew, capacitance and fanout only, and left setup to the netlist, so
that the report below shows the paths that the RTL has to shorten. The
parasitics are the platform's wire values (``set_wire_rc``), and the clocks
are ideal.

.. code-block:: text

   CLOCK clk    period   781.2 ps  WNS    36.3 ps (  4.6% of the period)  TNS       0.0 ps  failing 0 of 9240 endpoints
   CLOCK clk_q  period  3125.0 ps  WNS   129.4 ps (  4.1% of the period)  TNS       0.0 ps  failing 0 of 330 endpoints

   u_prefetch -> u_sched                    36.3 ps      0  u_prefetch.slot_state[79]$_SDFFE_PP0P_/QN -> u_sched.event_valid[2]$_SDFF_PP0_/D
   u_sched -> u_prefetch                    38.1 ps      0  u_sched.demand_request$_SDFF_PP0_/QN -> u_prefetch.write_evict$_SDFF_PP0_/D
   g_engine[0] -> u_prefetch                41.9 ps      0  g_engine[0].u_engine.hint$_SDFFE_PP0P_/QN -> u_prefetch.stage_line[45]$_DFFE_PP_/D
   u_frag_fifo -> u_frag_fifo               57.9 ps      0  u_frag_fifo.read_select[4]$_SDFFE_PP0P_/QN -> u_frag_fifo.count[4]$_SDFF_PP0_/D

.. list-table:: Placed lane
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 124.416 x 104.760 um
   * - utilization at floorplan, after scan, after placement
     - 62.8%, 68.0%, 69.1%
   * - clk setup WNS, TNS (target -39 ps or better)
     - +36.3 ps, 0
   * - clk_q setup WNS, TNS (target -156 ps or better)
     - +129.4 ps, 0
   * - hold, ideal clocks
     - -5.0 ps on the response bus inputs
   * - slew, capacitance and fanout
     - no violation
   * - static drop at SS, VDD and VSS (estimate)
     - 1.39 mV and 1.72 mV (0.22% and 0.27%)
   * - trial global route (not part of the flow)
     - 32.0% of the tracks, 2 gcell edges over (M3 and M6)

The hold misses are the response bus inputs, which go straight from the pin
to a capture register. The SDC gives them a minimum input delay of 0, and
with ideal clocks a few um of wire do not cover the 8 ps hold uncertainty.
Hold is repaired after the clock tree.

The walk scheduler's pick path (``u_sched.demand_flag`` to ``picked_walk``)
missed by up to 70 ps in other pin arrangements of an earlier netlist (see
the floorplan record), so a margin of 36 ps on clk is not stable against
floorplan changes. The worst paths now run between the prefetcher and the
scheduler, in both directions.

Views
-----

``make lane-views`` wrote the abstract (``views/sgw_lane.lef``, every used
layer blocked whole, pins on M3 and M5 at the north edge, supply pins on M6)
after the floorplan and again after placement, and one timing view for each
of SS, TT and FF. Each view was written in its own session with that
corner's libraries alone, from the view SDC, which leaves out the driving
cells. The timing model leaves out the false path to ``scan_out``.

Early sign-off
--------------

``make lane-early`` (``signoff run signoff/lane.toml --early
build/lane/3_place.def``) gave SIGNOFF PARTIAL, the best verdict of an
early run, with every check that it runs passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 7 s
           note: only taps were judged, by the rows and by the 28338 of 28338 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 106 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  sdc          21 of 21 items passed, 106 s

Two earlier early runs failed on the constraints, not on the layout: the
false paths from ``scan_in`` and to ``scan_out`` matched no path while the
chains are unstitched, and the configuration had no port entries yet. Both
were mended in the constraints and the configuration.

Not run or not met
------------------

- The equivalence of ``3_place.v`` to the RTL is not proven. One trial,
  ``make equiv-lane EQUIV_DIR=build/lane/equiv LANE_EQUIV_NETLIST=build/lane/3_place.v``
  on the placed netlist of 25,074 cells, was stopped after 28 minutes, before
  the check's own budget of 30 minutes ran out, and its verdict was
  inconclusive.
- The drop figures come from the router's own analysis at a fixed toggle
  rate, not from sign-off with the workload's activity.
- The timing views come from the placed lane with ideal clocks, so they
  carry no clock tree latency. They are to be written again from the routed
  lane.
