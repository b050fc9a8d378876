Lane floorplan and power grid
=============================

These runs took the lane partition ``sgw_lane`` from its synthesized netlist
to a floorplan with macros, pins, taps and the power grid, and sized the M5
straps over the macros. They ran with ``make lane-floorplan`` and ``make
lane-place``, at four threads.

Outline
-------

The floorplan sizes the core from the netlist, so the core holds the cells
and the four macros at 63% with the plan's aspect of 104/124. The outline
adds the 1.08 um core margin on each side and is rounded up to 0.432 um in x
and 0.54 um in y. Utilization is taken over the core, as sign-off takes it.
The plan's own derivation divides by the whole outline, which would give a
core about 2.5 points fuller.

On the netlist of 25,586 cells:

.. code-block:: text

   OUTLINE 124.416 x 104.760 um (plan 124.0 x 104.0 um)
   OUTLINE cells 4197.8 um2, macros 3674.0 um2, core 12543.5 um2, utilization 62.8%

The cell area counts LEF footprints, 0.164 um2 a cell against the plan's
estimate of 0.15. Swapping the flops for scan flops and adding the taps
raises the utilization to 68.0% before placement, and placement repair
leaves 69.1%. The outline follows the netlist until it is frozen with the
RTL. It was 128.3 x 108.0 um on the skeleton, 128.7 x 108.5 um on the
first filled-in netlists (about 33,500 cells), and is 124.4 x 104.8 um now.

Macros
------

Both segment buffer SRAMs sit flush in the north corners, the west one
mirrored (MY) so that the pins of both face the centre line. The context
store register files sit in the south corners in the same way. Each pin edge
has a 4.32 um channel without rows, and each side that faces rows has a
1.08 um halo. The rule that blocks rows shorter than 10.8 um found none in
this floorplan.

Pins
----

The technology gives M1, M3, M5, M7 and M9 as vertical layers. M1 is the
cells' layer and M7 is above the lane's top layer, so the north edge uses M3
and M5. Slots are every second track, 72 nm on M3 and 96 nm on M5, which is
1,722 and 1,291 slots on the plan's 124 um. Over the two SRAMs M3 lies under
their obstructions, which leaves M3 about 57 um (790 slots) between them, and
M5 slots in line with an M5 strap are dropped. The 825 ports of the lane
have about 1,850 slots, so pins take less than every second slot.

The edge is cut into four spans: over the west SRAM, from it to the centre
line, from there to the east SRAM, and over that one. The first floorplan
spread each half of the edge evenly, in the order frag_, lr_, rel_, sq_ and
the response bus from the west end. That put the fragment stream over the
west SRAM, 40 to 80 um from the nearest row. On the skeleton netlist its
output registers met their 250 ps budget by 0.6 ps (249.4 ps from clk_q to
``frag_data[24]``). The fragment stream now sits between the SRAMs next to
the response bus, and only clk ports, which have 60% of the clk period
inside the lane, go over the SRAMs on M5.

Which clk ports go over which SRAM moved the worst clk path by more than
100 ps, all of it in one path of the walk scheduler (``u_sched.demand_flag``
through ``u_demand_pick`` to ``picked_walk``, eleven levels of logic), which
the placer stretches or not. These runs all used one netlist (31,380 cells):

.. list-table:: Pin spans at placement (SS, func)
   :header-rows: 1

   * - over the west SRAM
     - over the east SRAM
     - clk WNS
     - clk_q WNS
     - worst frag_ output
   * - halves spread evenly, frag_ at the west end
     -
     - 45.3 ps
     - 86.5 ps
     - 94.5 ps
   * - lr_, rel_, sq_
     - wd_, cfg_, st_, scan_
     - -69.6 ps
     - 62.8 ps
     - 115.5 ps
   * - scan_, cfg_, st_
     - sq_, rel_, lr_, wd_
     - -39.2 ps
     - 88.4 ps
     - 125.8 ps
   * - wd_, cfg_, st_, scan_
     - lr_, rel_, sq_
     - 1.0 ps
     - 76.9 ps
     - 113.7 ps
   * - none
     - all clk ports
     - 50.2 ps
     - 58.0 ps
     - 107.1 ps
   * - sq_, rel_ (kept)
     - lr_, wd_, cfg_, st_, scan_
     - 52.6 ps
     - 61.2 ps
     - 104.3 ps

The scheduler path is the RTL's to shorten: as long as it sits near the
clock period, any floorplan change can break it again.

On the final grid, with M5 straps every 2.7 um (see below), and the
current outline:

