donegal-sgw design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown with a failing case
were kept. Rows 1 to 9 come from the first review, and rows 10 to 15 from a
second review of the revised plan, which reworked the line slot, fragment
check and reset rules. Every fix is carried by the plan or by the interface
specification (sections named in the table). Every bench run and model in the
last column passes on the RTL and bench of this commit, apart from the fragment
rate goal of row 7, which is missed (see the runs table). The IR check at
both levels has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 34 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - ``rst_n`` held the dividers, so clk_h and clk_q stopped during a warm
       reset. The CXL.cache and queue manager ports kept ready high and lost
       what was sent in reset, and the clk side left reset one clk_q period
       before clk_q.
     - serious
     - The dividers run through every reset. The clk_h and clk_q resets are
       taken synchronously from the clk synchronizer and end on one clk_q
       edge, and a port in reset holds ready and valid low (the plan,
       Resets).
     - rst
   * - 2
     - Nothing set the divider phase at the boundary, so the neighbours'
       clk_h and clk_q could be one to three clk periods off ours. At one
       clk of offset a CXL.cache path had 34 ps instead of about 800, and
       the clk_q ports failed at every offset but zero.
     - serious
     - ``div_sync`` from the chip clock controller, shared with the
       neighbours, restarts both dividers, and ``rst_n`` never moves the
       phase (the interface specification, Dividers).
     - warm_reset (phase after ``div_sync`` and across ``rst_n``), and the port
       budgets in sign-off timing
   * - 3
     - ``presetn`` alone after an odd number of APB writes reset the pclk
       toggle. The clk side saw a change, loaded reset values and refused
       later walks of that function. ``rst_n`` alone replayed the last
       write.
     - serious
     - The configuration lives in clk registers behind a request and
       acknowledge handshake. Each reset is synchronized into the other
       domain, a side whose partner is in reset clears its handshake state,
       and a clk-side APB access during ``rst_n`` ends with
       ``apb_pslverr`` (the interface specification, Resets).
     - apb_reset, apb
   * - 4
     - A snoop read a slot's old tag in cycle 1, the slot was allocated to
       a new line in cycle 2, and the snoop's clear in cycle 3 removed the
       new line's valid bit. A later snoop of the new line missed while the
       lane used it.
     - serious
     - An allocation to a set waits while a snoop to that set is between
       its tag read and its clear. Releases go through the tag pipeline in
       order with snoops (the interface specification, Line slots).
     - ``model/sgw_pipeline.m``, snoops (snoop and allocation on one slot
       in adjacent cycles)
   * - 5
     - The lane acknowledged a squash only after a presented fragment of
       the line was taken. With DMA ready high a snoop took 7 clk_h, and
       with ready low for 1 us every later snoop waited, which can deadlock
       the host.
     - serious
     - A fragment moves toward the DMA port only after its line's release
       is answered, and the lane acknowledges exactly three clk cycles
       after the capture (the interface specification, Fragment check and
       Lane ports). The FIFO covers the release wait (the plan, Throughput).
     - backpressure, snoops (the 8 clk_h bound at both clk_q phases)
   * - 6
     - The 104-bit fragment had no room to mark a Bit Bucket or an error,
       so the DMA engine would write Bit Bucket bytes to the descriptor's
       reserved address.
     - serious
     - The address is 52 bits, and the upper 12 bits of the field carry the
       kind and an error code.
     - descriptors
   * - 7
     - The set was line address bits 4 to 0, so every page-aligned segment
       began in set 0. Eight walks per lane then shared two ways, and the
       fragment rate fell to about 27%.
     - serious
     - The set is the XOR of line address bits 4 to 0, 9 to 5 and 14 to 10,
       one function in the lane allocator, the tag array and the snoop
       pipeline.
     - workload (page-aligned lists, fragment rate goal of 100)
   * - 8
     - The plan claimed that squashes cost no throughput. With two engines
       exactly matched, one drop per clk_q cycle and refetches that take
       slots, each resident hit costs the lane about ten fragment slots.
     - minor
     - The claim is withdrawn. The FIFO head drops one squashed fragment
       per clk cycle, and the cost is recorded, not bounded.
     - snoop_rate
   * - 9
     - The top's grid used M8 straps and M8 supply pins, above the top's
       own layers, on a layer that the chip owns and for which the kit
       gives no resistance.
     - serious
     - The lane keeps its supply wires to M6 and the top to M7, on the
       kept two thirds of the M7 tracks, fed at a 40 um grid (the plan,
       Power grid).
     - IR drop at both levels with the feed points, floorplan check in CI
   * - 10
     - A release lost the race to a snoop and cleared the valid bit of the
       slot's next line. The lane had reallocated a slot that a squash
       freed while the old release still waited in the tag pipeline.
     - serious
     - The slot stays busy in the lane until its release is answered. The
       top answers "squashed" when the valid bit is already clear, and the
       lane then marks no fragment released (the interface specification,
       Line slots).
     - ``model/sgw_pipeline.m``, ``model/sgw_messages.m``, snoops
   * - 11
     - After ``rst_n`` alone, data of an old read was taken for a new read
       with the same tag, and a snoop accepted before the reset never got
       its response.
     - serious
     - Outstanding-read state and owed snoop responses survive ``rst_n``,
       and only the new cold reset ``por_n`` clears them. Owed data is
       dropped when it comes and its tag freed then, and owed snoops are
       answered after the reset (the interface specification, Resets).
     - warm_reset, ``model/sgw_messages.m``
   * - 12
     - Prefetched lines could hold both ways of a set that squashed lines
       needed, and the lane deadlocked.
     - serious
     - A demand request (a walk's current line or a refetch) takes a way
       from a resident prefetched line that no walk can parse before it,
       which is released unparsed, ahead of any prefetch. A prefetch never
       takes the last free way of a set that a demand request waits for
       (the interface specification, Line slots).
     - ``model/sgw_messages.m``, snoop_rate, snoops (two walks whose
       prefetches wait for both ways of set 16 when their lines, 0x1FF and
       0x81FF, are squashed)
   * - 13
     - The slot epoch could wrap while a stale fragment waited in the FIFO,
       because epochs were compared only at the head, so the stale
       fragment passed.
     - serious
     - A squash marks every unreleased fragment of the slot, in the FIFO and
       in the engines, as squashed in the cycle in which it is applied. The
       head drops by this mark, and no epoch is kept (the interface
       specification, Fragment check).
     - ``model/sgw_pipeline.m``, snoop_rate, snoops (a stale fragment
       behind a stalled head while its slot is squashed and refetched nine
       times)
   * - 14
     - A prefetched line that was no longer needed while its read was
       pending had no safe release. Freeing it would reuse a tag with a
       read outstanding.
     - serious
     - The slot stays allocated until its data has arrived, including a
       reissued read, and is then released unparsed. The top never frees a
       tag with a read outstanding (the interface specification, Line
       slots).
     - hazards (a prefetched line that its walk leaves by a Segment
       descriptor while the host holds its read), descriptors,
       ``model/sgw_messages.m``
   * - 15
     - Two walks can hold the same line in two slots, but the snoop rules
       covered one matching slot, so the response could leave while the
       other copy stayed resident.
     - serious
     - A snoop acts on every matching slot, a squash carries a bit for each
       lane way, and the one response waits for every acknowledgement and
       reports a hit if any copy was resident (the interface specification,
       Line slots).
     - snoops (two walks on one line), ``model/sgw_pipeline.m``

Floorplan change
----------------

The top's floorplan changed after the first routed runs: the band is 60 um
high instead of 44, the ORT stands at the band's east end, the CXL.cache,
queue manager and DMA pins are spread over free M7 tracks, the band macros
sit on a 2.16 um grid, and the band macros have an M5 grid of their own. The
change had the same review against the requirements and the plan, worked
through the floorplan and power grid scripts, the floorplan they wrote, the
route that ran on it and the first routed layout's sign-off run. Rows 16 to
22 are its faults. Row 21 is fixed by the feed points that
``signoff/sgw.toml`` gives the IR check. Row 17 is fixed in another way than
the table proposes: each band macro stands so that no M5 track crosses its
pins (``flow/sgw/floorplan.tcl``), the router reaches them on M4 from the
channel, and the detailed route of the fifth routed layout closed with no
violation (``runs/sgw-route.rst``). Rows 16, 19 and 22 are fixed, and row 18
keeps its grid for the reason in its row.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 34 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 16
     - The south edge has no spare pin sites. With pins two tracks apart, a
       pitch clear of the reserved stretches and seven tracks from each strap
       centre, a 78-track M7 period (4.992 um) holds 13 pins, which is 2.6 per
       um and not the 5.2 of the plan's pin table (the plan, Pin sites). The
       queue manager's 130 pins fill all 130 sites of its 50 um window
       (x = 245.4 to 295.4 um), and lanes 2 and 5 get 107 sites for their 106
       DMA pins. The window's phase against the period follows the die
       width, which follows the lane outline. With the lane one placement
       step wider (124.848 um, die 542.592 um) lane 5 gets 104 sites, and one
       step narrower (123.984 um) lane 2 gets 104, so the floorplan script
       stops with an error. The north edge holds 631 pins on 676 sites (93%,
       where the plan says 47%). It runs short for any lane narrower than
       115.776 um, which one engine would probably give (the plan's 18,000
       cells come to about 114 um).
     - serious
     - Size each pin window from its pin count at 2.6 sites per um with about
       10% spare. Move the boundary between the two DMA windows of columns 1
       and 2 so that lanes 5 and 2 take part of the 51 spare sites of lanes 1
       and 6. Correct the plan's pin table. Done: the floorplan script sizes
       each window from its count with 10% spare, and a column's two lanes
       share its free sites by pin count (lanes 5 and 2 now have 147 and 148
       sites for 106 pins). The plan's pin table is corrected.
     - floorplan stage with the lane outline one step wider and one step
       narrower (124.848 and 123.984 um): both place every pin, with at least
       38% spare in every DMA window and 15% on the north edge; CI floorplan
       check
   * - 17
     - The ORT's R0 register files short their pins to their own supply
       stripes. On the 0.432 um x grid the pin centres of an R0
       ``fakeregfile_128x64`` fall on M5 tracks, so the router reaches them
       from M5. In the first routed layout it reaches ``rdata_out[0]`` of
       bank 1 (x = 501.12 um) by a via at (501.132, 125.340) and adds an M4
       patch out to x = 501.193. This register file's VSS stripe starts
       0.024 um from its pins, at 501.168, so the patch shorts to VSS, and
       sign-off's LVS check lists these nets first (VSS to ``_11572_``). The
       route on the current scripts has the same fault at both R0 banks
       (x = 501.17 and 524.06 um, 134 short and 156 spacing markers), where
       the earlier routes had it at bank 1 alone. The tag register files
       escape because their stripes start 0.072 um from the pins.
     - serious
     - Add M4 and V4 routing blockages over the strip between each ORT
       register file's pins and its own M4 obstruction (0.024 to 0.1 um
       inside the pin edge), so that the router reaches the pins on M4 from
       the channel.
     - route markers and LVS shorts at the ORT pin edges
   * - 18
     - The new macro grid takes 40% of M5 over the tag row, which every
       shared net of column 1 has to cross. Five pairs of 0.12 um straps on
       each 6.08 um register file, with the 0.072 um spacing that M5 keeps
       from wide metal, block 10 of every 22.5 M5 tracks, where the one core
       pair blocked about 9%. Column 1's copy sits in the strips beside the
       tag row, and the lane pins of all 638 nets that it drives into both
       lane 1 and lane 5 lie between x = 145 and 260 um, inside the row's
       span (114.0 to 261.4 um). For ``rsp_data[291]``, with pins at
       x = 206.97 um on both lane edges, the crossing falls over way 10,
       where M5 is the only vertical layer below M7 and the straps leave 12.5
       tracks per 1.08 um. The route on the current scripts has 58 M5
       markers over the tag row against 22 before (315 against 203 on all
       layers) and 5,011 markers left against 4,672. The pin clearance and
       the tree's latency balancing also changed between the two runs.
     - serious
     - Keep the cut count with fewer, wider straps. Two pairs of 0.312 um
       straps per register file give the same 30 V5 cuts and block 28% of M5
       instead of 40%. Judge the grid on the route at the tag row as well as
       on IR. Not done: row 20 showed the register files drawing seven times
       the planned current, and the grid over them became denser still
       (0.312 um M5 straps at a 0.768 um pitch). The router closed that grid
       with no violation from the fifth routed layout on, so M5 over the tag
       row no longer limits the route, and the grid is judged on IR.
     - detailed route markers over the tag row (none in the sixteenth and
       later routed layouts), IR at the top
   * - 19
     - The first row above the tag row lost most of its VDD vias. The macro
       grid's 1 um halo makes the grid generator cut the core M5 straps
       around each tag register file, and the VDD strap of each core pair
       now resumes at y = 150.097 um, above that row's VDD rail
       (y = 149.58 um). Between x = 100 and 280 um the rail has 13 vias up,
       against 36 in the floorplan before the change, and runs up to 19.6 um
       without one (x = 196.9 to 216.5 um, in column 1's copy). The grid
       generator warns about it once for each of the 16 register files. At
       the band's mean cell current, about 0.35 uA per um of row, the added
       drop is about 0.5 mV.
     - minor
     - Give the macro grid no halo on its north and south sides, or start the
       rows one row farther from the macros, so that the core straps reach
       the rail again. Done with the first: the band macros' grid has a halo
       on its east and west sides only. Rows one row farther cost 3.2% of the
       top's sites, since the row cut applies around the lanes too. No VDD
       or VSS shape on M5 or M6 of the new floorplan touches or comes within
       72 nm of the other net's.
     - floorplan log without the rail warning (none of the 16 remains), IR at
       the top, sign-off DRC
   * - 20
     - The plan's IR budget leaves out most of the top's SRAM current. The
       top's IR run charges each tag register file 8.22 mW and each ORT
       register file 9.52 mW, because sign-off adds the requirement's figures
       (1.2 and 2.5 mW) to the macro's Liberty power at the workload's
       activity. The register files then draw 169.6 of the top's 199.3 mW,
       where the plan's table has 29.2 mW (the plan, Power grid). The 36.6 mV
       at way 9 is 13.0 mA through that file's grid, and at the plan's
       1.9 mA the same grid would have dropped about 5.3 mV. The plan's
       figures understate the current at the tag array about sevenfold.
     - serious
     - Size the band's grid from the instance currents of the power check,
       and state in the plan how sign-off counts SRAM power. The band's grid
       now has dense M5 and M6 straps and a third M7 strap a period over
       every register file (the plan, Power grid).
     - IR at the top
   * - 21
     - Sign-off never sees the drop along M7. The top's IR run takes every
       VDD M7 strap over its whole length as a source (108 straps,
       y = 0.26 to 281.89 um), not the 40 um grid of points that stands for
       the chip's M8 straps (the plan, Power grid). Let the M8 straps land at
       y = 120 and 160 um. The 29.5 VDD straps over the tag row then carry
       its 208.7 mA, 7.07 mA each, from both ends into the row
       (y = 131.76 to 148.56 um). A 0.544 um M7 strap has 0.737 ohm per um,
       so the drop from an M8 strap to the middle of the row is
       3.54 mA x 0.737 ohm/um x (11.76 + 4.2) um = 41.6 mV, which is 6.6% on
       M7 alone. At the requirement's 1.2 mW per tag register file it is
       still 6.1 mV, two thirds of the top's 9.45 mV. The run also charges
       the lanes nothing, although the plan counts their current through
       their pins.
     - serious
     - Feed the top's IR check where the chip's M8 straps land, with the
       lanes' current, and size the M7 straps over the band from that run.
       A grid of single points, one a net every 40 um, fed 40 um of width
       through one strap and dropped 12.7%. The check now feeds every
       landing of M8 pairs 40 um apart, and the plan states their pitch and
       the pair over the band's macros as part of the hand-off (the plan,
       Power grid).
     - IR at the top with the feed points
   * - 22
     - The plan's floorplan section still carries figures of the 44 um band
       and of the old pins. It puts the tag row at y = 123.6 to 140.4 um and
       the ORT at y = 115.2 to 148.8 um, both centred on the old band, where
       the scripts place them at y = 131.76 to 148.56 and 125.28 to
       158.88 um. It gives 25.2 um of M4 beside the tag row (41.4 um now),
       column regions 30 um wide (the scripts use 50 um, so column 3's
       region, x = 447.6 to 497.6 um, takes in the ORT's west pair from
       x = 486.7 um), 12 um from the tag row to the clock center (9.0 um
       after the pairs are rounded apart), and 22 um from the band middle to
       the lane pins (30.1 um). The copy's 48 um reach along the lane edge
       becomes 39.9 um, and the lane's ``sq_`` and ``rel_ack_`` pins lie 37
       to 60 um from the centre line. DMA pins are planned within 20 um of
       the column centre and the queue manager in 25 um, where the scripts
       give each lane its column half and the queue manager 50 um. The run
       record Top global route gives the die as 540.9 x 281.4 um, against
       540.864 x 282.150.
     - minor
     - Rewrite the floorplan section and the budgets that use it from the
       figures that the floorplan script prints. The timing behind the reach
       rule still holds (see below). Done: the plan's floorplan table, band
       macros, pin sites and budgets now give the script's figures, and the
       copies' regions and reach rule are replaced by the lane pin budgets
       (the plan, Lane pin budgets).
     - CI floorplan check, which reads the flow's settings

