Top RTL timing changes
======================

The first placement of the top missed clk by 264 ps at SS (586 failing
endpoints), against a goal of about 39 ps (5% of the period) at placement.
The failing groups in the record of that placement pointed at RTL structure
rather than floorplan: wide decodes in the snoop's S3, deep logic in the
request arbiter, single registers that fed all four column copies or all
eight lanes, and a clk_h to clk path through the ORT read. We changed the
top RTL, synthesized it with the lane as a black box (``make synth-sgw``),
and placed it with ``make sgw-place`` at four threads on the same floorplan,
settings and lane views. Ports and their timing are unchanged.

Changes
-------

- Column copies. Each ``u_rsp_path.u_column_N`` now also holds the lane's
  walk dispatch (``wd_valid``, ``wd_walk``), ``cfg_prefetch`` and the three
  status outputs, so every path between the band and a lane pin is at most
  one column away. The column region of the floorplan places them.
- Line copies. A west and an east clk_h copy of the H2D line each feed two
  columns. They hold each line for the clk_h cycle after the port register.
- Data check. The tag is captured from the clk_h port register into clk
  first, the ORT is read in the next clk cycle and the line is decided in
  the third. The decision is registered once in the band before the column
  copies. The ORT read takes three copies of the tag, one for each state
  array.
- Snoop pipeline. The snoop is captured into clk (S0) before its tag read.
  The valid and pending rows of the next S3 set are read one cycle ahead,
  with the current clear and the data decided in that cycle taken out, and
  registered in the tag array and the ORT, so S3 starts from registers.
  The one-hot set for the clear and the squash decode is registered in four
  copies, one for each group of four ways. Squashes and release answers
  are registered in S4 before the column copies, which keeps their depth to
  the lane equal to the data's. The response queue records the outcome from
  S4.
- Request arbiter. Line requests and releases sit in circular queues, so a
  pop only moves a pointer. The round robin works from registered
  eligibility with a one-hot priority mask, and its grant is registered
  before it selects a queue head. The busy bit of each head is registered.
  The ORT's read data is registered before the RdShared FIFO, which now has
  four entries, and the FIFO's next head is picked from two candidates that
  depend on registers only.
- Dispatcher. The walk is copied into clk in the first clk cycle of its clk_q
  cycle, checked in the second and dispatched in the third.
- Phase and reset. The arbiter, snoop, response path and dispatcher keep
  their own copy of the divider phase, taken one cycle ahead from the clock
  center. The clock center gives each band unit its own copy of the clk
  reset register. Every clk register sampled by a clk_h or clk_q register
  still changes only at clk edges where that clock does not rise.

The snoop bound costs one clk_h cycle more: the testbench measured 4 clk_h
cycles for a miss and 7 for a hit on a resident line (3 and 6 before),
within the 8 allowed.

Interface rules
---------------

We checked the top RTL against the current interface specification and
changed it where it differed:

- ``rst_n`` now clears the column copies, S4 and the data stage, which drops
  everything on its way to the lanes. A squashed read whose data is decided
  in a warm reset is not sent again, and its tag is freed. The ORT turns
  pending and squashed entries into owed ones and clears the squashed bits.
- The allocation waits for a squash of its lane from the clear until the
  acknowledgement is captured (before, only for the one cycle after S3).
- Data and a SnpInv accepted on the same clk_h edge: the ORT read of the
  data is one clk cycle ahead of the snoop's compare, and the pending row
  of the snoop's set has the data's decision taken out, so the snoop finds
  the line resident, squashes it and answers hit.

The other rules held already: the snoop's ready counts every snoop accepted
and not answered at the port, the hit and squash are decided at the clear
from the valid row, the allocation waits for a snoop to its set in compare
or clear, a snoop enters the tag pipeline ahead of a waiting release, each
``sq_ack`` clears the oldest response waiting on that lane, the dispatcher's
checks run in the order DISABLED, CONTEXT, FUNCTION, ZERO, and the APB
registers answer misaligned addresses with ``apb_pslverr`` and ignore
writes to read-only ones without it. WALKS counts the lanes' walk-done
pulses, which the lane gives only for admitted walks.

Results
-------

