Top scan swap and placement
===========================

These runs took the top's floorplan through the scan flop swap and
timing-driven placement with the lanes' SS timing view loaded, and timed the
result at SS with the functional SDC and placement parasitics. They ran with
``make sgw`` at four threads. The first runs used our own synthesis of the
top RTL with the lane as a black box (27,542 cells, 7,667 registers), the
last one the project's synthesized netlist (27,438 cells, 7,675 registers).
All used the lane's views from its placement.

Scan swap
---------

Every positive-edge flop of the top became a scan flop of the same drive.
The ten flops of the reset synchronizers keep their asynchronous clear and
are not swapped. The dividers are clocked from the clk scan mux, so they are
swapped like any other flop.

.. code-block:: text

   SCAN 7665 flops swapped to scan flops
   PASS scan_flops: 7665 scan flops, 10 synchronizer flops, 0 plain flops

Result
------

On the project's netlist and the lane's latest views (128.736 x 108.540 um):

==========  ========  =========  ==========  ======================
clock       period    WNS        TNS         failing endpoints
==========  ========  =========  ==========  ======================
clk         781.2 ps  -264.4 ps  -31,276 ps  586 of 13,150
clk_h       1562.5    +217.0     0           0 of 697
clk_q       3125.0    +504.9     0           0 of 996
pclk        10000     +4104.6    0           0 of 119
==========  ========  =========  ==========  ======================

The divided clocks and pclk meet with margin. clk misses by 34% of its
period, against the goal of 5% at placement. The floorplan check passes.
Our own netlist gave -148.6, -189.4 and -281.9 ps on this and the earlier
lane views, which shows how far one draw of the placer moves the result.

Failing endpoints by unit
-------------------------

The worst value of each group over the last four runs:

===========================  =========  =========  ========  =========================================
start and end unit           WNS (ps)   endpoints  distance  cause
===========================  =========  =========  ========  =========================================
u_cxl_port to u_rsp_path     -281.9     40         386 um    ``data_line`` to the far column copy
u_ort to u_req_arb           -272.1     3          177 um    ORT read data into the arbiter's FIFO
u_req_arb to u_req_arb       -264.4     462        100 um    logic depth from ``ready`` to ``queue_set``
u_clocks to u_req_arb        -257.3     15         179 um    ``phase`` fan-out into the arbiter
u_snoop to u_rsp_path        -213.9     12         243 um    ``s3_set`` decode to the column squash
u_cxl_port to u_rsp_path     -144.1     4          93 um     ORT check of ``data_tag``, logic depth
u_dispatch to u_lane         -122.4     38         449 um    one ``wd_walk`` register for all lanes
u_snoop to u_snoop           -152.2     50         152 um    ``s3_set`` decode to the response
===========================  =========  =========  ========  =========================================

The misses need RTL changes more than floorplan ones:

- ``u_snoop.s3_set`` drives the set decode for 512 valid bits, 512 ORT
  squash bits, the response and the column squash registers in one cycle.
  Its worst paths spend about 250 ps in logic and 400 ps in buffers. A
  one-hot set register in the stage before, and a copy of it for each of
  those destinations, would take most of that out. An extra stage toward the
  column copies fits in the snoop bound, which uses 8 of 16 clk cycles.
- ``u_req_arb`` has 300 to 440 ps of logic between its queues and its
  ready and stage registers, over 30 to 80 um. That needs another stage or a
  shallower round robin.
- ``u_dispatch.wd_walk`` is one register that feeds all eight lanes, up to
  450 um away. It needs column copies like the response bus.
- ``u_cxl_port.data_line`` is one register for the four column copies, so
  whichever end it lands nearer, the far column is 390 um away within one
  clk cycle. A west and an east copy of it, each feeding two columns, would
  halve that. The squash path must keep the same depth as the data path.
- The path from ``u_cxl_port.data_tag`` through the ORT check into
  ``u_rsp_path.held_*`` has about 360 ps of logic from clk_h into clk.
- ``u_clocks.phase`` reaches the arbiter's FIFO 180 um away through logic.
  A local copy of the phase in the arbiter, or a registered enable, would
  end that path at the clock center.

Lane status into ``u_apb_regs`` (up to 520 um from lane 7 to the west
edge) and ``cfg_prefetch`` out of it missed by up to 109 ps.
A register stage at each column would settle those too.

Placement trials
----------------

Results moved by hundreds of ps between placement seeds on one netlist, so we
compared settings over three seeds each, on a fixed copy of the lane's views.

