Lane pin budgets
================

The column copies stand where timing places them, so the lane's pin budgets
were derived again from the top's real arrivals (the plan, Lane pin
budgets). ``make lane-budgets`` reads the lane pin table of flat timing in
func mode at SS and FF (``lane_pins.tsv``) and the lane's own slack at each
pin (``make lane-pin-slack``), and writes ``constraints/lane/budgets.tcl``.
Flat timing then checks every lane clk pin against its port's budget
(``make lane-pins``), setup at SS and hold at FF.

Derivation on the sixteenth layout
----------------------------------

Before the derivation every port had 312.5 ps, and flat timing of the
sixteenth routed top (``build/reports19``) put the top's side of 24 of the
26 ports over it, up to 504.2 ps at ``rsp_data`` and 575.2 ps at
``wd_credit``. The derivation gave 15 ports the top's worst pin plus 10 ps.
For the other 11 the lane's own worst pin would then have kept less than
10 ps, so they got what the lane can give:

==============  =========  ===========  ==========
port            top needs  lane gives   budget
==============  =========  ===========  ==========
wd_walk         453.1      355          355
lr_credit       497.9      475          475
rel_ack_slot    430.7      415          415
rsp_data        504.2      450          450
wd_credit       575.2      550          550
lr_valid        559.7      530          530
lr_addr         561.0      455          455
rel_valid       538.5      510          510
rel_slot        518.4      440          440
st_walk_done    540.6      485          485
st_squash       519.0      440          440
==============  =========  ===========  ==========

(ps after the clock of the lane's reference register.) The whole paths met
timing in flat timing. The two standalone analyses together take more than
the cycle because the lane's slowest pin of a port is rarely the one that the
top reaches last, and because flat timing credits the clock path that launch
and capture share (33.8 ps on the worst ``lr_addr[31]`` path).

The lane closed against the new budgets with setup +15.3 ps and hold
+10.0 ps in its flow, and its seventh sign-off run passed
(``runs/lane-signoff.rst``).

Seventeenth layout
------------------

On the seventeenth routed top, the first built on the derived budgets
(``build/reports20``, ``runs/excerpts/lane-pins-layout17.txt``), hold at FF
passed for every port and setup at SS missed on 13 ports. Only four of them
were among the 11 short ports above. The top's side moved by up to 130 ps
from one layout to the next (``lr_credit`` 497.9 to 375.0 ps,
``st_squash`` 519.0 to 589.0 ps), because the copy registers that drive and
receive these pins are placed by timing, which sees only the lanes' views
and not their budgets. A budget taken from one layout therefore does not
bound the next.

What would bound it, and was not done in this session: constraining the
top's own flow with the budgets (a maximum delay from the top's registers to
each lane input pin and from each lane output pin to the top's registers,
in the top's placement and repair sessions only), or bounding the copy
registers near their lanes again with regions that route. The misses stay
in ``signoff/pending`` as ``lane_pins_check`` rows with the figures of the
layout that was signed.

Twentieth layout
----------------

The twentieth routed top differs from the nineteenth only by the lane's
``scan_out`` pins and buffers (``runs/lane-signoff.rst``, tenth run), yet
setup at SS missed on 22 of the 26 ports (``make lane-pins`` in a second
checkout, ``runs/excerpts/lane-pins-layout20.txt``), up to 139.4 ps over
(``st_squash`` at lane 7, 579.4 against 440 ps). ``rel_ack_squashed`` moved
from 320.6 to 430.6 ps and ``lr_credit`` from 376.6 to 500.9 ps between the
two layouts. Hold at FF passed for every port, and flat timing met every
path in both modes at SS and FF. The pending rows now carry this layout's
figures. The two ways of bounding the top's side named above remain the
next step.

Twenty-first layout: the top's flow bounded by the budgets
----------------------------------------------------------

The third attempt bounds the top's own flow by the budgets, so that the
copy registers are placed and repaired against them and not only against
the lanes' views (``flow/sgw/lane_budgets.tcl``). Every placement and repair
session of the top restates the lane pin check as path delays, one per pin
and edge, after it reads the SDC:

- setup, an input: a maximum delay to the pin that moves its required time
  to the reference edge plus the budget, less the lane's wire from the pin
  to its first load,
- setup, an output: a maximum delay through the pin that times the top's
  paths from it as if it changed at the reference edge plus the cycle, less
  the uncertainty and the budget, with the lane's wire from its driver to
  the pin given back,
- hold, in the sessions that hold the fast corner: a minimum delay that
  asks an output to be held no later than its hold budget, and an input not
  to change before it.

A bound that would loosen the plain check is left out once the tree is
built. The reference edge is the top's arrival at the lane's clk pin plus
the lane's own arrival at its reference register, and the lane's wire at
each pin comes from the lane's layout (``flow/lane/pin_wires.tcl``, at SS
and FF). Before the tree the clocks are ideal, and the reference edge is
the ideal edge. Margins are 5 ps for setup and 10 ps for hold
(``flow/sgw/config.tcl``). Sign-off and flat timing read the SDC alone.