=====================  =========  ==========  =========  ================
run                    clk WNS    clk TNS     failing    cells, registers
=====================  =========  ==========  =========  ================
first top RTL          -264.4 ps  -31,276 ps  586        27,438, 7,675
column and S3 changes  -125.3 ps  -13,417 ps  363        31,316, 9,611
S3 rows read ahead     -199.0 ps  -7,226 ps   155        31,082, 9,846
copies of rows, reset  -296.3 ps  -3,607 ps   103        30,134, 10,063
=====================  =========  ==========  =========  ================

clk_h, clk_q and pclk meet in every run (clk_h +156 ps in the last). The
number of failing endpoints and the TNS fell in every run, while the WNS
moved with whichever single wide path the placer spread worst. Worst path
of each failing group, first RTL against the last run:

=============================  ========  ========  ==================================
start and end unit             before    after     worst path after
=============================  ========  ========  ==================================
u_req_arb to u_req_arb         -264.4    -272.5    ``queue_read`` to ``head_busy``
u_clocks to u_req_arb          -257.3    met
u_snoop to u_rsp_path          -213.9    met
u_snoop to u_snoop             -152.2    met
u_cxl_port to u_rsp_path       -92.2     met
u_lane to u_apb_regs           -80.0     met
u_rsp_path to u_ort            -51.1     met
u_snoop to u_tag_array         -50.2     -78.7     ``s2_valid`` to ``valid_row``
u_ort to u_req_arb             -40.3     met
u_snoop to u_ort               -28.8     -192.2    ``s2_valid`` to ``pending_row``
u_apb_regs to u_lane           -27.7     met
u_dispatch to u_dispatch       -24.3     -137.4    ``walk_copy`` to ``check_function``
u_dispatch to u_lane           -10.6     met
u_rsp_path to u_rsp_path       met       -296.3    ``check_tag`` to ``held_squashed``
u_req_arb to u_tag_array       met       -99.3     ``stage_tag`` to ``bypass_valid``
u_lane to u_req_arb            met       -33.2     ``rel_slot`` to the release capture
u_clocks to u_snoop            met       -24.5     ``band_rst_n[1]`` to ``rsp_valid``
=============================  ========  ========  ==================================

.. code-block:: text

   CLOCK clk    period   781.2 ps  WNS  -296.3 ps (-37.9% of period)  TNS    -3606.8 ps  failing   103 of 14742 endpoints
   u_rsp_path -> u_rsp_path   -296.3   10   71.8  u_rsp_path.check_tag[10] -> u_rsp_path.held_squashed
   u_req_arb -> u_req_arb     -272.5   14  169.4  u_req_arb.queue_read[7] -> u_req_arb.head_busy[7]
   u_snoop -> u_ort           -192.2   21  179.7  u_snoop.s2_valid -> u_ort.pending_row[8]

What is left
------------

Every remaining group is one register driving a decode or mux over a
512-entry array whose flops the placer spreads, and most of their delay is
buffers for slew on long nets, not logic:

- The ORT read of the data's tag (512 to 1 for each state array). Reading
  it in two cycles, 128 to 1 in each group of four ways and then 4 to 1
  with the decision, or one tag copy per group, would shorten each net.
- The busy lookup of each lane's head (64 to 1 from the ORT's pending and
  owed bits, over 170 um). Doing the lookup inside the ORT from a registered
  head slot would leave one wire per lane.
- The row reads for the next S3, whose set is muxed by ``s2_valid`` between
  the snoop and the waiting release. Reading the snoop row and the release
  row separately from registered one-hot sets, and choosing in S3, takes
  ``s2_valid`` off them.
- The dispatcher's window compares, which the placer pulled 126 um apart.

Not run or not met
------------------

- clk WNS is -296.3 ps in the last run against the goal of about -39 ps,
  so the goal is not met. The best single run gave -125.3 ps.
- Each change was placed once, with seed 1, so the figures carry the
  placer's spread between draws.