==================================================  ==================================
setting (clk WNS in ps for seeds 1, 2, 3)           result
==================================================  ==================================
column regions ±15 um, 12 um center gap, 0.60       -609, -119, -564
18 um center gap                                    -597, -489, -746
24 um center gap                                    -1241, -39, -619
24 um center gap, density 0.45                      -992, -191, -1330
24 um center gap, density 0.80                      -388, -387, -394
12 um center gap, density 0.80                      -810, -157, -114
no column regions                                   -331, -190, -464
column regions ±25 um                               -258, -107, -137 (kept)
column regions ±35 um                               -368, -239, -343
column regions ±25 um, density 0.80                 -180, -91, -375
==================================================  ==================================

Single trials on earlier lane views were worse too: an 80 um region at the
band center for the dispatcher's and CXL.cache port's registers (-601 against
-423 ps), and one for the 512 data line registers alone (-705 against
-208 ps). Capping cell density at 15% outside the band, to keep the band's
logic out of the channels, gave -1138, -438 and -714 ps against -189, -917
and -211 ps. A higher placer effort changed nothing.

The ±25 um column regions give the steadiest result and are kept. Even so,
seed 3 on the views of one update before gave -917 ps with 3,285 failing
endpoints, against -189, -201 and -211 ps for seeds 1, 2 and 4. In that
draw the band's middle logic spilled up and down the channels beside the
center. We keep seed 1 and expect this to settle once the RTL changes above
take the deep and wide cones out of the middle of the band.

Congestion
----------

A trial global route of the placed top reports it unlikely to route:

.. code-block:: text

   tightest area (185.8, 159.6) (188.1, 161.9) um asks for 393% of capacity,
   21% of the die over 100%, 62,107 gcell edges short of tracks

The tightest spot lies on the inner edge of lane 5, among its pins. The
figure counts the unbuffered clock nets (up to 6,851 sinks) and the scan tie
nets, which the tree and the stitching replace,
so it is pessimistic at this stage. The estimated congestion picture
(``build/sgw/reports/congestion.png``) shows most of the band at 40 to 80%,
highest around the tag array and along the inner edges of the middle lanes,
and the lanes high only because they block M1 to M6. A band of 60 um in place of
44 um gave the same 21% over capacity, with its tightest spot in a channel,
so the band's height is not what limits. Routing is the next stage and will
tell.

Not run or not met
------------------

- clk WNS is -264.4 ps against the goal of about -39 ps at placement.
- The early sign-off run on ``3_place.def`` could not start: the project
  has no ``design.json`` yet, so every check but lock stopped there.
- The settings were chosen on our own synthesis of the top RTL, and the
  lane's views changed between runs. Only the last run used the project's
  netlist.
- Scan chains are not stitched yet, and no hold repair or routing was run.

Setup repair at placement
=========================

The placement ran ``repair_design`` only, so the placed WNS showed the
netlist as synthesized, before any sizing or buffering for timing. Since the
placed WNS is the judgement of this stage, we added a setup repair after it:
``repair_timing -setup`` on placement parasitics with a margin of 10 ps and at
most 20 passes, then detailed placement again. The margin and the pass cap
are set in ``flow/sgw/config.tcl``. The stages after the clock tree repair
again on their own parasitics. ``SGW_SEED`` on the make line now overrides
the placement seed of the configuration, for trials.

The repair also inserts a few hold buffers (11 in the runs below, on the
``data_line`` port inputs), which it does on its own at this step.

Results
-------

All runs below used a fixed copy of the lane's views and the same floorplan
settings. "Before repair" is the repair's own first row, after
``repair_design`` and detailed placement.

====================  ====  =============  =========  ==========  =========
netlist               seed  before repair  clk WNS    clk TNS     failing
====================  ====  =============  =========  ==========  =========
first-pass RTL        1     -325.6 ps      -138.0 ps  -1,081 ps   24
first-pass RTL        2     -904.2         -454.2     -22,432     416
read splits           1     -231.2         -109.8     -5,190      123
read splits           2     -187.3         +45.4      0           0
one-hot rows          1     -248.9         -164.2     -532        9
one-hot rows          2     -181.0         +37.5      0           0
====================  ====  =============  =========  ==========  =========

The earlier record of the same first-pass RTL, without the repair, gave
-296.3 ps, -3,607 ps and 103 failing endpoints at seed 1. The repair takes
the TNS down on every netlist, but a single draw of the placer still moves
the WNS by 200 ps. With the last RTL (the second pass of the RTL timing
record) seed 2 meets with 37.5 ps to spare, and seed 1 misses by 164.2 ps on
three endpoints of the ORT's data check. clk_h, clk_q and pclk meet in every
run (clk_h at +322 ps or more).

