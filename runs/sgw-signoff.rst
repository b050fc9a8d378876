Top sign-off, first whole run
=============================

The first ``signoff run signoff/sgw.toml`` ran on the first routed top
(``runs/sgw-route.rst``: detailed route capped at five passes, 7,201 router
violations, no SPEF), with the lane of the third lane sign-off run. It was
started in a separate checkout of the same files, so that the next top run
could go on in the working one. At the time of this record it had not
finished: the groups after routing (drc and the timing setup checks that
follow it) were still running, and ``runs/excerpts/sgw-signoff-1.txt`` holds
the lines that it had printed.

Passed: lock, size, structure, design, placement, grid, bench, macros,
coverage, equiv, rtl, parasitics, gatesim (22 of 22), corners, power,
mutants.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 2328 crossings with no [[crossing]] entry: scan_in[31]
           (asynchronous) to u_lane_7.scan_in[3] (clk), u_apb_regs.access_addr[9] (pclk)
           to u_apb_regs.win_limit[9] (clk), ...
   FAIL  electrical   0 of 13 items passed
           fail slew/func/SS: 470 pins over; worst u_lane_7/scan_mode 2.193 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_rsp_path.u_column_1.rsp_data[291]$_DFF_P_/QN 49.19 fF
   FAIL  slack        35 of 45 items passed
           fail setup/func/SS: -0.27573 ns, u_rsp_path.u_column_1.rsp_data[291] to u_lane_1/rsp_data[291]; 314 endpoints
           fail hold/func/FF: -0.042756 ns, div_sync to u_clocks.phase[1]; 5 endpoints
           fail hold/shift/SS: -0.26722 ns, u_apb_regs.request to u_apb_regs.u_request_sync.first; 217 endpoints
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.8073 % (at most 1.5), 36.6 mV at u_tag_array.g_way[9].u_mem.u_regfile
   FAIL  lvs          6 of 7 items passed
           fail shorts: 857 shorts
   FAIL  routing      4 of 43 items passed

Diagnosis and next fixes
------------------------

- Crossings. The APB words are held until their synchronized request or
  acknowledgement is seen, and the chain ports are false paths in the
  functional SDC, so both show as crossings. ``signoff/sgw.toml`` now lists
  them (qualified, synchroniser and other); not run yet.
- Slew. ``scan_mode`` is held by case analysis, so repair leaves its net, which
  reaches all eight lanes, unbuffered. It needs a buffer tree of its own.
- Slack, LVS and routing follow from the unclosed route: no repair on routes
  and no ECO ran on the top, and the router's shorts are the 857 LVS shorts.
  Closing the band's routing at the tag pair comes first.
- IR drop. 5.8% in the band at the tag array: the band grew from 44 to 60 um
  without a stronger grid.

Second whole run
================

The second ``signoff run signoff/sgw.toml`` ran to its end on the top's
second routed layout (flow of commit fb656c1: detailed route capped at five
passes, 4,672 router violations), with the lane of the third lane sign-off
run, in a separate checkout of the same commit. It took 61 minutes, 11 of
them in drc. ``runs/excerpts/sgw-signoff-2.txt`` holds its verdict lines.

Passed: lock, size, structure, placement, design, grid, bench, macros,
coverage, equiv, corners, gatesim (22 of 22), rtl, power, mutants,
exceptions, constrained.