Checked and found sound
~~~~~~~~~~~~~~~~~~~~~~~

- Area and shape. The die is 540.864 x 282.150 um, 1.92:1, and the channels
  are 10.368 um against 12. The 60.21 um band holds the top logic that the
  requirements place between the rows, so it is not a channel (the
  requirements, Floorplan).
- M7 reservation. The blockages take 26 of every 78 tracks from the first,
  2,834 of 8,451 tracks (33.5%). In the floorplan that the current scripts
  wrote, none of the 1,609 north and south pins lies on a reserved track, on
  a strap's track or within two tracks of another pin, and every strap lies
  in the kept tracks.
- M7 budget. Over a lane the straps leave 30 of the 52 kept tracks of each
  period to signals. The busiest columns use 41% of them (631 CXL.cache
  wires over lanes 5 and 6) and 35% (column 1 south, with two DMA ports and
  part of the queue manager), so straps may take up to half of the kept
  tracks as the plan says.
- Pins on tracks. Every band macro's y origin is a multiple of 2.16 um, so
  the M4 pin centres of both register files land on M4 tracks. The 162 west
  pins use 27% of the M4 sites in the band.
- Timing across the band. The band middle is 30.1 um from each lane's edge.
  The longest shared top-to-lane net, from column 0's region edge to
  ``sq_set`` of lanes 0 and 4, is about 93 um, under the 140 um case that
  the plan puts at 262 ps of 658 ps. The CXL.cache path still crosses only
  the north row (about 120 um, 137 ps of about 800). A north lane's DMA bus
  now crosses 58 um of band and jogs up to 89 um to its pins, about 280 ps
  by the plan's figures against 1,331 ps.