- The checks were a Verilator lint (``-Wall``, clean for the top's files)
  and a directed smoke testbench of the top with the lane RTL: walks,
  RdShared and data, snoops on empty, pending and resident lines, a warm
  reset in flight, the response queue under a held ``cxl_rsp_ready``,
  ``presetn`` alone and APB corner cases. It passes. The project's
  self-checking testbench, equivalence and sign-off were not run on the
  changed RTL.
- The floorplan check, the picture and the routability trial were not run
  again.

Second pass: reads over the 512-entry arrays
============================================

After the first pass every failing group was one register driving a decode
or a mux over a 512-entry array, and most of its delay was buffers on the
select nets. We split those reads so that no select net spans a whole array,
without moving any of them to another cycle. The ports, the cycle of every
decision, the snoop bound (4 clk_h for a miss, 7 for a hit), the equal depth
of data and squash from the ordering point, and the crossing rule of the
divided clocks are unchanged. None of the new registers is sampled by a
clk_h or clk_q register.

Changes
-------

- Data check. The tag capture now also registers a one-hot lane group of the
  tag and a copy of its 6-bit slot for each of the eight groups. The ORT reads
  each group of 64 tags with its own slot copy and picks the group with the
  one-hot copy, which replaces the three 9-bit tag copies.
- Head busy. The ORT keeps a copy of the slot of each of the arbiter's two
  queue entries per lane, written by the queue's own write, and registers the
  busy bit of every entry next to its state flops. The arbiter picks its
  head's bit after that register. A head still counts only from its second
  cycle, when the bit of its entry is its own, so the eligibility is the same
  in every cycle that it is used.
- S3 rows. The snoop's valid and pending rows and the release's valid row are
  read apart, so ``s2_valid`` no longer selects a set on the read. Both sets
  come as registered one-hot copies, one for each group of four ways: the tag
  array and the ORT take the snoop's set with S2 from S1, and the arbiter
  registers the release's with ``release_tag``. S3 uses the snoop's rows for
  the compare and squash and the release's row for the release, which needs
  no select, because S3 has no match without a snoop.
- Function windows. The dispatcher compares against its own clk copies of the
  window registers, which lag them by one clk cycle (an APB write takes far
  longer to complete). Each bound's compare is registered apart, and the
  windows are joined in the dispatch cycle.

The top grows by 686 registers (10,749 in all) and 1% in cell area.

Results
-------

Placed with the timing repair step of the top's placement (see the
placement record), on a fixed copy of the lane's views, at seeds 1 and 2:

=========================  ======  =========  ==========  =========
netlist                    seed    clk WNS    clk TNS     failing
=========================  ======  =========  ==========  =========
first pass (last RTL)      1       -138.0 ps  -1,081 ps   24
first pass (last RTL)      2       -454.2     -22,432     416
data check, busy, rows     1       -109.8     -5,190      123
data check, busy, rows     2       +45.4      0           0
one-hot rows, windows      1       -164.2     -532        9
one-hot rows, windows      2       +37.5      0           0
=========================  ======  =========  ==========  =========

The first change took the ORT read and the busy lookup down and made the
split row reads the worst groups (``release_tag`` into ``release_row`` over
207 um, 83 endpoints), which the one-hot sets of the second change removed.
Worst path of each failing group, seed 1, last netlist:

.. code-block:: text

   CLOCK clk    period   781.2 ps  WNS  -164.2 ps (-21.0% of period)  TNS     -532.2 ps  failing     9 of 15497 endpoints
   u_rsp_path -> u_rsp_path   -164.2   3  120.7  u_rsp_path.check_slot[19] -> u_rsp_path.held_squashed
   u_ort -> u_ort              -78.0   5   93.3  u_ort.entry_slot[26] -> u_ort.entry_busy[4]
   u_snoop -> u_snoop          -14.6   1  172.4  u_snoop.s2_addr[6] -> u_snoop.s3_match[28]

What is left
------------

The two remaining groups are the 64-to-1 reads of one lane's group in the
ORT, for the data check and the head busy lookup. Their delay is now mostly
logic (about ten levels of AND-OR cells), not buffers. The next step is to
register each group's read next to its flops and choose the group in the
next cycle, which takes one more clk cycle for the data check. That cycle
must then be added to the line copies as well, and the snoop's compare must
move with it, so that a snoop accepted with its data still finds the line
resident.

Not run or not met
------------------

- The goal of about -39 ps is met by one of four placements of the new RTL
  (seed 2 of the first change), not by seed 1.