.. list-table::
   :header-rows: 1

   * - group
     - first run
     - second run
   * - crossings
     - 2,328 unlisted
     - 1 unlisted (``apb_prdata[29]`` to ``scan_out[35]``), 1 entry matched nothing
   * - electrical
     - ``scan_mode`` slew 2.19 ns, 49.19 fF
     - ``scan_mode`` slew 2.32 ns, 48.25 fF
   * - slack, setup func SS
     - -275.7 ps, 314 endpoints
     - -230.2 ps, 252 endpoints
   * - slack, hold func FF
     - -42.8 ps
     - -12.1 ps, 3 endpoints
   * - slack, hold shift SS
     - -267.2 ps
     - -289.7 ps, 184 endpoints (``u_apb_regs.request`` into its synchronizer)
   * - ir
     - 5.81% VDD
     - 5.81% VDD, 5.57% VSS
   * - lvs
     - 857 shorts
     - 776 shorts, 2 opens
   * - parasitics
     - passed
     - 2 nets open (``net21611``, ``net28556``)
   * - clocks
     - not reached
     - TT slew 80.0 ps at ``u_clocks.clk_q_divider`` (limit 60)
   * - sdc
     - not reached
     - ``div_sync`` input delay -0.546 to -0.233 ns against the mean arrival
   * - drc
     - not reached
     - 8 rules: M4.S.2 448, V6.S.1-2-3 146, M6.S.2 88, M7.S.2 54, V5 35, M5 34, V4 13, M2.S.6 3
   * - levels, record
     - not reached
     - no lane run in this checkout; no ``sgw`` row in ``runs/signoff.csv``

Diagnosis
---------

- The IR report puts every point above 1% on the band's register files: the
  tag ways at 3.4 to 5.8% and the ORT at 1.1 to 2.1%, against 0.9% at worst
  elsewhere. Sign-off loads a register file at the middle of its middle M4
  supply stripe, and the core's single M5 strap over each macro left up to
  2.2 um of that 0.096 um stripe, and up to 2.7 um of the 0.12 um strap, in
  the path. The band macros now get a grid of their own, M5 straps at a
  1.08 um pitch joined to the M4 stripes and to the M6 straps, which puts a
  strap within 0.31 um of every tag way's centre.
- The drc, lvs, routing and parasitics misses sit where the router's
  violations sit: the tag pair beside the column copy at x = 202 um, the
  east edge of the column copy at x = 336 um, and the pins. The M7 and V6
  faults at the north and south edges come from pins one track apart, which
  the floorplan now prevents (below). Two nets were left open.
- ``scan_mode`` reaches the lanes unbuffered because repair leaves a net
  under case analysis. Placement now lifts that case for its repair, which
  was to build the net's buffer tree (it did not hold, see the third run).
- The sdc check compares the ``div_sync`` delay with the mean clk arrival,
  while the SDC times it from the divider registers' tap at the trunk, 0.55 ns
  earlier, as the plan clocks the chip's controller. A window given against
  the mean was tried next and failed the early run (see the third run).
- The crossing entry for the chains' ends named one register; a chain can end
  on any APB register, so the entry now takes ``u_apb_regs.*`` to
  ``scan_out*``. A ``--only crossings`` run on the same layout then passed
  every item but the pending row, which is removed.
- The clk_q divider's clock pin sits on the clk mux output with the trunk,
  and its 80 ps slew at TT is not fixed yet.

Pin placement
-------------

The pin placer moved each pin on the first free M7 track east of a reserved
stretch one track further (PPL-0070, 119 pins), next to its neighbour. The
free tracks now keep a full pitch from every blockage, and the floorplan of
the next run placed every pin where it was asked (no PPL-0070).

Third whole run
===============

The third run, made with ``--record`` in the working checkout after the
lane's fourth run, judged the top's third routed layout (the flow of this
commit, 5,011 router violations). It took 65 minutes, 32 of them in drc,
which now ran on 319 of the die's 1,595 windows.
``runs/excerpts/sgw-signoff-3.txt`` holds its verdict lines.

Passed: lock, size, placement, structure, design, bench, grid, macros,
coverage, equiv, parasitics, gatesim (22 of 22), corners, rtl, power,
mutants, exceptions, constrained.

