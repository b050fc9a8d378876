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
