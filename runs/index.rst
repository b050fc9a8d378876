Runs
====

Every run that decided something, newest last. Slack is setup at SS with
the functional constraints and placement parasitics, for clk unless noted;
hold is with ideal clocks before the clock tree and with the tree after it.
Overflow and DRC count are n/a where a run stopped before global or detailed
routing. Each record gives the failing paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, ENGINES 1 to 3
     - both
     - synthesis
     - met by estimate
     - 0
     - n/a
     - n/a
     - n/a
     - lane 33,507 cells at two engines, top 30,318
     - ``synth-counts.rst``
   * - first lane placement, skeleton and full netlists
     - lane
     - placement
     - +49.2 (clk_q +136.5)
     - 0
     - +45.2
     - n/a
     - n/a
     - 68.9% of the core
     - ``lane-floorplan.rst``, ``lane-place.rst``
   * - first top placement
     - sgw
     - placement
     - -264.4
     - -31,276
     - n/a
     - 21% of the die over capacity (trial route)
     - n/a
     - 27,438 cells synthesized
     - ``sgw-floorplan.rst``, ``sgw-place.rst``
   * - top pipelining, first round
     - sgw
     - placement
     - -296.3
     - -3,607
     - n/a
     - n/a
     - n/a
     - 30,134 cells synthesized
     - ``sgw-rtl-timing.rst``
   * - top pipelining, second round, setup repair at placement
     - sgw
     - placement
     - +37.5 (seed 2), -102.4 to -164 (seed 1)
     - 0 / -827
     - n/a
     - n/a
     - n/a
     - 10,749 registers
     - ``sgw-rtl-timing.rst``, ``sgw-place.rst``
   * - lane faults from the bench
     - lane
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29,041 cells (trial)
     - ``lane-rtl-fixes.rst``
   * - top pipelining, third round, repair trading area for period
     - sgw
     - placement
     - +31.8, +41.9, +11.1, -7.2, +50.6 (seeds 1 to 5)
     - 0 (seed 4: one endpoint)
     - n/a
     - n/a
     - n/a
     - 32,307 cells synthesized
     - ``sgw-rtl-timing.rst``, ``sgw-place.rst``
   * - clock gates in synthesis
     - both
     - synthesis and equivalence
     - met by estimate
     - 0
     - n/a
     - n/a
     - n/a
     - lane 25,586, top 32,279 cells; block 236,967
     - ``synth-counts.rst``
   * - flow from a clean checkout at commit 93c9187
     - lane
     - placement
     - +36.3 (clk_q +129.4)
     - 0
     - -5.0 (``rsp_data`` inputs)
     - n/a
     - n/a
     - 28,338 placed cells, 69.1% of the core
     - ``lane-place.rst``
   * - flow from a clean checkout at commit 93c9187
     - sgw
     - placement
     - +31.8 (clk_h +360.3, clk_q +457.7, pclk +4044)
     - 0
     - +57.3
     - n/a
     - n/a
     - 53,383 placed cells (18,224 buffers); block 280,087
     - ``sgw-place.rst``
   * - line rate of the top's request arbiter
     - sgw
     - bench (workload)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fragment rate 94.4%, best variant 97.5%
     - ``sgw-line-rate.rst``
   * - lane request depth and the arbiter's ready register
     - sgw
     - bench (workload)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fragment rate 97.7%, line rate 98.9%
     - ``sgw-line-rate.rst``
   * - lane to GDS, flow of commit eb61b65
     - lane
     - finish (extracted, SS and FF)
     - +30.3 (SS)
     - 0
     - +9.8 SS, +7.3 FF
     - none at global route
     - 0
     - 5,734 um2 of cells
     - ``lane-signoff.rst``
   * - first whole lane sign-off
     - lane
     - sign-off
     - +41.6
     - 0
     - -30.2 (shift, FF)
     - n/a
     - 0 (36 of 143 windows)
     - 43.2 mW
     - ``lane-signoff.rst``
   * - top global routes, runs 2 to 5b
     - sgw
     - global route
     - +3.6 after the tree (run 5)
     - 0
     - met after the tree
     - 27% to 7% of the die
     - n/a
     - die 540.9 x 282.2 um from run 3 on
     - ``sgw-route.rst``
   * - top detailed route capped at five passes, second layout (commit fb656c1)
     - sgw
     - finish (extraction for timing), SS and FF
     - -216.9
     - n/a
     - +28.6 SS, -9.7 FF
     - 9% of the die
     - 4,672
     - die 540.864 x 282.150 um
     - ``sgw-route.rst``
   * - second whole top sign-off, second layout
     - sgw
     - sign-off
     - -230.2
     - -11,060
     - -12.1 FF, -289.7 shift SS
     - n/a
     - 776 LVS shorts
     - 199 mW at SS
     - ``sgw-signoff.rst``
   * - flat timing and clock report, second layout
     - both
     - flat timing (SPEF from the DEF)
     - -205.3 (clk_q -176.4)
     - -81,524
     - -5.3 FF
     - n/a
     - n/a
     - clk mean 589.6 ps, skew 179.5 ps
     - ``sgw-clocks.rst``
   * - fourth whole lane sign-off, lane of this commit
     - lane
     - sign-off
     - +24.8
     - 0
     - -1.9 (shift, FF)
     - n/a
     - 0 (36 of 143 windows)
     - 43.2 mW
     - ``lane-signoff.rst``
   * - third routed top (column regions)
     - sgw
     - finish (extraction for timing), SS and FF
     - -359.7
     - -16,170
     - -1.4 SS, -11.9 FF
     - 9% of the die
     - 5,011
     - clk mean 646.1 ps flat, skew 197.6 ps
     - ``sgw-clocks.rst``, ``sgw-signoff.rst``
   * - fourth routed top, flow of this commit (no column regions)
     - sgw
     - finish (extraction for timing), SS and FF
     - -1.2
     - -1.6
     - -95.6 SS, -55.7 FF (no repair on routes)
     - one gcell edge
     - 799
     - clk mean 631.1 ps flat, skew 159.2 ps
     - ``sgw-route.rst``, ``sgw-clocks.rst``
   * - fourth whole top sign-off, fourth layout
     - sgw
     - sign-off
     - -27.2
     - -329
     - -72.7 SS, -41.2 FF, -341.6 shift SS
     - n/a
     - 17 LVS shorts, 31 DRC markers
     - 541 mW at SS, lanes counted
     - ``sgw-signoff.rst``
   * - fifth whole lane sign-off, lane of this commit: SIGNOFF PASS
     - lane
     - sign-off
     - +28.2
     - 0
     - +7.3
     - n/a
     - 0 (36 of 143 windows)
     - 43.0 mW
     - ``lane-signoff.rst``
   * - fifth routed top: pins clear of M5 tracks, repair on global routes
     - sgw
     - finish, SS and FF
     - -63.8
     - -127.8
     - +20.1 SS, +5.9 FF, -344.4 shift SS (no ECO)
     - one gcell edge
     - 0
     - SPEF from the router session
     - ``sgw-route.rst``
   * - thirteenth routed top
     - sgw
     - finish, SS and FF (ECO in both modes)
     - +7.4
     - 0
     - +31.9 SS, +7.4 FF, +5.2 shift SS, +6.8 shift FF
     - n/a
     - 0
     - clk mean 655.6 ps flat, skew 99.4 ps
     - ``sgw-route.rst``, ``sgw-clocks.rst``
   * - fifth whole top sign-off, thirteenth layout
     - sgw
     - sign-off
     - +4.9
     - 0
     - -2.5 shift SS (2 endpoints)
     - n/a
     - 0 (319 of 1,595 windows), LVS clean
     - 539 mW at SS, lanes counted
     - ``sgw-signoff.rst``
   * - collisions run and short-reset apb case, bench, mutants, coverage and gate level
     - both
     - sign-off ``--only``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 27 of 30 and 17 of 20 caught, top 27 and 19; gatesim 24 of 24 each
     - ``mutants.rst``
   * - lane closed against the top's pin arrivals and tree derate, sixth lane sign-off
     - lane
     - sign-off
     - +26.6
     - 0
     - +4.6
     - n/a
     - 0 (36 of 143 windows)
     - 43.4 mW, SIGNOFF PASS
     - ``lane-signoff.rst``
   * - fourteenth routed top: band grid, M8 pair feeds, scan_en slew repair; sixth top sign-off
     - sgw
     - sign-off
     - +8.0
     - 0
     - -0.8 shift FF (1 endpoint)
     - n/a
     - 0
     - IR 1.82% at the lanes; clk skew 127.0 ps flat
     - ``sgw-signoff.rst``, ``sgw-clocks.rst``
   * - fifteenth routed top: M7 straps on tracks 47 and 57; seventh top sign-off
     - sgw
     - sign-off
     - +29.1
     - 0
     - +9.4
     - n/a
     - 0
     - IR VDD 1.53%; clk mean 677.5 ps flat
     - ``sgw-signoff.rst``, ``sgw-clocks.rst``
   * - lane with 0.544 um supply pins (not kept)
     - lane
     - finish, SS and FF
     - -18.5
     - n/a
     - -22.3 SS, -21.7 FF
     - n/a
     - 550 before the ECO, 0 after
     - tried for the top's VSS drop
     - ``sgw-signoff.rst``
   * - sixteenth routed top, flow of this commit; eighth top sign-off
     - sgw
     - sign-off
     - +9.2
     - 0
     - +2.2
     - n/a
     - 0 (319 of 1,595 windows), LVS clean
     - IR VDD 1.27%, VSS 1.56%; clock report passes
     - ``sgw-signoff.rst``, ``sgw-clocks.rst``
   * - hand-off of the sixteenth routed top, views and view check
     - both
     - hand-off
     - +7.8 (top's SDC on its netlist and SPEF)
     - n/a
     - +32.4
     - n/a
     - n/a
     - 540.864 x 282.150 um; top LEF's M7 open over the chip's tracks
     - ``handoff.rst``
   * - seventeenth to nineteenth routed tops, derived lane budgets, scan_out drive, arbiter change
     - both
     - sign-off
     - +3.5 (17th), +8.1 flow gate (19th)
     - 0
     - +6.4 (17th), +38.7 flow gate (19th)
     - n/a
     - 0
     - IR 1.54% (17th); lane pins 13 ports over; flat timing passes (19th)
     - ``sgw-signoff.rst``, ``lane-signoff.rst``, ``lane-pins.rst``
   * - first segment case under the corrected rule, cold reset, demand and acknowledgement cases; bench, mutants, coverage; every bench run in the four-state simulator
     - both
     - sign-off ``--only``, ``make sim``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 28 of 30 and 17 of 20 caught, top 28 and 19; 12 of 12 runs pass in the four-state simulator
     - ``mutants.rst``, ``first-segment.rst``
   * - nineteenth routed top rebuilt on a new machine, ``make signoff`` of commit 60b862b; lane ninth and top eleventh sign-off runs
     - both
     - sign-off
     - +19.6 (lane), +19.5 (top)
     - 0
     - +5.5 (lane), +8.0 (top)
     - n/a
     - 0
     - lane open on its ``scan_out`` slew (0.1847 ns); top fails only record; every own part passes
     - ``lane-signoff.rst``, ``sgw-signoff.rst``
   * - twentieth routed top, lane ``scan_out`` pins beside the east segment buffer; lane tenth run and top twelfth run, both with ``--record``
     - both
     - sign-off
     - +21.0 (lane), +10.7 (top)
     - 0
     - +4.8 (lane), +16.9 (top)
     - n/a
     - 0
     - lane passes every check; flat timing and clock report pass; lane pins 22 ports over their budgets
     - ``lane-signoff.rst``, ``sgw-signoff.rst``, ``lane-pins.rst``
   * - release 1.0 at commit d7d37e0: ``make signoff`` from a clean checkout, ``--release`` on each level, ``make handoff``
     - both
     - sign-off, release
     - +21.0 (lane), +10.7 (top), +7.8 flat
     - 0
     - +4.8 (lane), +16.9 (top)
     - n/a
     - 0
     - lane SIGNOFF PASS (and ``--release``); top SIGNOFF OPEN on the fragment rate goal (97.7%), ``--release`` FAIL on it; every own part passes, lane pins on 22 listed ports; IR 1.54%; 16 views load
     - ``release.rst``
   * - hand-off views on the release layout: GDS merged by KLayout, Liberty area at the outline, shift-mode Liberty; ``--only`` sign-off runs of the checks that read the GDS and a whole lane run
     - both
     - hand-off
     - +21.0 (lane)
     - 0
     - +4.8 (lane)
     - n/a
     - 0
     - DRC and LVS pass at both levels on the new GDS; lane SIGNOFF PASS; top levels passes; 20 views load, 0 doubled cells (221 before)
     - ``handoff-views.rst``
   * - twenty-first routed top: the top's placement and repairs bounded by the lane pin budgets (a second checkout)
     - top
     - route, flat timing
     - +6.2 flat (clk)
     - 0
     - +8.1 flat (FF)
     - n/a
     - 0
     - every lane pin within its budget at SS and FF, where 22 of 26 were over; placed area 117,514 um2 (118,068 before)
     - ``lane-pins.rst``
   * - release 1.1 on the layout of commit 774bb77: ``make signoff`` from a clean checkout, lane twelfth and top fourteenth runs, top fifteenth run with ``--record``, ``--release`` on each level, ``make handoff``
     - both
     - sign-off, release
     - +21.0 (lane), +11.3 (top), +6.2 flat
     - 0
     - +4.8 (lane), +6.1 (top), +8.1 flat
     - n/a
     - 0
     - lane SIGNOFF PASS (and ``--release``); top SIGNOFF OPEN on the fragment rate goal (97.7%) after renewing its record, ``--release`` FAIL on that goal alone; every own part passes, lane pins on every port with nothing listed; IR 1.54%; 20 views load, worst crossing 88.5 ps
     - ``release.rst``, ``lane-signoff.rst``, ``sgw-signoff.rst``
   * - twenty-second layout: the repairs at the ports, ``make signoff`` on the RTL and flow of commit 5c3ad8b, lane sign-off with ``--record``
     - both
     - route, sign-off
     - +13.9 (lane), +7.6 (top), +15.3 flat
     - 0
     - +36.3 (lane), +13.8 (top), -3.6 flat (shift SS, ``cxl_data`` inputs)
     - n/a
     - lane 0; top 14 (M7 shorts)
     - lane SIGNOFF OPEN on the slew of 78 scan enable pins (0.390 ns against 0.32 ns); top flow gate fails on its 14 router violations; 351,369 leaf cells in flat timing
     - ``port-repairs.rst``
   * - twenty-third layout: lane flow with ``scan_en`` freed for the routed slew repair, top with scan enable leaves, chain-end gates at their ports, a port buffer on ``apb_pready``, two hold buffer recovery passes and the route fix; lane sign-off with ``--record``
     - both
     - route, sign-off
     - +21.6 (lane), -57.7 (top)
     - 0
     - +9.3 (lane), +13.3 (top, SS)
     - n/a
     - lane 0; top 42
     - lane SIGNOFF PASS; top flow gate fails on its router violations and on setup (``warm_release`` self-loop); top sign-off could not read its finished netlist (a net and a cell named alike); flat timing not run
     - ``port-repairs.rst``
   * - the plan's workload at seeds 1 to 1024 in both layouts, on the RTL and bench of commit 35c4391
     - sgw
     - bench (workload)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slowest lane 87.98% to 99.89% over 3,072 batches, line rate 99.53% at the lowest; stated as 87.5% and 99.4%, the run's floors
     - ``sgw-line-rate.rst``, ``workload-draws.txt``
   * - twenty-fourth layout: the release registers' enable from a local copy of the phase decode, the route fix's slew buffers halfway from the driver, the recovery's 30 ps hold bound; the top by ``make sgw-final`` with the twenty-third layout's lane; top sign-off with ``--record``
     - sgw
     - route, sign-off
     - +6.3 (top), +6.3 flat
     - 0
     - +34.9 (top, SS), +12.2 (top, FF), +10.7 flat
     - n/a
     - 0
     - lane SIGNOFF PASS and top SIGNOFF OPEN on the fragment rate goal alone, both with ``--record`` (top hold +9.1 ps); flow gate, flat timing, lane pins, scan, SLVT share and utilization pass; clock report fails at SS (clk_q mean 809.7 ps, crossing 121.8 ps); reset X check fails on the top RTL alone
     - ``port-repairs.rst``
   * - bench fault cases: two one-line faults (the TYPE check's subtype bit 3, the ORT's owed term at a warm reset) on the bench of commit 8038314 and on the bench with the subtype error kinds and ``owed_slots`` (commit 5878aaf); ``make function`` and ``make sim`` on the new bench
     - both
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both faults pass every run of the old bench and fail their run on the new one; bench, coverage and mutants pass at both levels with the same survivors; gate-level runs not run
     - ``mutants.rst``, ``excerpts/bench-faults.txt``