.. code-block:: text

   PINS west_outer: 24 pins on 273 slots
   PINS west_inner: 371 pins on 634 slots
   PINS east_inner: 258 pins on 637 slots
   PINS east_outer: 172 pins on 260 slots
   PINS 440 on M5
   PINS 385 on M3

Power grid
----------

The lane is fed at its M6 straps, which are its supply pins, so its drop is
what the M5 straps, the rails and the vias add below them. With about 22 mW
in the cells (the placed lane at a toggle rate of 0.2) over 8,500 um2
(4.1 uA/um2 at 0.63 V), and M5 and M6 pairs every 5.4 um, the mean drop is:

- rails (M1 and M2 together, about 28 ohm/um), 5.4 um between straps:
  4.1 uA/um2 x 0.54 um x 28 ohm/um x (5.4 um)^2 / 8 = 0.2 mV
- M5 strap of 0.12 um (3.9 ohm/um), 5.4 um between M6 straps:
  4.1 uA/um2 x 5.4 um x 3.9 ohm/um x (5.4 um)^2 / 8 = 0.3 mV
- the M2 to M5 via stack at each crossing, 12 uA through about 46 ohm:
  0.55 mV

That is about 1 mV against the 6.3 mV budget. The router's analysis of the
placed lane found the worst drop three to four times the mean, in the dense
logic between the SRAMs. Two changes followed.

- The first grid took the core's M5 straps over the macros as well. A
  context store macro is 8.36 um wide, so only one or two VDD straps reached
  its M4 stripes, and with the SRAMs' Liberty power the drop there was well
  over budget. Each macro now has M5 straps of its own, every 2.7 um over the
  SRAMs and every 1.08 um over the register files, joined to the M6 straps.
- On a later netlist the worst drop in the cells reached 4.5 mV (0.71%). The
  core's M5 pairs now stand every 2.7 um, which halves the rail and strap
  terms and the current of each via stack, for 14% of the M5 tracks.

.. list-table:: Static drop at SS from the placed lane (toggle rate 0.2 at the inputs)
   :header-rows: 1

   * - netlist
     - M5 pitch in the core
     - grid over the macros
     - SRAM power
     - VDD worst
     - VSS worst
   * - skeleton
     - 5.4 um
     - core straps only
     - Liberty (21.2 mW)
     - 10.2 mV (1.63%)
     - 10.4 mV (1.65%)
   * - skeleton
     - 5.4 um
     - core straps only
     - limits (13 mW)
     - 3.75 mV (0.60%)
     - 3.80 mV (0.60%)
   * - skeleton
     - 5.4 um
     - macro grids
     - limits (13 mW)
     - 3.0 mV (0.48%)
     - 3.1 mV (0.49%)
   * - 33,258 cells
     - 5.4 um
     - macro grids
     - limits (13 mW)
     - 4.46 mV (0.71%)
     - 4.12 mV (0.65%)
   * - 33,258 cells
     - 2.7 um
     - macro grids
     - limits (13 mW)
     - 2.05 mV (0.33%)
     - 2.12 mV (0.34%)
   * - 25,074 cells
     - 2.7 um
     - macro grids
     - limits (13 mW)
     - 1.39 mV (0.22%)
     - 1.32 mV (0.21%)
   * - 25,586 cells, cut pitch 78 nm on V5
     - 2.7 um
     - macro grids
     - limits (13 mW)
     - 1.39 mV (0.22%)
     - 1.72 mV (0.27%)

Doubling the M6 straps instead gave 3.83 and 3.38 mV. The cuts between M5
and M6 now stand 78 nm apart along M6 (54 nm of space against the deck's
33 nm), the pitch that the top needs between M6 and M7; pdngen's own array
had 34 nm, which the deck allows on V5. The wider pitch cost 0.4 mV on VSS. The figures are
estimates: the cell power comes from a fixed toggle rate, not from the
workload, and the analysis is the router's own, fed at every M6 strap. The
full drop check is sign-off's and has not run yet.

Floorplan check
---------------

``make lane-check`` holds the placed DEF to the floorplan and scan targets
(19 items, all passed). ``make lane-check-fails`` mirrors the first SRAM in
a copy of the DEF and expects the check to fail, and it did:

.. code-block:: text

   FAIL macro u_segbuf.u_half_0.u_ram: R0 at 1.08 56.88, planned MY in the north_west corner, FIRM
   FAIL keep-out u_segbuf.u_half_0.u_ram: halo 0.0 1.08 4.32 0.0 um, pin channel 0.0 um on the west side, 0 rows inside
   17 passed, 2 failed