- Clock. The taller band lengthens each branch from a column tap to the lane
  clock pins from 22 to 30.1 um and the farthest path from the clock center
  from 223 to 232 um, a few picoseconds. In the tree built on the current
  scripts the lane pins see clk at 433 to 469 ps and clk_q at 632 to 651 ps
  (SS, placement parasitics), latest at column 0 because of the trunk, not
  the band. The column 1 tap falls on the tag row, as it did at 44 um. The
  taller band does not break the clock plan. The lane's SDC takes clk at
  380 ps, which is 53 to 89 ps earlier than these arrivals, but that is not
  part of this change and belongs to the flat clock report.
- IR split. The lane's run drops 0.31% against its 1.0% share, so the split
  holds for the lane. The top's share is covered by rows 20 and 21.

Column copies without regions
-----------------------------

The fourth routed top placed the column copies without their 50 um regions
(``runs/sgw-route.rst``). The same review was made of that change, worked
through its placement, the lane's views and the plan's budgets, with no tool
run. Rows 23 and 24 are its faults. Both are closed, row 24 with eleven
lane ports listed.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 34 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 23
     - Nothing now bounds where a copy register goes, but the plan and the
       CI check still assume the regions (the plan, Band macros and Port and
       boundary budgets). The floorplan check fails ``column_copy`` 0 to 3
       (column 0's registers stand up to 160 um from x = 68.3 um); the
       pending list names the four items. The placer also leaves the band. Column 2's
       ``rsp_data[296]`` stands at (340.3, 277.0) um, in the north edge strip
       that the plan keeps for pins and port buffers, and its output crosses
       lane 6 to reach that lane's inner edge. 92 of column 3's registers and 9 of
       column 2's sit in the channels, at x = 401 to 406 um (up to
       y = 195 um) and x = 272 to 273 um (down to y = 85 um).
     - serious
     - Rewrite the plan's band and budget sections for copies without regions,
       and replace ``column_copy`` by the reach check of row 24. Until then
       list the four items in the pending list with their figures. State in
       the plan whether top logic may sit in the channels and edge strips.
       Done: the copies stay placed by timing, top logic may stand in the
       band, channels and edge strips, and ``column_copy`` has left the
       floorplan check for the lane pin check of row 24 (the plan, Band
       macros and Lane pin budgets).
     - CI floorplan check, lane pin check
   * - 24
     - The copies no longer fit the boundary budget. The plan's worst case is
       140 um for a register that feeds both lanes, and 509 of column 0's
       656 registers and 342 of column 3's exceed it. The lane's functional
       constraints give the top 40% of the clk cycle (312.5 ps from the clk
       mean) on its side of every lane pin. Column 0's ``rsp_data[47]`` at
       (223.7, 167.9) um drives lanes 0 and 4 at x = 52.0 um over 232 um.
       That is 72 + 225 = 297 ps, and as a crossing register it launches
       60 ps late, so it reaches the pins 357 ps after the mean. 89 of the
       column's 512 ``rsp_data`` registers are beyond the 186 um at which
       312.5 ps is reached. Column 3's six status registers sit at
       x = 250 to 252 um and take ``st_`` from lanes 3 and 7 at x = 530.1 um,
       over 290 to 325 um. ``busy[1]`` needs 315 ps of wire and 56 ps of setup,
       371 ps against 312.5. Column 3's ``cfg_prefetch`` (306 um) and
       ``wd_valid[1]`` (273 um) also exceed the 248 um limit for registers
       that are not on crossings.
     - minor
     - The paths close in flat timing today, because the lane registers
       ``rsp_`` at its pins (setup -94 ps at ``rsp_data[47]`` in its SS view).
       However, the lane's own sign-off no longer covers its side, and a lane
       change that stays inside its budget can fail at the top. Either derive
       the split at these pins again from the lane's views, or bound each
       copy register's wire at 186 um (``rsp_data``), 248 um (other outputs)
       and 264 um (status), and check that bound in place of
       ``column_copy``. Done with the first: each lane clk port's budget is
       derived from the top's worst pin in flat timing and the lane's own
       slack, the lane closes against it, and flat timing checks every lane
       pin against it at SS and FF. Since the twenty-first layout the top's
       placement and repairs are bounded by the same budgets, and every port
       meets its budget (``runs/lane-pins.rst``).
     - flat timing at SS, with the arrival at each lane pin reported against
       its budget, and the CI floorplan check

Checked and found sound
~~~~~~~~~~~~~~~~~~~~~~~

- Full budget. The longest copy path (325 um) takes 72 + 315 + 56 = 443 ps of
  the 658 ps. Without repair on routes the top has -1.2 ps on two clk
  endpoints at SS and +231 ps at FF, and the next run repairs on routes.
- Hold at FF. At the tree stage the copies are clocked about 350 ps after
  the lane pins, more than the lane asks for at its pins (at most 195 ps in
  its SS view). The hold misses there are at the queue manager inputs, not
  at the copies.
- Clock and squash path. The tree still puts 3,730 clk registers, the 2,048
  ``rsp_data`` copies among them, on the late crossing leaves. The squash
  registers are at most 169 um from their ``sq_`` pins (column 3's
  ``sq_ways``), inside 248 um, and the snoop bound gains no cycle.
- Routing, scan and power. One gcell edge is over, and 618 of the 780
  violations are the ORT shorts of the design review, row 17. Chains are
  stitched by location after placement and follow the copies. The channels
  and edge strips carry the top's rails.
