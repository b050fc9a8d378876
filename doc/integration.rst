donegal-sgw integration notes
=============================

The walker is one hard block, ``sgw``, with the lane partition ``sgw_lane``
placed eight times inside it. The chip places ``sgw`` as a macro, joins its
supply at the M7 straps, routes its own buses over it on the M7 tracks that
the block keeps free, and times it from the block's Liberty or flat from the
netlists. These notes give what the chip needs for that. Figures come from
the twenty-first routed top and its lane, the layout of release 1.1, as
written by ``make handoff`` and ``make clock-report`` on the build of ``make
signoff`` at commit 774bb77, unless a row names another run. The block is not signed off (see Open items).

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``
from the finished layouts, then the crossing report and the view check.

.. list-table::
   :header-rows: 1

   * - view
     - top (``sgw/``)
     - lane (``lane/``)
   * - layout, streamed from the DEF with the cells' GDS merged in
     - ``sgw.gds``, the lane placed as one cell
     - ``sgw_lane.gds``
   * - abstract
     - ``sgw.lef``
     - ``sgw_lane.lef``
   * - timing, functional mode, one session a corner, without driving cells
     - ``sgw_SS.lib``, ``sgw_TT.lib``, ``sgw_FF.lib``, written with the
       lane views of the same corner
     - ``sgw_lane_SS.lib``, ``sgw_lane_TT.lib``, ``sgw_lane_FF.lib``
   * - timing, shift mode, as above
     - ``sgw_shift_SS.lib``, ``sgw_shift_TT.lib``, ``sgw_shift_FF.lib``,
       written with the lanes' functional views of the same corner
     - ``sgw_lane_shift_SS.lib``, ``sgw_lane_shift_TT.lib``,
       ``sgw_lane_shift_FF.lib``
   * - netlist
     - ``sgw.v``, with ``sgw_lane`` as a cell
     - ``sgw_lane.v``
   * - parasitics
     - ``sgw.spef``
     - ``sgw_lane.spef``
   * - constraints, budgets resolved at SS
     - ``sgw_func.sdc``, ``sgw_shift.sdc``
     - ``sgw_lane_func.sdc``, ``sgw_lane_shift.sdc``
   * - crossing report
     - ``sgw_crossings.rpt``, flat across both levels
     -

Each GDS defines every cell exactly once. KLayout streams the level's DEF
and merges in the standard cells' GDS and, at the top, the lane's GDS, whose
standard and via cells the top then shares. The Liberty ``area`` of each
view is the outline that the LEF gives (152,604.778 um2 for the top and
13,033.820 um2 for the lane), because a chip reads it as the block's
footprint. The timing model alone would give the area of the cells inside.

The top's shift views are written with the lanes' functional views, which
keep the chain arcs for that purpose, as the top's flow and sign-off time
the shift mode. The lane's own shift views relate every arc to ``clk`` and
leave ``clk_q`` on no arc, because the lane's shift constraints put one
clock on both pins. A chip flow that times the lanes apart from the top in
the shift mode must therefore bring scan_clk to both pins at the same time.

``make handoff-check`` reads each view once, in a fresh session of the tool
that reads it, and fails when one does not load. The LEF is read with the
kit's technology LEF and its signal pins are compared with the netlist's
ports. The GDS is read by KLayout and held to the LEF outline, and at the
top each cell that the lane's GDS also defines must hold the same shapes
there. Each Liberty is read by the timer on its netlist, with its area held
to the LEF outline and its pins, directions and arcs compared with the
netlist's ports. Each SDC is read by the timer on the netlist and SPEF. The
report (``check/views.rpt``) counts the warnings of every session. ``make
handoff-check-fails`` shows the check refusing a LEF, a GDS and a Liberty
cut in half, a shift view with the cells' area, a top view written without
the lanes' views and a top GDS with one cell's shapes written twice.

Outline and pins
----------------

The block is 540.864 x 282.150 um, with its origin at the south-west
corner. The lanes are 124.416 x 104.760 um. Lanes 0 to 3 stand
at y = 6.210 um (R0) and lanes 4 to 7 at y = 171.180 um (MX), in columns at
x = 6.048, 140.832, 275.616 and 410.400 um. The band of top logic between
the rows is 60.21 um high. The block routes M1 to M7 and the lanes M1 to M6.

All 1,771 signal pins have one shape each, on the edge named below. Spans
are along the edge, in um from the south-west corner.

