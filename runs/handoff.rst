Hand-off of the sixteenth routed top
====================================

``make handoff`` ran on the sixteenth routed top (built by the flow of
commit 6042971) and the lane of its sixth sign-off run, with the finished
layouts taken as they stood and their views written again. It wrote GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC for each mode of
both levels, the crossing report, and the view check. The whole target took
about a minute.

Crossing report
---------------

Every crossing between clk and clk_h or clk_q lies inside one level. None
spans the lane boundary, because every lane port is registered in the clock
of its pin. The worst pair is a lane's fragment FIFO into its clk_q output
register (``runs/excerpts/crossing-report-layout16.txt``):

.. code-block:: text

   clk > clk_q    inside lane    2512     694.7   678.3..717.0      782.9   764.4..802.9     +56.3..+113.7   113.7 PASS
   clk_h > clk    inside top     2692     773.2   765.3..776.7      695.1   674.7..714.9     -98.0..-56.7     98.0 PASS
   CLOCKS func SS: PASS (10 items)

View check
----------

The first view check passed every view, but it showed three faults of the
views themselves.

- The top's abstract blocked M7 over the whole outline, so the chip's router
  could not use the third of the M7 tracks that the floorplan keeps free for
  its buses. The abstract script now writes the M7 blockage over the kept
  stretches only, found from the layout's own reservation blockages, each
  ending one wire spacing short of a reserved stretch.
- The abstract's supply pins held, besides the M7 straps, 4,386 shapes of
  rail and strap ends on M1, M2 and M6 at the die's edge, where the chip
  must not join. The abstract script now leaves them out.
- In the top's GDS, each of the 249 cells that the lane's GDS also defines
  holds its shapes twice. The copies coincide, and sign-off's DRC and LVS
  passed on this GDS. The merge was not changed.

A second view check then crashed in the LEF session on a percent sign in its
own message, and the summary still passed with 15 of 16 items, because the
session had opened its result file before it stopped. Results are now
written only with their verdict, and a result without one fails.

==================================  ===============  ======
top LEF                             before           after
==================================  ===============  ======
M7 blocked, share of the outline    100%             65.8%
M7 stretches open for the chip      0                109
signal pins, supply pins            1,771, 2         1,771, 2
supply pin layers                   M1 M2 M6 M7      M7
==================================  ===============  ======

The cut views (``make handoff-check-fails``) failed as they must: the LEF
and the SS Liberty with a read error, the GDS at its end of file, and a top
view written without the lanes' views with 848 lane outputs on no arc. The
log lines are in the tools' notes.

Not checked
-----------

- The abstract's open M7 stretches were not routed over by a chip-level
  run. No chip floorplan exists here.
- The hand-off SDC files were read by the timer on the netlists, but no
  chip-level timing run used them with the chip's own constraints.
- No shift-mode Liberty is written, and the functional views leave the 43
  scan ports on no arc.