.. list-table::
   :header-rows: 1

   * - group
     - second run
     - third run
   * - crossings
     - 1 unlisted
     - the chain end ``u_apb_regs.access_data`` taken by the APB entry
   * - electrical
     - ``scan_mode`` slew 2.32 ns
     - ``scan_mode`` slew 2.24 ns, 50.1 fF on a lane pin's driver
   * - slack, setup func SS
     - -230.2 ps, 252 endpoints
     - -355.3 ps, 395 endpoints
   * - slack, hold func
     - -12.1 ps FF
     - -3.3 ps SS, -18.1 ps FF (``div_sync`` into ``u_clocks.phase``)
   * - slack, hold shift SS
     - -289.7 ps
     - -345.5 ps
   * - ir (VDD)
     - 5.81%, fed over whole straps
     - 12.56%, fed at 91 points, with the lanes' current
   * - lvs
     - 776 shorts, 2 opens
     - 744 shorts, no open
   * - parasitics
     - 2 nets open
     - passed
   * - routing
     - 3 of 43
     - 4 of 43
   * - drc
     - 8 rules (M4.S.2 448)
     - 9 rules (M4.S.2 398, V6.S.1-2-3 117, M6.S.2 90)
   * - clocks
     - TT slew 80.0 ps at ``clk_q_divider``
     - TT slew 71.6 ps at ``clk_q_divider``
   * - sdc
     - ``div_sync`` -0.546 to -0.233 ns
     - ``div_sync`` -0.634 to -0.322 ns, against a window of -0.5 to -0.3
   * - levels
     - no lane run
     - the lane's run says OPEN, so the top is OPEN here

Diagnosis and fixes
-------------------

- Crossings. The crossing entries are taken in order, and the chain now ends
  on an APB word that the qualified entry names, which then failed on it.
  The chain-end entry stands ahead of the APB entries now.
- Sdc. With the tree's means on target, the dividers' tap lies 0.63 ns ahead
  of the mean at SS. A ``div_sync`` window given against the mean cannot
  hold before and after the tree: the early run on the placed top reads the
  SDC as written (0 to 0.3125 ns) and failed on the window of -0.5 to -0.3
  ns in the CI rehearsal. The window is back at 0 to 0.3125 ns, and the
  routed miss is listed. The next fix times ``div_sync`` from the clk port in
  the SDC, before and after the tree, and gives its budget against the pin.
- A ``--only crossings`` run on the same layout, with the chain-end entry
  moved ahead, passed all 7 items.
- IR. Fed at the plan's 40 um grid of points, the M7 straps carry the band's
  and the lanes' current along up to 20 um each way, and the drop at the tag
  array doubled. The M7 straps and the band grid must be sized from this run
  (design review, rows 20 and 21).
- ``scan_mode``. The buffer tree that placement's repair was to build is not
  in the finished netlist: the port still drives the eight lanes and the
  clock muxes directly. The cause has not been found; the setup repair's
  buffer removal, which runs with the case analysis back, is suspected.
- Setup, LVS, routing and drc follow the unclosed route, as before. The ORT's
  R0 register files short to their own supply stripes (design review, row
  17), which is where the first LVS shorts lie.

Fourth whole run
================

The fourth run, made with ``--record`` after the third, judged the fourth
routed layout (column copies without regions, 799 router violations left).
It took 69 minutes. ``runs/excerpts/sgw-signoff-4.txt`` holds its verdict
lines.

.. list-table::
   :header-rows: 1

   * - group
     - third run
     - fourth run
   * - slack, setup func SS
     - -355.3 ps, 395 endpoints
     - -27.2 ps, 24 endpoints
   * - slack, hold func SS and FF
     - -3.3 and -18.1 ps
     - -72.7 and -41.2 ps (194 and 381 endpoints, no repair on routes)
   * - slack, hold shift SS
     - -345.5 ps
     - -341.6 ps
   * - lvs
     - 744 shorts
     - 17 shorts, 3 opens
   * - drc
     - 9 rules (M4.S.2 398)
     - 5 rules, 31 markers (M4.S.2 16)
   * - routing
     - 4 of 43 items
     - 3 of 29 items, 3 nets open
   * - parasitics
     - passed
     - the 3 open nets partial
   * - electrical
     - 0 of 13
     - 6 of 13: ``scan_mode`` slew 2.25 ns, 131 input ports without a buffer
   * - ir (VDD)
     - 12.56%
     - 12.71%
   * - clocks
     - TT slew 71.6 ps at ``clk_q_divider``
     - 68.1 ps
   * - sdc
     - ``div_sync`` -0.634 to -0.322 ns
     - -0.617 to -0.304 ns, against 0 to 0.3125
   * - crossings
     - chain end taken by the APB entry
     - chain end ``u_clocks.u_core_running_sync.out`` unlisted