Two things were learned on the way. The timer already clocks a lane pin
early by the lane's latest insertion while the clocks are ideal (the view's
clock tree path, 288 ps at SS), so the placement needs no latency of its own
on the lane pins. The lane pin check counts the lane's own wire at each pin
on the top's side, up to 64 ps at ``st_squash`` and 38 ps at ``wd_walk[96]``,
which the timing view hides inside its arcs. With the wires left out the
bounds read up to 32 ps looser than the check.

Without margins, the bounds on the release layout read the three inputs
that we compared within 7 ps of the check and the three outputs 5 to 16 ps
more pessimistic. The first layout built with setup bounds alone met every
setup budget and missed two hold budgets at FF (``lr_valid`` by 10.9 ps and
``st_walk_done`` by 7.7 ps). The hold bounds read those two 5 and 3 ps more
kindly than the check, which reads an output's hold at the top's last load
and not at the pin, hence the larger hold margin. The layout built with both
bounds is the twenty-first.

.. table:: Lane pins in flat timing, func mode, setup at SS (ps after the reference edge, margin in brackets)

   ======================  =======  ====================  ====================
   port                    budget   twentieth layout      twenty-first layout
   ======================  =======  ====================  ====================
   ``rst_n``               370.0    441.0 (-71.0)         307.7 (+62.3)
   ``wd_walk``             355.0    444.2 (-89.2)         289.5 (+65.5)
   ``rel_ack_squashed``    330.0    430.6 (-100.6)        253.1 (+76.9)
   ``sq_valid``            335.0    435.6 (-100.6)        242.2 (+92.8)
   ``rsp_data``            450.0    470.9 (-20.9)         383.1 (+66.9)
   ``wd_credit``           550.0    598.8 (-48.8)         526.1 (+23.9)
   ``lr_addr``             455.0    541.7 (-86.7)         439.9 (+15.1)
   ``lr_way``              480.0    576.2 (-96.2)         456.9 (+23.1)
   ``rel_slot``            440.0    505.2 (-65.2)         426.8 (+13.2)
   ``st_busy``             490.0    607.5 (-117.5)        468.0 (+22.0)
   ``st_walk_done``        485.0    593.3 (-108.3)        455.5 (+29.5)
   ``st_squash``           440.0    579.4 (-139.4)        410.7 (+29.3)
   ports over                       22 of 26              none
   ======================  =======  ====================  ====================

Hold at FF passes at every port on the twenty-first layout; the closest is
``lr_addr``, which the top needs held until 5.0 ps against its budget of
50 ps. The outputs now keep 13 to 30 ps and the inputs 52 to 117 ps. The top
paid little for it: the top's final setup at SS with its own flow went from
+6.4 to +6.2 ps, flat timing from +7.8 to +6.2 ps on clk at SS and from
+10.3 to +8.1 ps of hold at FF, and the placed area from 118,068 to
117,514 um2. The ``lane_pins_check`` rows have left ``signoff/pending``.