.. list-table:: Pin map (the top's LEF)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - span
   * - north
     - M7
     - ``cxl_data*``
     - 523
     - x = 141.5 to 356.2
   * - north
     - M7
     - ``cxl_req*``, ``cxl_rsp*``, ``cxl_snp*``
     - 108
     - x = 356.3 to 399.2
   * - south
     - M7
     - ``dma_*`` of lanes 0 to 3
     - 4 x 106
     - x = 7.0 to 67.2, 141.8 to 202.0, 277.1 to 336.7, 411.4 to 471.5
   * - south
     - M7
     - ``dma_*`` of lanes 4 to 7
     - 4 x 106
     - x = 69.2 to 129.4, 204.0 to 262.1, 338.8 to 398.9, 473.6 to 533.7
   * - south
     - M7
     - ``qm_*``
     - 130
     - x = 246.4 to 294.4
   * - west
     - M4
     - ``apb_*``
     - 81
     - y = 115.1 to 128.3
   * - west
     - M4
     - clocks, resets, ``div_sync``, ``scan_mode``, ``scan_en``
     - 9
     - y = 130.0 to 141.0
   * - west
     - M4
     - ``scan_in*``, ``scan_out*``
     - 72
     - y = 112.0 to 170.1
   * - east
     -
     - none
     - 0
     -

Each lane's 106 DMA pins lie below its own column, north lanes beside south
lanes, so a lane's ``dma_frag`` bits 104n to 104n+103 sit together.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - rate
     - insertion target from the pin at SS
     - block's tree at SS (mean over flops)
     - at FF
   * - ``clk``
     - 1.28 GHz
     - 645 ps (clk), 765 ps (clk_h and clk_q), each mean within 25 ps
     - clk 648.4 ps, clk_h 757.3 ps, clk_q 766.7 ps
     - 393.1, 424.6 and 432.4 ps
   * - ``pclk``
     - 100 MHz, asynchronous
     - none
     - 647.5 ps
     - 392.3 ps
   * - ``scan_clk``
     - 100 MHz, shift mode only
     - none
     - 921.9 ps
     - 497.7 ps

clk_h and clk_q are made inside the block, at the clock center, from
``clk``. The chip therefore sees one clock pin for the whole family. Its tree
should bring ``clk`` to the pin so that the block's registers, 645 ps (clk)
and 765 ps (clk_h, clk_q) behind the pin, line up with the chip's own
registers of the same clock. The link controller's clk_h registers and the
queue manager's clk_q registers are the neighbours that the CXL.cache and
queue manager budgets below assume to be balanced so.

The skew limit is 120 ps within each domain and between clk and the divided
clocks at crossing flops. The crossing report gives every pair of crossing
flops by its place, and on this layout every crossing lies inside one level.
No flop pair between clk and clk_h or clk_q spans the lane boundary, because
every lane port is registered in the clock of its pin.

.. list-table:: Domains and crossings (``sgw_crossings.rpt``)
   :header-rows: 1

   * - item
     - SS
     - FF
     - limit
   * - skew clk, clk_h, clk_q
     - 89.7, 18.1, 94.8 ps
     - 66.2, 8.0, 52.6 ps
     - 120 ps
   * - clk to clk_h, inside the top (119 pairs)
     - +59.8 to +71.3 ps
     - -3.9 to +7.8 ps
     - 120 ps
   * - clk to clk_q, inside the lanes (2,512 pairs)
     - +57.7 to +88.5 ps
     - +0.3 to +23.5 ps
     - 120 ps
   * - clk to clk_q, inside the top (11 pairs)
     - -1.1 to +0.7 ps
     - -31.0 to -29.5 ps
     - 120 ps
   * - clk_h to clk, inside the top (2,692 pairs)
     - -78.6 to -40.8 ps
     - -12.6 to +16.4 ps
     - 120 ps
   * - clk_q to clk, inside the lanes (16 pairs)
     - -78.5 to -62.5 ps
     - -20.1 to -4.2 ps
     - 120 ps
   * - clk_q to clk, inside the top (268 pairs)
     - -6.0 to +17.1 ps
     - +22.0 to +38.4 ps
     - 120 ps

Skew is the capture flop's latency less the launch flop's. The insertion
target is judged at SS only.

Divider phase
-------------

``div_sync`` is a clk pulse from the chip's clock controller that the
neighbours' dividers share. A clk edge that samples it high restarts both
dividers, so that clk_h and clk_q rise together on the next clk edge, in
phase with the link controller and the queue manager. ``rst_n`` never moves
the phase, and the dividers have no reset, so the chip must pulse
``div_sync`` before ``por_n`` ends.

The divider registers take clk at the trunk, 163.3 ps behind the pin at SS,
ahead of the tree, so that the divided clocks reach their registers at their
targets. ``div_sync`` is therefore timed from the clock's edge at the pin, not
from the tree's mean. Its budget, in the specification's limits, is an input
delay of 0 to 0.3125 ns against the pin (40% of the clk cycle outside). The
chip's controller must launch it from a register clocked at the chip's trunk
and must not change it before the clk edge reaches the block's pin.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers,
except where the last column says pin. Delays are outside the block.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - driver
     - load
   * - ``cxl_*``
     - clk_h
     - 0 to 0.7 ns
     - 0 to 0.7 ns
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``qm_*``, ``dma_*``
     - clk_q
     - 0 to 1.7 ns
     - 0 to 1.7 ns
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - ``apb_*``
     - pclk
     - 0 to 5.0 ns
     - 0 to 5.0 ns
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - ``div_sync``
     - clk, against the pin
     - 0 to 0.3125 ns
     -
     - BUFx2_ASAP7_75t_R
     -
   * - ``rst_n``, ``por_n``, ``presetn``
     - asynchronous
     - at most 781.25 ps from the pin to the reset synchronizers, no hold
       check
     -
     - BUFx2_ASAP7_75t_R
     -
   * - ``scan_in*``, ``scan_clk``, ``scan_out*``
     - clk
     - 0 to 0.078 ns, ``scan_in`` a false path
     - 0 to 0.078 ns, ``scan_out`` a false path
     - BUFx2_ASAP7_75t_R
     - 10 fF

In the shift mode every port is timed against scan_clk with 0 to 4.0 ns
outside, a BUFx2_ASAP7_75t_R driver and 10 fF. ``scan_mode`` and ``scan_en``
are held by case analysis in both modes (0 in ``func``, 1 in ``shift``).

The lane's own views carry the budgets that the top gives its pins. They
matter only to a chip flow that times the lanes apart from the top.

.. list-table:: Lane pins, functional mode
   :header-rows: 1

   * - pins
     - clock
     - input delay
     - output delay
     - driver
     - load
   * - ``frag_*``
     - clk_q
     - 0 to 2.3 ns (``frag_ready``)
     - 0 to 2.781 ns
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``rst_q_n``
     - clk_q
     - 0 to 1.25 ns
     -
     - BUFx2_ASAP7_75t_R
     -
   * - every other pin
     - clk
     - the port's own budget, 330 to 475 ps
     - the port's own budget, 430 to 550 ps
     - BUFx2_ASAP7_75t_R
     - 5 fF
   * - ``scan_in*``, ``scan_out*``
     - clk
     - 312.5 ps
     - 312.5 ps, 150 ps slew at most
     - BUFx2_ASAP7_75t_R
     - 15 fF

The clk budgets count from the clock of the lane's reference register and
are listed port by port in ``constraints/lane/budgets.tcl``, derived as
``doc/plan.rst`` (Lane pin budgets) gives. The top's placement and repairs
are bounded by these budgets, and on this layout every port meets its
budget in flat timing, setup at SS with at least 13.2 ps to spare
(``rel_slot``) and hold at FF with at least 45.0 ps (``lr_addr``)
(``runs/lane-pins.rst``, ``runs/excerpts/lane-pins-layout21.txt``). A chip
flow that times the lanes apart from the top can therefore use the lane's
views with these budgets. In the
lane's shift mode every pin has 0 to 4.0 ns against scan_clk.

The hand-off SDC files give these budgets as plain numbers, each with a
``-reference_pin`` on a register clock pin inside the block, from which the
budget counts once the tree is built. They need none of the project's
scripts. The lane's
files carry the top's pin arrivals at SS (460 ps on clk and 645 ps on
clk_q) as source latency, and the top's arrivals at TT and FF are in the
lane's own constraints.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - first access after it ends
   * - ``por_n`` (cold)
     - everything in the clk family but the dividers, the outstanding-read
       table and owed snoop responses included
     - the pclk domain, the divider phase
     - each ready rises one cycle of its port's clock after the reset, and
       all clk, clk_h and clk_q resets end on one clk_q edge
   * - ``rst_n`` (warm)
     - lanes, dispatcher, arbiter, tag valid bits, configuration, the WALKS,
       SNOOPS and SQUASHES counters
     - outstanding reads (their data is dropped on arrival and the tag freed
       then), owed snoop responses (answered in order)
     - as for ``por_n``, and an APB access to a clk-side register during the
       reset, or within two pclk cycles after the readies rise, ends with
       ``apb_pslverr`` and no effect
   * - ``presetn``
     - APB side and its handshake state
     - the configuration in clk registers, so walks go on
     - an APB write in the first pclk cycle after the reset takes effect
       (the testbench's preset run)

All three are asynchronous on assertion and synchronized in their own
domain. A pulse of ``rst_n`` or ``por_n`` of any length resets the clk,
clk_h and clk_q sides together. While the logic behind a port is in reset its
ready and valid are low. The readies and valids of the CXL.cache, queue
manager and DMA ports fall on one clk_q edge, the second to the fifth clk
edge after ``rst_n`` or ``por_n`` falls, and the reset ends on the seventh to
the tenth clk edge after the pin rises. A walk taken before ``qm_ready``
falls is dropped with the walks that were running, and a walk taken after it
rises again is served. ``apb_pready`` is low from the first pclk edge after
``presetn`` falls.

Test
----

There are 36 scan chains. Lane n uses ``scan_in`` and ``scan_out`` bits 4n to
4n + 3, and the top's own chains bits 32 to 35. Every functional register is
a scan register with only a QN output, so every chain inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - length (cells, latches included)
     - lockup latches
   * - 32 lane chains
     - 2,006 to 2,007
     - one in chain 3 of each lane
   * - 4 top chains
     - 2,754 to 2,756
     - two in chain 32, one in chain 35

The ``shift`` mode is ``scan_mode`` = 1 and ``scan_en`` = 1. ``scan_mode``
selects ``scan_clk`` in the four clock muxes (clk, clk_h, clk_q and pclk), so
the dividers are bypassed and every register shifts on scan_clk. The scan
inputs of the clk_h and clk_q muxes take the clk mux output through buffers
that match the divider's delay, so the shift mode sees the skews of the
functional mode. Each chain ends on an AND with ``scan_mode``, so
``scan_out`` holds 0 in the functional mode. ``scan_clk`` at 100 MHz loads
the longest chain in 27.6 us.

Routing over the block
----------------------

The chip owns a third of the M7 tracks over the whole block. The block
keeps no wire, strap or pin on them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - M7 tracks
     - 8,451, pitch 0.064 um, first track at x = 0.016 um
   * - period
     - 78 tracks (4.992 um), 109 periods across the block
   * - reserved for the chip
     - tracks 0 to 25 of every period, blocked at x = 4.992k to
       4.992k + 1.632 um, 2,834 tracks (33.5%)
   * - block's straps in each period
     - VDD on track 48 (x = 4.992k + 3.088), VSS on track 58
       (x = 4.992k + 3.728), 0.544 um wide
   * - band register files
     - a third strap on track 70, VDD and VSS by turns

The top's LEF blocks M7 only over the kept tracks (65.8% of the outline),
ending each blockage one wire spacing short of the reserved stretch. Every
other layer up to M7 is blocked whole, and the LEF's supply pins are the M7
straps alone.

Supply
------

The block's supply pins are its M7 straps, which run north to south over
the whole die and are joined down to the lanes' M6 pins and the band's
grid. The chip's M8 straps must land on them.

- The M8 straps run east to west in VDD and VSS pairs, one pair every 40 um,
  centred on the die's height at y = 21.075 um plus multiples of 40 um
  (seven pairs, the last at y = 261.075 um).
- A pair's VDD strap lies 1.2 um below its centre line and its VSS strap
  1.2 um above, each 1.6 um wide, and each lands on every M7 strap of its net
  that it crosses.
- The pair at y = 141.075 um must be present, because it crosses the tag
  and ORT register files, whose drop grows with the square of their
  distance to a pair.

The static IR-drop limit of 2.5% per rail is shared out as 0.8% inside a
lane and 1.7% at the top (the specification's limits). Sign-off feeds the
top at three points on every landing of the pairs above.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - lane
     - 0.8%
     - 0.342% (2.16 mV)
     - 0.373% (2.35 mV)
     - lane sign-off of release 1.1
   * - top
     - 1.7%
     - 1.217% (7.67 mV, at ``u_lane_1``)
     - 1.540% (9.70 mV, at ``u_lane_5``)
     - top sign-off of release 1.1

The drops add to at most 0.37 + 1.54 = 1.91% for VSS, against 2.5%. Power
at SS with the workload's activity is 42.9 mW a lane and 538.9 mW for the
block.

SRAM power for IR is an estimate, added by sign-off to each SRAM's own
Liberty power.

.. list-table::
   :header-rows: 1

   * - SRAM
     - count
     - power for IR (estimate)
   * - ``fakeram7_64x256``
     - 16 (two a lane)
     - 4 mW
   * - ``fakeregfile_128x64``
     - 20 (two a lane, four in the band)
     - 2.5 mW
   * - ``fakeregfile_32x46``
     - 16 (tag array)
     - 1.2 mW

The SRAMs have a typical view only, the same in all three corners, with a
derate of 10%. Every timing figure through an SRAM, in flat timing, in
sign-off and in the block's SS, TT and FF Liberty, is therefore an estimate,
and so are the SRAM power and the IR figures above. The kit's SRAM GDS
cells are empty abstracts, so the block's GDS has no SRAM layout in them.

Open items
----------

At release 1.1 the lane is signed off and the block is open on one goal. The
twenty-fourth layout carries the repairs at the ports (the interface
specification as it now stands, Resets above among them). Its lane is signed
off, and its top's sign-off gave SIGNOFF OPEN on the fragment rate goal alone. Two of the project's own checks
fail on it: the clock report at SS, where the clk_q mean is 809.7 ps against
765 +- 25 ps and the worst crossing 121.8 ps against 120 ps (clk to clk_q
inside the lanes), and the reset X check on the top RTL alone
(``runs/port-repairs.rst``, Twenty-fourth layout). ``make handoff`` on it
passes the view check (22 items), and its crossing report gives the same clk
to clk_q miss (``runs/excerpts/handoff-views-layout24.txt``). The figures
below stay those of release 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - fragment rate of the slowest lane
     - 87.5% against 100%, under the lowest of the plan's workload at
       seeds 1 to 1024 in both layouts (87.98%, ``make workload-seeds`` on
       commit 35c4391), and 96.6% in the sign-off run at seed 1. Line rate
       99.4%, under the lowest of 99.53%.

Three weaknesses of the hand-off that the view check showed at release 1.0
are mended (``runs/handoff-views.rst``, on the release 1.0 layout), and
release 1.1 is handed off with the mended views:

- The top's GDS held the shapes of the 221 cells that the lane's GDS also
  defines twice. KLayout now streams each level's DEF and merges in the
  cells' GDS and the lane's, so that every cell is defined once. The view
  check fails on a shared cell with other shapes than the lane's, and it
  failed on the release GDS and passes on the new one. A flat XOR of every
  layer against the release GDS is empty. Sign-off's DRC and LVS pass on
  the new GDS, the lane's in ``signoff run signoff/lane.toml --only drc,lvs
  --out build/signoff/lane-handoff`` and the top's in ``--only
  drc,lvs,levels --out build/signoff/sgw-handoff``, with the same stock
  marker counts as at release (``runs/excerpts/lane-handoff-drc-lvs.txt``,
  ``runs/excerpts/sgw-handoff-drc-lvs.txt``). The top's levels check needs a
  whole lane run on the new GDS. It failed on the lane's partial run, and
  passed (``--only levels --out build/signoff/sgw-handoff-levels``) after a
  whole lane run gave SIGNOFF PASS (``--out
  build/signoff/lane-handoff-full``, ``runs/excerpts/lane-handoff-full.txt``).
- The Liberty ``area`` was that of the cells (87,828 um2 for the top). Every
  view now states the outline, and the view check holds it to the LEF.
- No shift-mode Liberty was written, and the functional views leave 43 top
  ports on no arc (``scan_clk``, ``scan_en``, ``scan_mode``, ``scan_in*``
  and the top's ``scan_out[35:32]``). The shift views of both levels at SS,
  TT and FF leave only ``scan_en`` and ``scan_mode`` on no arc, with
  ``clk`` and ``pclk`` at the top, which ``scan_mode`` switches off, and
  ``clk_q`` at the lane. All 20 views load, and the view check passes its 22
  items (``runs/excerpts/handoff-views-merge.txt``).

These remain:

- The lane's shift views relate every arc to ``clk`` (see Hand-off views).
- The hand-off SDC files name a reference pin inside the block, and their
  driving cells stand for the chip's drivers. At the chip, the budgets
  become the chip's own constraints.