- The project testbench result is given in the placement record. No
  equivalence check or sign-off was run on the changed RTL. The lint
  (Verilator ``-Wall``) is clean for the top's files.

Third pass: group reads at their flops
======================================

The placements of the second pass missed at seed 1 on three groups: the ORT
read of the data check (``check_slot`` to ``held_squashed``, about 560 ps in
ten levels of AND-OR logic), the busy lookup of the arbiter's queue entries
(``entry_slot`` to ``entry_busy``, -78 ps) and the reset copy
``u_clocks.band_rst_n[5]`` into the dispatcher's credits (-92 ps, 9
endpoints). The record had proposed registering each group's read and
picking the group one clk cycle later, with the line copies, the squash path
and the snoop's compare moved by a cycle to match. The pick fits into the
decision cycle instead, so we added no cycle and moved none of those.

Changes
-------

- Data check. The ORT registers the read of each lane's group of 64 tags
  (pending, squashed, owed) next to its state flops, 24 registers in all,
  in the cycle that used to hold the whole read. The response path keeps a
  one-hot copy of the tag's group one stage on and picks the group in the
  decision cycle. Each lane's data decision takes its own group's read, which
  is the picked one whenever its group bit is set, so the path to
  ``data_lanes`` has no pick at all. Only the ORT update and the reissue go
  through the 8-to-1 pick.
- Slot copies. The tag capture registers the slot of each group as two
  one-hot halves (bits 5 to 3 and 2 to 0), so the group read is an AND-OR of
  64 bits with select nets of eight loads in place of a 6-bit mux select.
- Head busy. The ORT holds the slot of each queue entry the same way,
  decoded at the queue's write.
- S3 valid row. The clear of the current S3 takes the snoop's row out only
  when both are the same set. The tag array now compares the two sets in
  binary one cycle ahead and registers the result for each group of four
  ways, which replaces a 32-bit AND-OR of the two one-hot rows.
- Dispatcher reset. The clock center hands the dispatcher its release one
  cycle ahead, and the dispatcher registers its own copy next to its
  credits. The copy equals the band's reset registers in every cycle, so the
  crossing rule of the divided clocks still holds. The band keeps six
  copies.

The cycle of every decision is unchanged, and so are the ports, the equal
depth of data and squash from the ordering point, and the snoop bound (4
clk_h for a miss and 7 for a hit, as measured in the first pass). None of the
new registers is sampled by a clk_h or clk_q register. The top has 11,027
registers (10,749 before) and 32,307 cells. The netlist now carries 316
clock gates from synthesis, which the scan swap leaves as they are.

Results
-------

Placed with ``make sgw-place`` at four threads on one copy of the lane's
views. "Slot" is the 6-bit slot copy of the first two changes, "one-hot" the
whole pass. The last row adds the placement's repair setting described in
the placement record:

=================================  ===========  ===========  ===========  ===========  ===========
netlist (clk WNS in ps)            seed 1       seed 2       seed 3       seed 4       seed 5
=================================  ===========  ===========  ===========  ===========  ===========
second pass                        -164.2       +37.5
group reads, reset, slot           +44.3
group reads, reset, slot, S3 row   +40.6        +37.7        +41.7        +37.2        -124.2
one-hot                            -89.8        +37.5        +34.9        +26.4        +46.4
one-hot, repair setting            +31.8        +41.9        +11.1        -7.2         +50.6
=================================  ===========  ===========  ===========  ===========  ===========

clk_h, clk_q and pclk meet in every run (clk_h at +287 ps or more). The slot
copy took the data check off the top of the list at seeds 1 to 4, but it
stayed the worst path at about +40 ps and missed by 124 ps at seed 5, where
its group sat 189 um from the slot copy. With the one-hot halves it is no
longer among the worst paths of any run. The misses that remain come from whichever 512-entry decode the
placer spreads worst (see the placement record). With the repair setting
every seed is within the goal of about 39 ps, and seeds 1 to 3 meet with
11 ps or more to spare.

Checks
------

- The project testbench (``signoff run signoff/sgw.toml --only bench``)
  passes on the final RTL, 15 of 15 items.
- Verilator lint (``-Wall``) is clean for the changed files.
- No equivalence check, routability trial or sign-off was run. The snoop
  bound was not measured again, because no cycle moved.
