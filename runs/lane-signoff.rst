Lane sign-off, first whole run
==============================

The first ``signoff run signoff/lane.toml`` ran on the lane routed by the flow
of commit eb61b65 (signals M2 to M5, scan chains stitched in placement, ECO
at SS and then FF on extracted parasitics). The flow's own figures for that
layout were SS setup +30.3 ps, SS hold +9.8 ps, FF setup +168.6 ps and FF
hold +7.3 ps, with no router violation and no unrouted net.

Verdict: SIGNOFF FAIL, 22 groups passed. DRC (on 36 of 143 windows), LVS,
routing, IR, parasitics, clocks, the functional timing at every corner,
bench, mutants and RTL passed. These failed:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail unread_input: 1 unread inputs not listed ...: scan_mode
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 317 crossings with no [[crossing]] entry:
           u_frag_fifo.transfer_data[9] (clk) to u_frag_out.spare_data[9] (clk_q), ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between:
           frag_ready, lr_credit, rel_ack_valid, rsp_valid, rst_q_n and 2 more
   FAIL  slack        33 of 36 items passed
           fail hold/shift/FF: -0.030168 ns (at least 0),
           u_frag_out.phase_toggle$_SDFF_PP0_/QN to u_frag_fifo.phase_seen$_SDFF_PP0_/D
   FAIL  gatesim      20 of 22 items passed
           fail synth/test=snoops: fails from seed1, seed2, seed3, ones: BENCH FAIL
           lane 0 walk 32 (set 16 later 1) fragment 4 ...
   ERROR record       runs/signoff.csv has no row for lane

Figures: setup slack +41.6 ps, hold slack -30.2 ps (shift, FF), power
43.2 mW, cell area 5,734 um2, 35,202 timed endpoints.

Diagnosis and fixes
-------------------

- ``scan_mode`` is a lane port of the plan that no lane logic reads, because
  the top's clock center selects scan_clk. It is listed under ``[[allow]]``.
- clk_q is clk divided by four at the top, so the two lane clocks keep a fixed
  phase, and the SDC times every path between them. ``related_clocks`` now
  says so.
- The shift-mode hold miss is a clk_q to clk crossing register. The shift SDC
  gave both lane clock pins the same arrival, while past the top's clock muxes
  scan_clk runs down the clk and clk_q trees and reaches clk_q about 235 ps
  later. The shift SDC now carries the same pin arrivals as the functional one.
- Port buffers. A buffer inserted at every port whose net several cells share
  (3 at placement), kept from later repair, put a weak buffer at the head of
  a reset tree and left the lane's global route 6% over capacity, with setup
  at -216 ps after repair. The step was taken out again, and the item stays
  open in ``signoff/pending``.
- The gate-level failure of ``test=snoops`` appears on both netlists from
  every start, while the RTL bench passes. Its cause is not found yet; it is
  listed in ``signoff/pending``.
- ``record`` needs a run with ``--record``, which comes once the rest passes.

Second and third runs
---------------------

The second run, on the same layout with the fixes to the configuration,
passed structure and crossings. It failed sdc: sign-off takes a source
latency only on a clock, so the shift SDC could not state the two pins'
arrivals, and that change went back. It also showed the shift-mode hold of
``rst_q_n`` into the clk_q registers at -136 ps, since the lane's flow
repaired the functional mode only. The ECO now starts with a session in
shift mode at SS. The gate-level failure came from the testbench's host
model: it read a line of its memory in the same expression as the test for
the line, the simulator ran the read first and added the line with its
random start value, and the lane was sent bits that the bench never wrote
(commit a9269ad).

The third run, with ``--record``, is on the lane rebuilt by the flow of this
commit (ECO in shift mode at SS, then SS and FF; setup margin 15 ps in the
ECO). The flow's gate passes: SS setup +9.9 ps, SS hold +13.1 ps, FF setup
+130.3 ps, FF hold +1.0 ps, no router violation, no unrouted net. Sign-off
(``runs/excerpts/lane-signoff-3.txt``):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 6 ports meet logic with no buffer or pad between:
           frag_ready, lr_credit, rel_ack_valid, rsp_valid, rst_q_n and 1 more
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.00186 ns (at least 0),
           u_frag_out.phase_toggle$_SDFF_PP0_/QN to u_frag_fifo.phase_seen$_SDFF_PP0_/D
   SIGNOFF FAIL lane (not signed off): 25 passed; failed: slack, electrical