The crossing entry for the chains' ends now takes every register into
``scan_out``; a ``--only crossings`` run on this layout then passed all 7
items. The router stopped after three rounds and left three nets open, which
the lvs, routing and parasitics groups count. ``scan_mode`` has no buffer
even in the placed netlist: the repair does not buffer a net that a port
drives, so lifting its case analysis did nothing, and the next fix puts a
buffer at the port for the repair to grow a tree from. The port buffer item
now lists 131 input ports. The shift simulation of the 36 chains and the
equivalence of the finished netlist with the RTL both pass on this layout.

Fifth whole run
===============

The fifth run, made with ``--record`` on the thirteenth routed layout (this
commit's flow, route closed, ECO in both modes), ended with 19 checks
passing (``runs/excerpts/sgw-signoff-5.txt``). Routing, LVS, parasitics,
DRC and the clocks check passed on the layout and failed only on their
pending rows, which named the fourth layout's faults and are removed. The
lane's fifth run (SIGNOFF PASS) was found by ``levels``.

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 12.714 % (at most 1.5), 80.1 mV at u_tag_array.g_way[10].u_mem.u_regfile
   OPEN  slack        44 of 45 items passed
           fail hold/shift/SS: -0.002529 ns (at least 0), cxl_data[502] to u_cxl_port.data_line[502]$_DFF_P_/D
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 161 pins over; worst u_ort.owed[491]$_DFF_P_/SE 0.5343 ns (at most 0.32)
   OPEN  sdc          21 of 22 items passed
           fail input_delay/func: div_sync: [-0.6714, -0.3589] ns against the mean clock arrival at SS
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL sgw (not signed off): 19 passed; failed: routing, drc, lvs, parasitics, clocks;
     open: ir, slack, electrical, sdc, goals

.. list-table::
   :header-rows: 1

   * - check
     - fourth run
     - fifth run
   * - routing
     - 3 of 29 items, 3 nets open
     - passes
   * - lvs
     - 17 shorts, 3 opens
     - passes
   * - drc (319 of 1,595 windows)
     - 31 markers in 5 rules
     - passes
   * - slack
     - setup -27.2 ps SS, hold -72.7 SS, -41.2 FF, -341.6 shift SS
     - setup +4.9 ps, hold -2.5 ps on 2 endpoints in shift mode at SS
   * - electrical
     - ``scan_mode`` 2.25 ns, 131 input ports without a buffer
     - ``scan_en`` to the ORT's SE pins 0.534 ns (161 pins)
   * - clocks
     - ``clk_q_divider`` clock pin 68.1 ps at TT
     - passes
   * - crossings
     - passes after the chain-end entry moved
     - passes, the chain-end entry dropped
   * - ir (VDD)
     - 12.71%
     - 12.71%
   * - power at SS
     - 541 mW
     - 539 mW

- Routing, LVS, DRC, parasitics. The route closes, the extractor takes the
  layout, and nothing is short or open. The DRC deck ran on 319 of the
  1,595 windows, as before.
- Slack. Functional setup and hold pass at SS and FF, and so does shift-mode
  hold at FF. Two input port paths into ``u_cxl_port.data_line`` miss
  shift-mode hold at SS by 2.5 ps, where the flow's own shift session met
  them by 5.2 ps; the port budget counts from a mean that sign-off takes
  over its own session.
- Electrical. ``scan_mode`` and the input ports pass. ``scan_en`` is held by
  case analysis in both modes, and repair leaves such a net as it is, so
  the branch that reaches the ORT's 161 SE pins at the band's east end has
  0.534 ns of slew at SS. A trial run of this flow with ``scan_en``'s case
  lifted for the placement's repair as well (``--only electrical,slack``
  on its layout) left 187 SE pins over, the worst at clock gates with
  0.638 ns, because the repairs after the clock tree, on the routes and in
  the ECO still leave the net as it is. The next fix lifts the case in
  those repairs too. The trial is not in this commit.
