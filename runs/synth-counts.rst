Synthesis: cell counts, clock gates and engine count
====================================================

We synthesized both levels at full size, with and without clock gating, to
size the lane and to see what the clock gates save. Each level is built at the
SS corner (0.63 V, 100 C) against its functional constraints, with RVT flops,
LVT and SLVT data cells, and registers kept under their RTL names. The lane was
built with ``ENGINES`` at 1, 2 and 3 by a parameter override (``make
synth-engines``), and the top once, with ``sgw_lane`` as a black box (``make
synth``). The runs without gates used ``CLOCK_GATING=0`` in folders of their
own.

The final counts were taken at 03:58 UTC on 22 December 2026, on the RTL of
commit ``fa56c83``, with no local change to either level. The top had just
gained pipeline registers for timing, and the lane the SHORT fragment in the
FIFO reservation, so the top has 11,027 flops and the lane 8,026 at two
engines.

Clock gates
-----------

Synthesis infers the gates from register enables. Its settings:

- ``ICGx1_ASAP7_75t_R`` is the only gate, and it is the only ICG taken off the
  barred cells. Synthesis takes one named cell, so the larger ICGs stay barred.
- An enable must be shared by at least 8 register bits to get a gate. By area
  a gate pays for itself at two or three bits (0.26 um2, against about 0.14 um2
  of enable logic a bit), but each gate is one more sink and point of skew in
  the clock tree, so smaller groups keep their enable multiplexers. Synthesis
  splits larger groups by the drive of the ICGx1, so every gate clocks 4 to 8
  flops.
- The test enable ``SE`` of every inferred gate is tied low through one
  ``TIELO`` cell. Synthesis offers no way to connect it to ``scan_en``, so scan
  stitching must do that, as the plan asks (Test section). Until then the
  gates are functional only. No gate has ``ENA`` or ``SE`` tied high.

In the lane, 725 gates clock 5,666 register bits, and 1,235 bits keep their
enable multiplexers (1,131 in groups under 8 bits and 104 behind a late or
untimed enable). At the top, 326 gates clock 2,469 bits, and 1,145 bits keep
their multiplexers (809 and 336). The synthesis log lines are quoted in
``tools/README.rst``.

At two engines the gates take 6,932 cells (21%) and 590 um2 (12%) off the lane,
and 2,707 cells and 227 um2 off the top.

Counts
------

Cells are all standard cells of the netlist, clock gates included. Logic cells
leave out buffers and ties. Macros are not counted as cells. Area is the cell
area without the SRAMs.

.. list-table:: Gated netlists
   :header-rows: 1

   * - level
     - ENGINES
     - cells
     - logic cells
     - flops
     - clock gates
     - SLVT share
     - area (um2)
   * - lane
     - 1
     - 23,903
     - 23,897
     - 7,520
     - 664
     - 3.6%
     - 3,921
   * - lane
     - 2
     - 25,586
     - 25,580
     - 8,026
     - 725
     - 4.2%
     - 4,198
   * - lane
     - 3
     - 27,125
     - 27,119
     - 8,532
     - 786
     - 4.0%
     - 4,466
   * - top
     -
     - 32,279
     - 32,273
     - 11,027
     - 326
     - 1.1%
     - 5,162

.. list-table:: Netlists without clock gates
   :header-rows: 1

   * - level
     - ENGINES
     - cells
     - logic cells
     - flops
     - SLVT share
     - area (um2)
   * - lane
     - 1
     - 31,323
     - 31,317
     - 7,520
     - 2.6%
     - 4,470
   * - lane
     - 2
     - 32,518
     - 32,512
     - 8,026
     - 2.3%
     - 4,788
   * - lane
     - 3
     - 36,166
     - 36,160
     - 8,532
     - 3.9%
     - 5,128
   * - top
     -
     - 34,986
     - 34,980
     - 11,027
     - 3.2%
     - 5,389