======================  ========  ========  ========
figure                  run 1     run 2     run 3
======================  ========  ========  ========
setup slack (ps)        +41.6     +41.6     +24.8
hold slack (ps)         -30.2     -136.1    -1.9
power (mW)              43.2      43.2      43.2
cell area (um2)         5,734     5,734     5,759
gatesim                 fail      fail      pass
======================  ========  ========  ========

Open: the shift-mode hold at FF misses by 1.9 ps on four endpoints, since the
shift session repairs at SS only; the next fix is a larger hold margin in the
lane's ECO (``routed_hold_margin``), which also widens the functional FF hold
of +1.0 ps that flat timing is expected to eat. The port buffers stay open as
above. The DRC ran on 36 of the die's 143 windows.

Fourth run
----------

The lane's flow changed only in what it reports to the top: its insertion
delay is now measured with a clock buffer of the top's tree at its clock
pins, not the port budgets' BUFx2, and without derates (clk 227.8 ps,
clk_q 158.7 ps, against 253.6 and 189.1). Its layout is that of the third
run, and the fourth whole run on it, made with ``--record`` in the same
checkout as the top's third run so that the top's levels check finds it,
gave the same two open items and figures (``runs/excerpts/lane-signoff-4.txt``):
port buffers on six shared port nets, and shift-mode hold at FF at -1.9 ps
on 4 endpoints. It ends OPEN, not FAIL, since both items are listed.

Fifth run: signed off
---------------------

The lane's flow changed in three ways since the fourth run. Its chains end on
an AND with ``scan_mode``, so that ``scan_out`` holds 0 in the functional
mode. Its input ports get a buffer each (``BUFx4``) at placement, which later
repairs keep. The ECO adds a shift-mode session at FF after the one at SS.
The fifth whole run, made with ``--record`` on the lane of this commit
(``runs/excerpts/lane-signoff-5.txt``), passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  structure    7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  ========  ========
figure                  run 4     run 5
======================  ========  ========
setup slack (ps)        +24.8     +28.2
hold slack (ps)         -1.9      +7.3
power (mW)              43.2      43.0
cell area (um2)         5,759     5,616
wire length (um)        241,361   252,657
======================  ========  ========

The structure check no longer needs the allowance for an unread
``scan_mode``, since the chain-end gates read it, and the two pending rows of
the lane (port buffers, shift-mode hold at FF) are gone. The DRC ran on 36 of
the die's 143 windows. The mutant check passes its bars with eight survivors
(four of 30 drawn over all modules, four of 20 in control logic), listed in
the excerpt. ``runs/mutants.rst`` answers them.

Sixth run: the top's pin arrivals
---------------------------------

Flat timing of the top's thirteenth layout missed clk_q setup by 41.4 ps on
276 lane endpoints, from ``u_frag_fifo.transfer_valid`` (clk) to
``u_frag_out.spare_data`` (clk_q). The lane's SDC put its clk and clk_q pins
at 380 and 615 ps (SS), where the top's tree gives about 460 and 645 ps
nominal, and flat timing also derates the top's two branches beyond the
divider, which part clk_q from clk. Read at each lane's pins with the 5%
derate, clk_q follows clk by at least 120 ps for a setup check and by at
most 238 ps for a hold check at SS, against 185 ps nominal.

The lane's SDC now sets the pins at the top's nominal means for each corner
(SS 460 and 645 ps, TT 342 and 462, FF 273 and 358) and adds the difference
to the uncertainty of the clk to clk_q and clk_q to clk checks (65 and 53 ps
at SS, 47 and 40 at TT, 38 and 32 at FF). Timed on the old lane with the new
SDC, 35 endpoints missed setup by up to 35.5 ps; the flow closed the lane
against it from placement on. The sixth whole run, made with ``--record``
into ``build/signoff/lane-run7`` (``runs/excerpts/lane-signoff-6.txt``),
passed every check.

======================  ========  ========
figure                  run 5     run 6
======================  ========  ========
setup slack (ps)        +28.2     +26.6
hold slack (ps)         +7.3      +4.6
power (mW)              43.0      43.4
cell area (um2)         5,616     5,767
wire length (um)        252,657   262,867
synthesized cells       25,601    25,429
======================  ========  ========

Synthesis reads the lane's SDC, so it ran again for this run and gave 172
fewer cells from the same RTL; equivalence with the RTL passed on the new
netlist. The pin arrivals come from the top's
thirteenth layout; a top rebuilt against this lane moves them by a few ps,
which the flat timing of that top shows. The mutant check kept the same six
survivors as the fifth run.

Seventh run: derived pin budgets
--------------------------------