- sdc. ``div_sync`` is timed from the clk pin, which the dividers and the
  phase counter at the trunk need, and a budget against the pin is for
  locked files alone. The chip's clock controller launches it at its own
  trunk, so the window against the tree's mean is the chip's to give.
- IR. Unchanged: the M7 straps and the band grid are not sized yet.
- Mutants. Both bars pass with eight survivors (four over all modules, four
  in control logic), listed in the excerpt. ``runs/mutants.rst`` answers
  them.
- The pending rows of routing, lvs, parasitics, drc and clocks were removed
  after this run; ``--only parasitics,lvs,routing,clocks`` was run again on
  the same layout with the list as committed, and drc was not.

Sixth whole run
===============

The sixth run, made with ``--record`` into ``build/signoff/sgw-run6``, judged
the fourteenth routed layout: the lane of the lane's sixth run, the band's
new grid with the chip's M8 pairs as feeds (the plan, Power grid),
``scan_en`` freed for the slew repairs after the tree and in the ECO, and
12 ps of hold asked in the shift-mode ECO. It took 28 minutes and ended with
24 checks passing (``runs/excerpts/sgw-signoff-6.txt``).

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row sgw:electrical: remove the row
   OPEN  slack        44 of 45 items passed
           fail hold/shift/FF: -0.00083 ns (at least 0), apb_paddr[5] to u_apb_regs.access_addr[5]$_DFFE_PP_/D
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 1.8225 % (at most 1.5), 11.5 mV at u_lane_1 (203.04, 58.974)
           fail drop/VSS: 1.8137 % (at most 1.5), 11.4 mV at u_lane_5 (203.04, 223.56)
   OPEN  sdc          21 of 22 items passed
   SIGNOFF FAIL sgw (not signed off): 24 passed; failed: electrical; open: ir, slack, sdc, goals