Each level has 4 buffers and 2 ties after synthesis, so logic cells are 6 below
cells. The lane holds 4 SRAMs and the top 20, with the eight lanes as boxes.

Block total
-----------

.. list-table:: 8 x lane + top against the planned 262,000 cells
   :header-rows: 1

   * - ENGINES
     - gated
     - against plan
     - without gates
     - against plan
   * - 1
     - 223,503
     - -14.7%
     - 285,570
     - +9.0%
   * - 2
     - 236,967
     - -9.6%
     - 295,130
     - +12.6%
   * - 3
     - 249,279
     - -4.9%
     - 324,314
     - +23.8%

With clock gates, ``ENGINES = 3`` comes nearest to the plan by the synthesized
count, and without them ``ENGINES = 1``. The block's cell area at two engines
is 38,745 um2 with gates and 43,694 um2 without, and the 52 SRAMs add
31,101 um2. Without gates the third engine adds 3,648 cells
against 1,195 for the second, and we have not looked into why. The plan counts placed cells, though,
and placement adds more than the gaps above. The placed netlists at two engines
(gated, from the same RTL) hold:

.. list-table:: Cells added by placement at ENGINES = 2
   :header-rows: 1

   * - level
     - synthesized
     - placed
     - buffers added
     - ties added
   * - lane
     - 25,586
     - 28,339
     - 486
     - 1,890
   * - top
     - 32,279
     - 53,384
     - 18,220
     - 2,776

That makes 280,096 placed cells at two engines before the clock tree, 6.9%
above the plan. The lane is near its planned 29,000. The top is far above its
30,000, and most of the excess is the 18,224 buffers of the top's placement
repair. The ties are those of the scan flops' ``SI`` and ``SE`` (one per 8
flops) and of constant inputs split by placement. So at ``ENGINES = 2`` the
block is near the estimate only if the top's repair buffers come down. With the
same growth for each lane, three engines give about 292,000 placed cells and
one engine about 267,000. The placed counts at one and three engines were not
taken.

Where the cells go
------------------

An engine adds about 1,600 cells, 506 flops and 61 clock gates to a gated lane,
far less than the 11,000 cells an engine that the plan estimated. Most of a
lane is fixed cost, and most of that is flops:

.. list-table:: Flops by unit at ENGINES = 2
   :header-rows: 1

   * - lane unit
     - flops
     - top unit
     - flops
   * - ``u_frag_fifo``
     - 2,863
     - ``u_rsp_path``
     - 3,827
   * - ``u_prefetch``
     - 1,209
     - ``u_req_arb``
     - 2,249
   * - ``u_admit``
     - 775
     - ``u_ort``
     - 2,111
   * - ``u_release``
     - 716
     - ``u_tag_array``
     - 860
   * - ``u_sched``
     - 533
     - ``u_cxl_port``
     - 635
   * - ``u_rsp_capture``
     - 519
     - ``u_dispatch``
     - 552
   * - ``g_engine[0]``, ``g_engine[1]``
     - 496 each
     - ``u_apb_regs``
     - 382
   * - others
     - 419
     - others
     - 411

The fragment FIFO holds 24 entries of about 119 bits in flops, a third of the
lane's flops. At 16 entries, the least that covers the release wait at the full
fragment rate, it would save about 950 flops a lane, some 7,600 over the block.
At the top, ``u_rsp_path`` (the column copies of the response bus),
``u_req_arb`` and ``u_ort`` hold 74% of the flops. The top has grown from
9,611 to 11,027 flops since the first count, by the pipeline registers added
for timing.

SLVT stays far below the 35% limit everywhere.

Timing seen by synthesis
------------------------

Synthesis estimates the layout (wires, clock tree and the buffers it leaves
to layout) and reports the clock as met or missed by that estimate:

.. list-table::
   :header-rows: 1

   * - level
     - slack by the estimate
     - latest path
   * - lane, gated
     - -18 ps
     - ``u_frag_out.frag_valid`` to the ``frag_valid`` pin
   * - lane, without gates
     - -13 ps
     - ``u_frag_out.frag_data[68]`` to its pin
   * - top, gated
     - +2 ps
     - ``u_rsp_path.held_group[6]`` to ``u_ort.owed[0]``
   * - top, without gates
     - +5 ps
     - ``u_snoop.flight_valid`` to ``u_snoop.rsp_valid``

The lane's miss is the clk_q output register driving its pin, which sign-off
times from the mean clock arrival at the registers, as before. With gates,
one internal lane path also misses by the estimate, ``u_squash.squash_set[0]``
to ``u_sched.event_valid[0]`` by 5.5 ps, where the lane without gates has
10 ps to spare on its worst internal path. No path of the top misses, but the clk paths of
both levels have under 10 ps to spare before layout.

Equivalence
-----------

The gated netlists were proved equal to the RTL by ``make equiv``, with the
hints of the synthesis, and the clock gates compared as library cells, latch
included. The proof assumes what ``tools/README.rst`` lists: ``scan_en`` held
at 0, the resets held low together with no clock tick counted,
registers free rather than paired, an x in the RTL taken as any value,
registers without reset free to take any value after the reset, and no check
of glitches or crossings on clocks and resets.

.. list-table:: Proofs on the final RTL, 03:59 to 04:01 UTC
   :header-rows: 1

   * - netlist
     - verdict
     - time
   * - lane, ENGINES = 2, synthesized
     - equivalent
     - 10 s
   * - top, synthesized
     - equivalent
     - 8 s
   * - lane, ENGINES = 1 and 3, synthesized
     - equivalent
     - under 10 s each
   * - lane, ENGINES = 1, without gates
     - equivalent
     - 10 s
   * - lane and top, placed (``3_place.v``)
     - equivalent
     - 8 s each

The placed netlists are those of the layout runs at 03:24 (lane) and 03:52
(top), placed from gated netlists, with scan flops swapped in and their ``SI``
and ``SE`` tied low. They hold the same flops and gates as the final
synthesis. An earlier pair, placed at 03:15 from our first gated netlists,
passed against the RTL of that time as well.

As a check that the job sees the gates, a copy of the gated lane netlist with
one gate's ``ENA`` tied low was found not equivalent (exit 1) in under a
minute.

On the lane RTL of 03:16, before the last lane change, the gated lane at one
engine was not decided: the search ran out of its budget after 1,234 s, with
256 gates among the registers without partner, and again with the gates read
as plain enables. On the final RTL it passes in seconds. We have not
found out why, so a lane proof that stays open after a small RTL change is a
risk to watch, and ``make equiv`` fails on it (exit 2).

Not checked
-----------

- The counts rest on RTL that is still changing, and must be taken again once
  both levels are final.
- The clock tree is not in any count, and placed counts exist only at two
  engines.
- The netlists without gates were counted but not proved, apart from the lane
  at one engine.
- ``SE`` of the inferred gates stays tied low until scan stitching connects it
  to ``scan_en``. Nothing checks that connection yet.
- How layout builds the clock tree below the gates, and the skew of gated
  against ungated flops, has not been looked at.
- Slack here is the synthesis estimate at SS against the functional
  constraints. It is no sign-off figure, and synthesis does not time hold.

Engine count
------------

We keep ``ENGINES = 2``, the plan's value. The counts straddle the plan's
262,000 cells: with clock gates the synthesized block is 236,967 cells at two
engines (-9.6%) and 249,279 at three (-4.9%), while the placed block is
280,096 at two (+6.9%), of which 18,224 are repair buffers of the top's long
buses. By synthesized cells three engines come nearest, and by placed cells
one engine would (about 268,000 estimated from the lane's engine share). One
engine cannot meet the locked fragment rate, since it parses one descriptor
per eight clk cycles, half a fragment per clk_q cycle. Two engines lie within
10% of the plan by both counts, and neither count is padded or cut. The
block stays this far from the estimate until the top's buffering is brought
down; the placed count is the figure to watch.