The lane's SDC now takes one budget for each clk port from
``constraints/lane/budgets.tcl``, derived from the top's sixteenth layout and
the lane's own slack (``runs/lane-pins.rst``), in place of 312.5 ps at every
pin. The lane was closed against them from synthesis on, and the seventh
whole run (``build/signoff/lane-run8``, ``runs/excerpts/lane-signoff-7.txt``)
passed every check.

======================  ========  ========
figure                  run 6     run 7
======================  ========  ========
setup slack (ps)        +26.6     +19.5
hold slack (ps)         +4.6      +9.1
IR drop                 n/a       0.33%, 2.09 mV
power (mW)              43.4      42.9
cell area (um2)         5,767     5,726
wire length (um)        262,867   260,350
synthesized cells       25,429    25,585
======================  ========  ========

The top built on this lane read 0.380 ns of slew at ``scan_out[2]``
(``runs/sgw-signoff.rst``, ninth run), which the lane's own run does not
judge, since its SDC loads the pin with 5 fF. The next lane loads
``scan_out`` with 15 fF.

Eighth run: scan_out drive
--------------------------

The lane now loads ``scan_out`` with 15 fF and limits its slew to 150 ps, so
that the top reads every lane pin under 0.32 ns (it read 0.380 ns on the
seventeenth top). The eighth run (``build/signoff/lane-run9``,
``runs/excerpts/lane-signoff-8.txt``) failed two checks: electrical, where
``scan_out[1]`` reached 0.1847 ns against the SDC's own 150 ps, and record,
since the request arbiter change moved the bench's fragment rates
(97.7 against 94.4 recorded). Both are in ``signoff/pending``. A lane at
200 ps passed every check (``build/signoff/lane-run10``), but its top missed
setup (``runs/sgw-signoff.rst``, tenth run) and it was not kept.

Ninth run: the nineteenth layout rebuilt
----------------------------------------

The machine was replaced, so ``make signoff`` rebuilt both levels from a
clean checkout of commit 60b862b. The lane came out as before, and the
ninth run (``build/signoff/lane``, ``runs/excerpts/lane-signoff-9.txt``)
repeated the eighth: every check passed but electrical (``scan_out[1]``
0.1847 ns, ``scan_out[2]`` 0.1761 ns at SS against 150 ps) and record, both
listed.

The cause of the slew is the pin site. The four ``scan_out`` pins stood at
the east end of the lane's north edge, over the east segment buffer, where
no cell can sit. The repair's last buffer stood 40 um inside the lane
(``wire12084``, a BUFx12f at x = 85 um for a pin at x = 123 um, 22 fF of
wire), and the wire's own resistance over the macro set the slew at the pin.
A first try that put a kept BUFx4 at each pin left the pins where they were,
and the placer legalized the buffers to the same rows, 40 um away (0.25 to
0.30 ns). The pins now stand at the east end of the east inner span, beside
the macro's west edge, with a kept BUFx4 at each (``flow/lane/config.tcl``,
``flow/lane/place.tcl``).

Tenth run: scan_out beside the segment buffer
---------------------------------------------

On the twentieth layout each ``scan_out`` wire is 1.7 to 3.1 fF from its
buffer to the pin. The tenth run (``build/signoff/lane-rec``, with
``--record``, ``runs/excerpts/lane-signoff-10.txt``) passed every check and
renewed the lane's figures in ``runs/signoff.csv``. It ran in a second
checkout outside the project's parent folder, so its lock check had nothing
to compare; the ``make signoff`` run of the release compares it.

=========================  ========  ========
figure                     run 9     run 10
=========================  ========  ========
setup slack (ps)           +19.6     +21.0
hold slack (ps)            +5.5      +4.8
worst scan_out slew (ns)   0.1847    0.0555
power (mW)                 43.0      42.9
cell area (um2)            5,726     5,758
wire length (um)           258,832   257,904
=========================  ========  ========

Run 9 read its worst ``scan_out`` slew at SS and run 10 at TT, where the pin
comes nearest its limit. At SS the lane's worst slew is now an inner pin at
0.2944 ns against Liberty's 0.32 ns.

Twelfth run: release 1.1
------------------------

``make signoff`` from a clean checkout of commit 774bb77 rebuilt the lane
unchanged by the top's budget bounds, since those act only in the top's
sessions, and its run (``build/signoff/lane``,
``runs/excerpts/lane-signoff-12.txt``) gave SIGNOFF PASS on 29 checks with
the figures of run 10: setup +21.0 ps, hold +4.8 ps, 42.9 mW, cell area
5,758 um2. Its record check passed against the figures of run 10.