.. list-table::
   :header-rows: 1

   * - check
     - fifth run
     - sixth run
   * - electrical
     - ``scan_en`` 0.534 ns at the ORT's SE pins (161 pins)
     - passes (the ORT's SE pins at 76 ps)
   * - slack
     - shift hold -2.5 ps at SS on 2 endpoints
     - shift hold met at SS, -0.8 ps at FF on 1 endpoint
   * - ir, worst point
     - 12.71% at the tag array
     - 1.82% at the lanes
   * - ir, tag array and ORT
     - 80.1 mV
     - 6.6 mV (VSS), 8.7 mV beside the ORT (VDD)

- Electrical. With its case lifted in the repairs after the tree and in the
  ECO, ``scan_en``'s tree meets every slew limit. The pending row named the
  old fault, and the check fails on it; the row is removed.
- IR. The band's register files now drop at most 6.6 mV (VSS) and the
  cells beside the ORT 8.7 mV (VDD). The worst points are the lanes. The
  check's current file shows each lane's current fed in at the middle of
  every one of its M6 supply pins: on lane 5's pin at y = 179.976 um, 8.0 mA
  reaches x = 203.04 um through the 0.85 um of pin from the M7 strap at
  x = 202.192 um, and nothing leaves the pin elsewhere. That stretch of M6 is
  about 9 mV of the 11.5. The lanes' middles lie on track 52 of a period,
  midway between the VDD and VSS straps on tracks 39 and 65. The next
  layout puts the straps on tracks 47 and 57, 0.32 um from it, and the
  band's third strap on track 70.
- Slack. Shift-mode hold at SS passes with the 12 ps asked in the flow's
  shift session. At FF one APB input misses by 0.8 ps where the flow's
  session met it by 12.1 ps: sign-off reads the input delay from a register
  at the mean (``u_rsp_path.check_high[41]``), whose early arrival differs
  from that of the register the flow's session picks. The next layout asks
  20 ps (+20.0 ps at FF in the flow's session on this layout's route).
- sdc and goals are unchanged.

Flat timing and the clock report on this layout (own scripts,
``make clock-report``):

=========================  ==============  ==============
item                       thirteenth      fourteenth
=========================  ==============  ==============
func SS, clk setup         +7.4 ps         +5.6 ps
func SS, clk_q setup       -41.4 ps        +41.9 ps
func FF, hold              met             +6.8 ps
shift SS, hold             -25.7 ps        -17.1 ps
shift FF, hold             -6.1 ps         -9.8 ps
clk skew at SS             99.4 ps         127.0 ps (limit 120)
clk_q mean at SS           757.7 ps        786.3 ps (765 +- 25)
=========================  ==============  ==============

The lanes' clk to clk_q paths pass now that the lane is closed against the
top's pin arrivals and the tree's derate (``runs/lane-signoff.rst``). The
clk skew runs from ``u_req_arb.release_tag[6]`` at 612.7 ps, a top register,
to the lanes' ``u_frag_fifo.transfer_data`` registers at up to 739.8 ps. The
new lane clocks those crossing registers 60 to 90 ps after its plain ones
(nominal, lane alone), where the last lane gave 55 to 70 ps. Both lanes'
tree stages put them 62 ps late, so the spread came in the later stages;
which repair moved them was not isolated. The shift-mode misses are
all input ports (``cxl_snp_addr``, ``cxl_data``, ``dma_ready``, ``apb_*``),
whose input delays flat timing counts from a register at the mean over both
levels' registers.

Seventh whole run
=================

The seventh run (``build/signoff/sgw-run7``) judged the fifteenth layout,
with the M7 straps on tracks 47 and 57, the band's third strap on track 70
and 20 ps of hold asked in the shift-mode ECO sessions
(``runs/excerpts/sgw-signoff-7.txt``). It ended with 24 checks passing.

- IR. VSS passed (7.8 mV at the lanes at most), and VDD missed at
  1.5289% (9.63 mV at ``u_lane_1``), still along the lanes' pins: 12.5 mA
  reaches the middle of lane 5's pin at y = 179.976 um through the 0.34 um
  from the VDD strap. VDD was the worse of the two at about the same
  distance, so the next layout moved the straps to tracks 48 and 58.
- Slack. Every item passed, shift-mode hold at FF included; the pending
  row named the old miss, and the check fails on it.
- Electrical. Four pins of ``u_lane_5/scan_out[3]``'s net read 0.3226 ns
  against 0.32 ns, where the flow's session met the limit. The ECO of the
  next layout keeps 3% of every slew limit in hand.
- Flat timing passed in every mode and corner; the clock report missed the
  clk mean (677.5 ps, target 645 +- 25) and the clk_q mean (800.8 ps, 765 +-
  25). The tree stage's aims came down to 15, 15 and 20 ps above the targets.

Eighth whole run
================

The eighth run (``build/signoff/sgw-run8``) judged the sixteenth layout,
the flow of the seventh with the straps on tracks 48 and 58, the tree's new
aims and the ECO's slew margin (``runs/excerpts/sgw-signoff-8.txt``).
It ended with 24 checks passing; slack and electrical failed only on their
pending rows, which named the older misses. With the two rows removed,
``--only slack,electrical`` on the same layout passed both (setup +9.2 ps,
hold +2.2 ps).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 1.5573 % (at most 1.5), 9.81 mV at u_lane_5 (203.04, 223.56)
   OPEN  sdc          21 of 22 items passed
           fail input_delay/func: div_sync: [-0.6663, -0.3538] ns against the mean clock arrival at SS
   OPEN  goals        0 of 1 items passed

=====================  ==========  ==========  ==========  ==========
figure                 run 5       run 6       run 7       run 8
=====================  ==========  ==========  ==========  ==========
layout                 13th        14th        15th        16th
setup slack (ps)       +4.9        +8.0        +29.1       +9.2
hold slack (ps)        -2.5        -0.8        +9.4        +2.2
IR, VDD                12.71%      1.82%       1.53%       1.27%
IR, VSS                11.89%      1.81%       1.24%       1.56%
worst scan_en slew     0.534 ns    passes      passes      passes
power at SS            539 mW      543 mW      544 mW      543 mW
=====================  ==========  ==========  ==========  ==========

- IR. VDD passes (1.27%, 7.99 mV at a clock buffer beside the tag array).
  VSS misses by 0.36 mV at the lanes: the VSS strap on track 58 stands
  0.37 um from the middle of the lanes' pins, against 0.30 um on track 57,
  and the VSS landing of each M8 pair lies 1.2 um above the pair's centre.
  A lane whose M6 supply pins are 0.544 um wide, against 0.288, would halve
  the pin's share. That lane was tried on this flow: its detailed route
  left 550 violations before its ECO, which cleared them, and ended with
  setup -18.5 ps and hold -22.3 ps at SS, so it is not in this commit.
- Slack and electrical pass: the shift sessions ask 20 ps of hold, and the
  ECO keeps 3% of every slew limit in hand (the lanes' ``scan_out`` nets now
  0.3139 ns at SS).
- sdc and goals are unchanged: the ``div_sync`` window is the chip's to
  give, and the fragment rate is the workload's (``runs/sgw-line-rate.rst``).

Ninth whole run
===============

The ninth run (``build/signoff/sgw-run9``, ``runs/excerpts/sgw-signoff-9.txt``)
judged the seventeenth routed layout: the flow of commit 522cf64, with the
lane closed against its derived pin budgets (``runs/lane-pins.rst``), the pin
windows sized from their counts and the band macros' grid without a halo
above and below the files. The limits are those of the RTL freeze (IR 1.7%
at the top, ``div_sync`` timed against the clk pin by the limits), and the
project's own ``div_sync`` entry and the IR, sdc and flat timing rows have
left the configuration and the pending list.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 32 pins over; worst wire68935/A 0.3803 ns (at most 0.32), u_lane_1/scan_out[2] 0.3803 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  sdc          22 of 22 items passed
   OPEN  goals        1 of 2 items passed

- IR passed at 1.54% (9.71 mV) against 1.7%, and the sdc check passed with
  the limits' own ``div_sync`` window. Setup was +3.5 ps and hold +6.4 ps.
- Electrical failed on the lanes' ``scan_out`` pins: 32 pins up to
  0.380 ns at SS. The new lane's timing view gives ``scan_out[2]`` a
  transition of 300 ps at its smallest load, because the chain's last
  register stands far from the pin, and the lane had sized that driver for
  the 5 fF of its SDC. The top's repair had already put a buffer at each
  pin. The lane's SDC now loads ``scan_out`` with 15 fF, and the next layout
  rebuilds both levels with it.

Tenth run, nineteenth layout
============================

The nineteenth routed top carries the request arbiter change
(``runs/sgw-line-rate.rst``, Attempt 2) and the lane with 15 fF and a
150 ps slew limit at ``scan_out``. Its flow gate gave setup +8.1 ps and hold
+38.7 ps at SS, +8.2 and +9.0 ps at FF. The tenth run
(``build/signoff/sgw-run10``, ``runs/excerpts/sgw-signoff-10.txt``) was
stopped after 22 checks, all passing (electrical, slack, equivalence, bench,
mutants and gate-level runs among them), so that the lane could be signed
first; lvs, ir, clocks, sdc and drc were not run on this layout. Flat
timing in both modes at SS and FF and every clock report item pass on it
(``runs/excerpts/flat-timing-layout19.txt``; clk 651.1 ps, clk_h 762.5,
clk_q 764.3, clk skew 104.2, worst crossing 94.0 ps).

A lane at a 200 ps ``scan_out`` limit passed its own sign-off
(``build/signoff/lane-run10``), but the top built on it missed setup by
82.6 ps on 198 clk endpoints at both SS and FF. The cause was not found in
the session, and the 150 ps lane stays the one of record.

Eleventh run, nineteenth layout rebuilt
=======================================

The machine was replaced, so ``make signoff`` rebuilt both levels from a
clean checkout of commit 60b862b; the flow gate gave the same slacks as
before. The eleventh run (``build/signoff/sgw``,
``runs/excerpts/sgw-signoff-11.txt``) is the first whole run on the
nineteenth layout. Every check that the tenth run had not reached passed:
lvs, ir, exceptions, clocks, constrained, sdc and drc (319 of 1,595
windows). It failed only record, whose figures dated from the sixteenth
layout and the frozen RTL, and stayed open on the listed fragment rate goal
and on the lane's open run. The own parts of the same ``make signoff``
passed: the reset X check, the shift through every chain, flat timing in
both modes at SS and FF, the clock report, the lane pin check (13 listed
ports), the SLVT share (6.8%) and utilization. Its flow gate part was
stopped, because a checkout of two unchanged flow files had renewed their
dates and make began to rebuild the lane.

Twelfth run, twentieth layout
=============================

The twentieth routed top is built on the lane whose ``scan_out`` pins stand
beside the east segment buffer (``runs/lane-signoff.rst``, tenth run). Its
flow gate gave setup +6.4 ps and hold +46.0 ps at SS, +6.5 and +19.9 ps at
FF. The twelfth run (``build/signoff/sgw-rec`` in a second checkout) took
only the checks that give the recorded figures, with ``--record``: size,
structure, placement, design, bench, electrical, parasitics, slack, power,
routing, exceptions, constrained and sdc all passed, and
``runs/signoff.csv`` holds its figures.

======================  ==========  ==========
figure                  run 11      run 12
======================  ==========  ==========
setup slack (ps)        +19.5       +10.7
hold slack (ps)         +8.0        +16.9
cell area (um2)         10,227      10,665
wire length (um)        1,188,900   1,175,690
power (mW)              539.7       539.3
synthesized cells       31,790      31,790
======================  ==========  ==========

Fourteenth and fifteenth runs, twenty-first layout
==================================================

The twenty-first routed top is placed and repaired with the lane pin
budgets as path delay bounds (``runs/lane-pins.rst``, Twenty-first layout).
``make signoff`` from a clean checkout of commit 774bb77 ran the fourteenth
run (``build/signoff/sgw``, ``runs/excerpts/sgw-signoff-14.txt``): 28 checks
passed, the fragment rate goal stayed open at 97.7%, and record failed on
the cell area alone, 10,112 um2 against the recorded 10,665 um2 (5% under,
against 2%). The fifteenth run, a whole run on the same build with
``--record`` (``build/signoff/sgw-rec``,
``runs/excerpts/sgw-signoff-15.txt``), renewed ``runs/signoff.csv``.

======================  ==========  ==========
figure                  run 12      run 14
======================  ==========  ==========
setup slack (ps)        +10.7       +11.3
hold slack (ps)         +16.9       +6.1
cell area (um2)         10,665      10,112
wire length (um)        1,175,690   1,186,240
power (mW)              539.3       538.9
synthesized cells       31,790      31,790
======================  ==========  ==========

The hold slack is the shift mode's at TT (+6.1 ps); in the functional mode
it is +8.2 ps at FF. Both lie inside the top, since the lanes are timed by
their views here. The top's placed cells fell from 83,648 to 75,394 with
the bounds. Which repair steps gave up those cells was not traced.
