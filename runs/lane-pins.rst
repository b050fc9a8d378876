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
