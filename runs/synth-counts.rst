Synthesis: cell counts and engine count
=======================================

We synthesized both levels at full size to size the lane and to see which
paths the RTL makes long. Each level is built at the SS corner (0.63 V,
100 C) against its functional constraints, with RVT flops, LVT and SLVT data
cells, and registers kept under their RTL names. The lane was built with
``ENGINES`` at 1, 2 and 3 by a parameter override (``make synth-engines``),
and the top once, with ``sgw_lane`` as a black box (``make synth``). The RTL
was the work in progress of both levels at the time of the run, with every
unit present.

Counts
------

Cells are all standard cells of the netlist. Logic cells leave out buffers
and ties. Macros are not counted as cells.

.. list-table::
   :header-rows: 1

   * - level
     - ENGINES
     - cells
     - logic cells
     - flops
     - SLVT share
     - macros
   * - lane
     - 1
     - 31,484
     - 31,478
     - 7,497
     - 2.5%
     - 4
   * - lane
     - 2
     - 33,507
     - 33,501
     - 7,999
     - 2.9%
     - 4
   * - lane
     - 3
     - 35,048
     - 35,042
     - 8,501
     - 2.6%
     - 4
   * - top
     -
     - 30,318
     - 30,312
     - 9,611
     - 4.0%
     - 20 and 8 lanes

.. list-table:: Block total against the planned 262,000 cells
   :header-rows: 1

   * - ENGINES
     - 8 x lane + top
     - against plan
   * - 1
     - 282,190
     - +7.7%
   * - 2
     - 298,374
     - +13.9%
   * - 3
     - 310,702
     - +18.6%

``ENGINES = 1`` comes nearest to the plan, and every engine count is above
it. The figures are before placement, which adds buffers, the clock tree and
timing repair. An engine adds 1,500 to 2,000 cells and 500 flops to a lane,
far less than the 11,000 cells an engine that the plan estimated. Most of a
lane is fixed cost, and most of that is flops:

.. list-table:: Flops of the lane at ENGINES = 2, by unit
   :header-rows: 1

   * - unit
     - flops
   * - ``u_frag_fifo``
     - 2,844
   * - ``u_prefetch``
     - 1,209
   * - ``u_admit``
     - 775
   * - ``u_release``
     - 716
   * - ``u_sched``
     - 533
   * - ``u_rsp_capture``
     - 519
   * - ``g_engine[0]``, ``g_engine[1]``
     - 492 each
   * - others
     - 419

The fragment FIFO holds 24 entries of about 118 bits in flops. At 16 entries,
the least that covers the release wait at the full fragment rate, it would
save about 950 flops a lane, some 7,600 flops and their write logic over the
block, and its reads would no longer pass the end of the array. At the top,
``u_rsp_path`` (3,686 flops, the column copies of the response bus) and
``u_req_arb`` (2,063) hold most of the flops.

SLVT stays far below the 35% limit at every engine count.

Timing seen by synthesis
------------------------

Synthesis estimates the layout (wires, clock tree and the buffers it leaves
to layout) and reports the clock as met or missed by that estimate
(``FLOW-040``):

.. code-block:: text

   lane: 33511 cells, 7999 of them registers, area 8360.8; the clock of 3125 ps
         is missed by 11 ps, at clk_q
   top:  30346 cells, 9611 of them registers, area 7145.7; the clock of 781 ps
         is met with 0 ps to spare

The worst paths of each clock by that estimate, and for the top's slower
clocks the worst endpoints by ideal clocks:

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - path
     - slack (ps)
   * - lane
     - clk
     - ``g_engine[1].u_engine.state`` to ``g_engine[1].u_engine.next_line``
     - 4.6
   * - lane
     - clk
     - ``u_release.answer_walk`` to ``u_sched.event_valid``
     - 9.0
   * - lane
     - clk
     - ``u_prefetch.stage_waited`` to ``u_prefetch.write_evict``
     - 10.2
   * - lane
     - clk_q
     - ``u_frag_out.frag_data`` to the ``frag_data`` pins
     - -11
   * - top
     - clk
     - ``u_rsp_path.held_tag`` to ``u_req_arb.reissue_count``
     - 0.3
   * - top
     - clk
     - ``u_req_arb.stage_tag`` to ``u_ort.owed``
     - 0.6
   * - top
     - clk
     - ``u_rsp_path.check_tag`` to ``u_rsp_path.held_pending``
     - 4.1
   * - top
     - clk_h
     - ``u_req_arb.req_valid`` to ``u_cxl_port.cxl_req_tag``
     - 181
   * - top
     - clk_q
     - ``u_clocks.warm_release`` to ``u_clocks.lane_rst_q_n``
     - 421
   * - top
     - pclk
     - ``u_clocks.rst_clk_n`` to ``u_clocks.u_core_running_sync.first``
     - 483

The clk_q miss of the lane is not in the RTL. Synthesis counts its estimate
of the clock tree (75 ps) against an output on a real clock, while sign-off
counts the output budget from the mean clock arrival at the registers. The
output register of ``u_frag_out`` drives its pin through one inverter.

No RTL path misses by the estimate, but the clk paths of both levels have
under 5 ps to spare before layout. Timed with ideal clocks and without the
buffers that synthesis leaves to layout, two endpoints stand out:

.. code-block:: text

   lane: Endpoint u_sched.u_demand_pick.index[0]$_DFF_P_/D, slack -13.3892, from u_sched.demand_flag[0]
   top:  Endpoint u_tag_array.bypass_addr[1]$_DFFE_PP_/D, slack -353.0596, from u_req_arb.stage_addr[1]

The top's allocation bypass and valid bits take the address and tag from
``u_req_arb`` and fan out across the tag array, where an earlier run also
showed ``u_tag_array.valid_bits`` 460 ps short before buffering. These are
the paths most likely to miss after placement, and the RTL can relieve them
with a register copy of the staged address and a decoded set and way for the
valid bits.

Not checked
-----------

- The counts rest on RTL that was still changing, and must be taken again
  once both levels are final.
- Placement, the clock tree and repair are not included, so the placed count
  will be higher. We have not measured by how much.
- Slack here is the synthesis estimate at SS against the functional
  constraints. It is no sign-off figure, and synthesis does not time hold.
- Only the netlists at ``ENGINES = 2`` were proved equal to the RTL. The
  netlists at 1 and 3 engines were counted and not checked.