The project's run (``make synth-sgw``, ``make sgw-place``, seed 1) on the
lane's views as they stood later gave -102.4 ps, -827 ps and 18 failing
endpoints, worst ``check_slot`` to ``held_pending`` (-102.4 ps) and the reset
copy ``u_clocks.band_rst_n[5]`` into the dispatcher's credits (-92.0 ps, 9
endpoints). The floorplan check passes on it.

Worst groups by unit, seed 1 of the last RTL:

.. code-block:: text

   u_rsp_path -> u_rsp_path   -164.2   3  120.7  u_rsp_path.check_slot[19] -> u_rsp_path.held_squashed
   u_ort -> u_ort              -78.0   5   93.3  u_ort.entry_slot[26] -> u_ort.entry_busy[4]
   u_snoop -> u_snoop          -14.6   1  172.4  u_snoop.s2_addr[6] -> u_snoop.s3_match[28]

The worst of these spends about 560 ps in ten levels of AND-OR logic of the
64-to-1 group read and 90 ps in two buffers, so it needs the RTL change named
in the RTL timing record rather than more repair.

Not run or not met
------------------

- clk meets the goal at seed 2 only. At seed 1 it misses by 164.2 ps.
- Two seeds were run for each netlist, which is not enough to tell a spread
  of 200 ps apart from a change. We kept seed 1 in the configuration.
- The testbench of the project passes on the changed RTL (15 of 15 items,
  ``+test=snoop_rate +seed=3`` among them). No equivalence check, routability
  trial, picture or sign-off was run on these layouts.

Repair that gives up early
==========================

With the third pass of the RTL (see the RTL timing record) the data check
left the top of the list, yet one seed in five still missed, each time on a
different path: the slot copy into the ORT's group read at seed 5 on one
netlist (-124.2 ps over 189 um), and ``release_select`` into the tag array's
``release_row`` at seed 1 on the next (-89.8 ps). Both runs started the
repair far from the goal (-454.6 ps at seed 1), and the repair stopped after
7 of its 20 passes. Its log gives the reason. It prices area against period,
judged the goal out of reach at the pace of its first steps, and ended when
the next step cost more area than it was worth, with free room in the core of
about 2.8 times the area of the top's cells.

The first row of the repair moves by hundreds of ps from seed to seed on one
netlist (-190 to -916 ps), because the placer spreads a different 512-entry
decode each time. Whether the repair reaches the goal then depends on that
first row more than on the RTL. The band is about a tenth full, so area is
cheap here, and we let the repair trade more area for period. That setting
is the router's own, so it is kept in ``tools/sgw_place_repair.tcl``, which
the make include hands to the placement script. The density, the band's
height and the column regions were left as they were, because the failing
paths did not point at them.

==============================  ======  =============  =========  ========
netlist and setting             seed    before repair  clk WNS    failing
==============================  ======  =============  =========  ========
third pass, default             1       -454.6 ps      -89.8 ps   16
third pass, default             2       -398.9         +37.5      0
third pass, default             3       -190.0         +34.9      0
third pass, default             4       -915.6         +26.4      0
third pass, default             5       -199.0         +46.4      0
third pass, more area           1       -454.6         +31.8      0
third pass, more area           2       -398.9         +41.9      0
third pass, more area           3       -190.0         +11.1      0
third pass, more area           4       -915.6         -7.2       1
third pass, more area           5       -199.0         +50.6      0
==============================  ======  =============  =========  ========

The repair now takes 9 to 18 rows (7 at seed 1 before), and the die's cell
area grows by 4 um2 at seed 1 (115,185 um2 with the lanes). The repair stops
at its margin of 10 ps, so a run can end just above it, as seed 3 did.
Seed 4, which started 916 ps short, ends 7.2 ps short on one endpoint
(``release_count`` to ``release_select`` in the arbiter, over 228 um), inside
the goal of 39 ps. The worst clk paths after repair are spread over units
(the dispatcher's window compares, the allocation decode from
``u_req_arb.stage_tag``, the snoop's set into ``snoop_row``). clk_h, clk_q and pclk meet in every run (clk_h at
+350 ps or more). The floorplan check passes on the seed 1 placement:

.. code-block:: text

   PASS scan_flops: 11017 scan flops, 10 synchronizer flops, 0 plain flops
   PASS taps: 12081 taps in 5180 rows, 0 rows with a site beyond 30 um of a tap
   CHECK PASSED

Not run or not met
------------------

- The picture of the layout was not drawn again, and no routability trial,
  hold repair or sign-off was run on these placements.
- The repair setting was tried on one netlist. Five seeds are still a small
  sample of a spread this wide before repair.
