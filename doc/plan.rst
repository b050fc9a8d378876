donegal-sgw plan
================

donegal-sgw walks NVMe scatter-gather lists for one host port, between the
CXL.cache link controller and the DMA engines. The queue manager hands it a
walk (head address, total length, function and context). The lane that owns
the walk reads the list lines with RdShared, holds them coherently while its
walk engines parse them, and sends one fragment per Data Block or Bit Bucket
descriptor to its own DMA engine. When the host snoops a held line with
SnpInv, the line is given up, the walk goes back to the start of that line,
and the line is read again. What is seen at the ports and registers is given
in the interface specification. This plan gives the sizes, floorplan and
clocking that the implementation follows.

The block is ASAP7 at 1.28 GHz, in two levels. The top ``sgw`` holds the tag
array, the outstanding-read table (ORT), the snoop pipeline, the response
path, the request arbiter, the dispatcher and the APB registers. The lane
partition ``sgw_lane`` (level name ``lane``) is placed eight times as
``u_lane_0`` to ``u_lane_7``. Lanes 0 to 3 form the south row and lanes 4 to
7 the north row, each from west to east, and DMA port n belongs to lane n.

Units
-----

Top units, with the clock center in the middle of the band:

- ``sgw_clocks``: the four clock muxes, the two dividers and the reset
  synchronizers.
- ``sgw_cxl_port``: the CXL.cache port registers in clk_h, both directions.
- ``sgw_tag_array``: sixteen ``fakeregfile_32x46`` (one per tag way), the 512
  valid bits, the allocation bypass and sixteen 46-bit compares.
- ``sgw_snoop``: the snoop and release pipeline, squash issue,
  acknowledgement collection and the in-order response queue of eight.
- ``sgw_ort``: four ``fakeregfile_128x64`` that hold the address of every
  tag for a reissued read, and the pending and squashed state in flops.
- ``sgw_rsp_path``: the ORT check and the 512-bit response bus, with one
  column copy of the bus register for each pair of lanes.
- ``sgw_req_arb``: round robin over the eight lanes' line requests,
  allocation and at most one RdShared per clk_h cycle.
- ``sgw_dispatch``: the queue manager port and the walk dispatch to the lanes.
- ``sgw_apb_regs``: the APB registers in pclk and the handshake crossing to
  the configuration in clk.

Lane units (parameter ``ENGINES``, 1 to 3, plan 2):

- response capture registers at the pins, which write both halves of a line
  into the segment buffer in one cycle (writes have priority)
- segment buffer, two ``fakeram7_64x256``, one half line each, addressed by
  ``{set, way}``
- context store, two ``fakeregfile_128x64`` (128 walks by 128 bits)
- walk admission, walk scheduler, ``ENGINES`` walk engines, prefetcher with
  slot allocation and line requests, squash unit, fragment FIFO from clk to
  clk_q with the fragment check, and the clk_q output register

Memories, clock gates (``ICGx*_ASAP7_75t_R``), clock muxes and synchronizers
sit behind wrappers. We write our own behavioural models of the three SRAMs,
with the pin names of their LEF views.

==================  ==============================  ===========
item                cells (estimate)                SRAM macros
==================  ==============================  ===========
lane, two engines   29,000 (18,000 with one)        4
top                 30,000                          20
block               8 x 29,000 + 30,000 = 262,000   8 x 4 + 20 = 52
==================  ==============================  ===========

The sign-off machine takes about 110,000 synthesized cells in one level, so
both levels fit at two engines with room for the scan and clock cells.

Clocks and modes
----------------

========  ====================  =========  ===========  ==========================
clock     source                period     uncertainty  used by
========  ====================  =========  ===========  ==========================
clk       port ``clk``          781.25 ps  23.4 ps      lanes, response path, tag
                                                        array, snoop pipeline,
                                                        arbiter, dispatcher
clk_h     clk divided by 2      1562.5 ps  46.9 ps      CXL.cache port registers
clk_q     clk divided by 4      3125 ps    93.8 ps      queue manager port, FIFO
                                                        read side, DMA output
                                                        registers
pclk      port ``pclk``, async  10 ns      300 ps       APB registers
scan_clk  port ``scan_clk``     10 ns      300 ps       every register in shift
                                                        mode
========  ====================  =========  ===========  ==========================

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps in every
clock (the requirements, Targets).

clk, clk_h and clk_q are one synchronous family. Every path between them is
timed as synchronous, in both directions and across the lane boundary. We plan
no multicycle path. If one is added later, it needs an RTL enable and a
testbench assertion on that enable. A clk register that feeds the clk_q output
register is timed to the last clk edge before the clk_q edge, which is the
single clk cycle that the fragment check allows.

The dividers sit in the clock center and run through every reset. Their phase
comes only from ``div_sync``, a clk pulse from the chip clock controller that
the neighbours' dividers share. A clk edge that samples ``div_sync`` high
restarts both dividers, so clk_h and clk_q rise together at the next clk
edge, in phase with the link controller and the queue manager at the
boundary. ``rst_n`` never moves the phase. The divider registers have no
reset, so their phase is unknown in four-state simulation until the first
``div_sync``, and the testbench pulses it before ``por_n`` ends.

There are two modes:

- ``func``: clk and pclk come from their ports, and clk_h and clk_q from the
  dividers.
- ``shift``: ``scan_mode`` selects ``scan_clk`` in the four clock muxes (clk,
  clk_h, clk_q and pclk), which bypasses the dividers.

The SDC clock names are exactly clk, clk_h, clk_q, pclk and scan_clk at both
levels. In ``func`` the top creates clk and pclk on their ports, and clk_h and
clk_q as generated clocks (divide by 2 and by 4 from the ``clk`` port) on the
outputs of their clock muxes, never on a divider register's own output. pclk
is asynchronous to the clk family. In ``shift`` only scan_clk is created, on
its port, with ``scan_mode`` at 1. At the lane level the ``func`` SDC creates
clk and clk_q on the lane's clock ports, with the top's arrival at those pins
as source latency (460 ps on clk and 645 ps on clk_q at SS, see Clock tree), so that
the crossings inside the lane are timed at their real phase. The lane's
``shift`` SDC creates scan_clk on both lane clock ports.

``div_sync`` is a clk input that reaches the divider registers directly. Its
external delay is not among the targets. We give it 40% of the clk period
outside (312.5 ps), an assumption that chip integration must confirm.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - clears
     - keeps
   * - ``por_n``
     - clk family
     - everything that ``rst_n`` clears, and the ORT pending and squashed
       state and the owed snoop responses
     - the pclk domain, the divider phase
   * - ``rst_n``
     - clk family
     - lanes, dispatcher, arbiter, tag valid bits, configuration
     - ORT pending and squashed state, owed snoop responses, the divider phase
   * - ``presetn``
     - pclk
     - APB side and its handshake state
     - the configuration in clk registers, so walks go on

``por_n`` is the cold reset. It was added because a warm reset must keep the
CXL.cache transaction state. A read that was outstanding when ``rst_n`` came
stays owed until its data arrives, and a snoop that was accepted before it is
still answered (the interface specification, Resets). Without a separate cold
reset that state would have no defined start.

- ``por_n`` and ``rst_n`` are synchronized in clk. The clk, clk_h and clk_q
  reset registers take the synchronizer's state only on a clk_q edge, so all
  three sides enter and leave reset on the same clk_q edge. The lane resets
  ``rst_n`` and ``rst_q_n`` are registered at the clock center, one copy for
  each lane, and the lane registers ``rst_n`` once more, so a lane's clk side
  enters and leaves reset one clk cycle after its clk_q side and after the
  top.
- ``presetn`` is synchronized in pclk. Each reset is also synchronized into
  the other domain, and a side whose partner is in reset clears its handshake
  state and ignores the crossing.
- Functional registers have synchronous resets, because the ASAP7 scan
  registers have no asynchronous reset. Only the reset synchronizers have
  asynchronous resets.
- While the logic behind a port is in reset, its ready and its valid are low.

Throughput
----------

The requirement is one 64-byte line per clk_h cycle for the block, with each
lane emitting one fragment per clk_q cycle over 64 interleaved walks.

- Per lane. Eight lanes share one line per clk_h cycle, so each lane gets one
  line per 8 clk_h = 16 clk cycles, which is four descriptors per 16 clk
  cycles, or one per clk_q cycle.
- Engines. Each engine parses one descriptor per eight clk cycles, so two
  engines give 2/8 = 1/4 descriptor per clk cycle, one per clk_q cycle. That
  matches the fragment rate when every descriptor is a Data Block. One engine
  gives half the rate. Three engines are capped by the line rate.
- Segment buffer. A line is written in one cycle of 16, and each engine reads
  at most twice in eight cycles, so at most 1 + 2 x 4 = 9 of every 16 cycles
  use the single port.
- Fragment FIFO. An engine parses a line's four descriptors back to back in
  32 clk cycles, and the line's fragments wait until its release is answered.
  The release round trip is under 12 clk cycles (see Latency), which is less
  than one line time, so at most two lines per engine are unreleased. A line
  gives at most four descriptor fragments and one SHORT error fragment, so
  at most 2 lines x 5 fragments x 2 engines = 20 fragments wait. The FIFO
  holds 24, which leaves four entries of margin.
- Lines in flight. A lane must keep about 16 lines requested and not yet
  written, and eight walks with two lines ahead each give exactly 16 (see
  Request depth). With the two lines being parsed, two being released and a
  few resident lines that wait for their walk, a lane holds about 24 of its
  64 slots.

Request depth
~~~~~~~~~~~~~

The workload asks for one line per clk_h cycle, which is all that the port
gives. An allocation slot that finds no lane request at the top is lost for
good, so every lane must keep a request in its queue at the top at all
times. We count the lines that this takes from the path of one line, in clk
cycles, on the frozen RTL in the workload run:

=====================================================  ==========
step                                                   clk cycles
=====================================================  ==========
lane allocation decision to the request pin            3
request pin to the allocation stage                    6
allocation stage to the RdShared transfer              6 to 7
host latency of the testbench (96 clk_h)               192
data transfer to the segment buffer write              6
total                                                  213
=====================================================  ==========

- At one line per 16 clk cycles, 213 / 16 = 13.3 lines are on this path
  with no wait anywhere.
- The queue at the top holds two entries. A pop returns its credit, and the
  lane's next entry reaches the queue 6 clk cycles later, while a lane can
  be granted again 4 clk cycles after a grant. Both entries must therefore
  be full when the arbiter comes round, which adds two lines.
- A lane therefore needs 13.3 + 2 = 15.3, so 16 lines requested ahead of the
  segment buffer, and more when a prefetch is refused at a full set, which
  happened to about one prefetch in five in the workload window.

The prefetcher may keep two lines ahead of each walk (the interface
specification, Line slots), which gives 8 x 2 = 16 lines with the workload's
eight walks per lane, and no line of margin. In the workload window on the
frozen RTL the lanes held 13.1 to 14.4 lines ahead, the
current line of 2.6 to 4.8 of the eight walks was still pending, and the
mean time from the slot table write to the segment buffer write was 229.4
clk cycles against 212 at the least. Three lines ahead of each walk would
give 24, which the specification does not allow, and which gained nothing
when it was tried (the run record Top line rate against the fragment rate
goal, Attempt 1).

A Segment descriptor costs one engine slot and gives no fragment, so the
workload uses Last Segment lists of Data Blocks, page-aligned and unaligned.
A squash costs throughput, because the two engines exactly match the fragment
rate and the dropped descriptors are parsed again. The workload has no
snoops, and a separate run records the fragment rate at a stated snoop rate.

Latency
-------

Cycles below are clk cycles of 781.25 ps from the capture in the port
register, which is on a clk_h edge.

.. table:: Snoop on a resident slot

   =========  ==============================================================
   clk cycle  stage
   =========  ==============================================================
   0          snoop port register (clk_h)
   1          tag read at the set, with the allocation bypass
   2          sixteen compares, valid bits, ORT pending check
   3          valid clear and squash register in the column copies
   4          lane capture
   5          squash applied (slot state, fragment marks)
   7          ``sq_ack``, three clk cycles after the capture
   8          acknowledgement captured at the top, joined over the lanes
   10         response register (clk_h), at the next clk_h edge
   =========  ==============================================================

The path is 10 clk cycles, five clk_h cycles, against the bound of eight clk_h
cycles (the interface specification, Snoop bound). That leaves six clk cycles
(three clk_h cycles) for stages that timing may add. A snoop that matches only
pending slots needs no lane trip and reaches the response register at cycle 4,
subject to the response order. The lane acknowledges at a fixed latency and
never waits on DMA ready.

.. list-table:: Other paths
   :header-rows: 1

   * - path
     - stages
     - clk cycles
   * - H2D data to segment buffer
     - port register (clk_h), ORT check, column copy, lane capture, segment
       buffer write
     - 4
   * - line request to RdShared
     - lane register, grant, tag and ORT write, request register (clk_h)
     - 3 to 4
   * - release to its answer
     - lane register, top queue, tag pipeline (three stages, in order with
       snoops), answer register, column copy, lane capture
     - 8 plus any wait behind snoops, under 12 at the planned snoop rates
       (estimate)

Floorplan
---------

The die is a rectangle of about 2:1 with the lanes in two rows of four around
a band of top logic (the requirements, Floorplan). CXL.cache is on the north
edge, the queue manager and DMA on the south edge, and clock, reset, APB and
scan on the west edge.

===========  =======================  ===============================================
region       size                     place (origin at the south-west corner)
===========  =======================  ===============================================
die          540.864 x 282.150 um     1.92:1
lane         124.416 x 104.760 um     columns at x = 6.048, 140.832, 275.616 and
                                      410.400 um, south row y = 6.210 to 110.970,
                                      north row y = 171.180 to 275.940 um
band         528.768 x 60.210 um      x = 6.048 to 534.816, y = 110.970 to 171.180
channels     10.368 um (limit 12 um)  between the columns
edge strips  6.048 um (west, east),   pins and port buffers
             6.210 um (south, north)
===========  =======================  ===============================================

These are the figures that the floorplan script prints for the current flow
(``flow/sgw/floorplan.tcl``). The derivation below is the first plan's, from
an estimate of 0.15 um2 per placed cell. Synthesis and the first layouts
corrected the lane outline and the band height (see Synthesis figures and
Band routing), and the outline is now frozen at the lane's 13,034 um2 and the
top's 152,605 um2.

Derivation
~~~~~~~~~~

- Lane. 29,000 cells x 0.15 um2 = 4,350 um2 (estimate). The four macros take
  2 x 1,556.1 + 2 x 280.9 = 3,674 um2. At 63% utilization the lane needs
  (4,350 + 3,674) / 0.63 = 12,737 um2. The outline of 124 x 104 um = 12,896
  um2 gives 62.2%.
- Lane height. Each side of a lane stacks a segment buffer (46.8 um) and a
  context store (33.6 um), with the core margin of 1.08 um at each end:
  46.8 + 33.6 + 2 x 1.08 = 82.6 um, which leaves 21.4 um of cell rows
  between them in 104 um.
- Band. The band was planned 44 um high and is 60 um (see Band routing). It
  holds the 33.6 um ORT macros with their
  keep-outs, and beside the tag row it leaves the M4 tracks that the response
  bus needs (see Band routing). The top's 30,000 cells x 0.15 um2 = 4,500 um2 and its macros (2,758 um2) fill
  (4,500 + 2,758) / 23,144 = 31% of the band, so the band is bounded by
  routing, not by area.
- Die. Width 4 x 124 + 3 x 10 + 2 x 6 = 538 um. Height 2 x 104 + 60 + 2 x 6
  = 280 um. The ratio is 1.92.

Synthesis figures
~~~~~~~~~~~~~~~~~

We take these figures from the synthesis with clock gates at two engines
and from the floorplan that is sized from it. With ``N`` the lane's cell
count, ``a`` its mean cell area and ``M`` = 3,674 um2 its macro area, the
lane's core is ``A = (N a + M) / 0.63``, because sign-off measures
utilization over the core. We keep the lane's aspect of 104/124 and add the
1.08 um core margin on each side, rounded up to the placement grid. The die
is then the four lane columns with three channels and two edge strips, by
two lane rows with the band and two edge strips.

.. table:: Lane outline from synthesis (commit 93c9187)

   ===================================  ==============  ===============
   figure                               estimate        synthesis
   ===================================  ==============  ===============
   lane cells ``N``                     29,000          25,586
   mean cell area ``a``                 0.15 um2        0.164 um2
   cell area ``N a``                    4,350 um2       4,198 um2
   lane core ``A``                      12,737 um2      12,544 um2
   lane outline ``W x H``               124 x 104 um    124.416 x 104.760 um
   die                                  538 x 280 um    540.864 x 282.150 um
   top cells                            30,000          32,279
   ===================================  ==============  ===============

The outline is printed by the lane's floorplan script, and the die by the
top's, which takes the lane's abstract. Channels are 10.368 um and the band
60.21 um after rounding to the track grid. Placement then adds scan flops,
taps and repair buffers (28,338 placed cells a lane, 69.1% of the core,
and 53,383 at the top, of which 18,224 are buffers on the long buses).

Rows and orientation
~~~~~~~~~~~~~~~~~~~~

- The south row is placed R0 and the north row MX, so one lane layout serves
  both and its inner edge faces the band. Every lane pin is on the inner edge,
  with the clocks at its middle.
- Partitions route M1 to M6, and the top routes M1 to M7. The lane keeps its
  signals on M2 to M5 and its supply straps on M6, and its abstract leaves M6
  open between the straps, so over a lane the top has M6 between the lane's
  straps and its own M7.
- The SRAM macros carry all signal pins on one M4 edge (the west edge of the
  LEF view, along its long side), and M4 is horizontal. Macros are therefore
  placed R0 or MY only, so their pins stay on M4 tracks. Each macro gets a
  pin-access channel on its pin side (4.32 um in a lane, 5 um in the band)
  and a keep-out of 1.08 um on the sides that face rows. The macros obstruct
  M1 to M4, so M5 and above pass over them.
- Scripts find macros and pins by query and place them by these tables.

Lane macros
~~~~~~~~~~~

The segment buffer macros fill the two inner corners with their pins facing
the lane's centre line, where the response capture registers sit. The context
store macros sit in the outer corners near the engines. Every macro is flush
with a core corner. Coordinates are the lane's own, in R0, with the inner edge
at y = 104, before the outline is rounded to its grid (0.432 x 0.54 um) and
the y position to the M4 tracks.

==========================  ===============  ======  ==============  ===========
macro                       size (LEF)       orient  lower-left      pin edge
==========================  ===============  ======  ==============  ===========
segment buffer, low half    33.25 x 46.8 um  MY      (1.08, 56.12)   x = 34.33
segment buffer, high half   33.25 x 46.8 um  R0      (89.67, 56.12)  x = 89.67
context store 0             8.36 x 33.6 um   MY      (1.08, 1.08)    x = 9.44
context store 1             8.36 x 33.6 um   R0      (114.56, 1.08)  x = 114.56
==========================  ===============  ======  ==============  ===========

The pin edges of the two segment buffers are 89.67 - 34.33 = 55.3 um apart.
Less the two pin channels, 46.7 um remain for the 512 capture registers and
the read multiplexers. Each 256-bit half goes to its own macro, so no data
wire crosses the lane's centre line.

Band macros
~~~~~~~~~~~

Band macros are placed in pairs, back to back with the west one mirrored, so
that two pin edges face each other across one 5 um channel. Pairs are 1 um
apart.

- Tag array. The sixteen ``fakeregfile_32x46`` (6.08 x 16.8 um) stand in one
  row of eight pairs, centred on the band height and ending west of the
  clock center. A pair is 6.08 + 5 + 6.08 = 17.16 um wide before rounding,
  and the floorplan puts the row at x = 114.0 to 261.4 um and
  y = 131.76 to 148.56 um, on the 2.16 um grid of rows and M4 tracks. With
  its keep-outs it blocks M1 to M4 over 18.8 um of the band height and
  leaves 41.4 um.
- ORT. The four ``fakeregfile_128x64`` (8.36 x 33.6 um) stand at the east end
  of the band, beyond the last column copy, as two pairs:
  2 x (8.36 + 5 + 8.36) + 1 = 44.4 um (x = 486.7 to 531.1,
  y = 125.28 to 158.88 um). They hold only the addresses for reissued reads,
  so their read is off the response path, and no band bus passes them.
- Pin tracks. Each macro's M4 pins lie on M4 tracks and clear of the M5
  tracks, with their centres midway between two. Where an M5 track crossed
  the pins of an R0 register file, the router reached them by a V4 via whose
  M4 landing shorted to the file's own supply stripe, 24 nm inside the pin
  edge (the design review, row 17).
- Areas. 16 x 102.1 + 4 x 280.9 = 2,758 um2, 11.9% of the band.

The snoop and response logic sits between the tag array and the ORT, around
the clock center at x = 270.4 um, 9.0 um east of the tag row. The four
column copies of the response and squash registers are placed by timing,
without regions. Regions 50 um wide held the inner copies against their
outer edges, where the global and detailed routes overflowed
(``runs/sgw-route.rst``). Top logic may therefore stand anywhere in the
band, the channels and the edge strips, which all carry the top's rails.
The placer puts some copy registers in the channels and in the north strip,
and the lane pin check below bounds what that costs each lane pin.

Pin sites
~~~~~~~~~

Track pitches and directions are those of the kit's technology LEF. We count
pins at every other track of a layer, which leaves one free track between
pins for access.

=====  ==========  ========  =============  ===========================
layer  direction   pitch     tracks per um  pins per um
=====  ==========  ========  =============  ===========================
M3     vertical    0.036 um  27.8           13.9
M4     horizontal  0.048 um  20.8           10.4
M5     vertical    0.048 um  20.8           10.4
M6     horizontal  0.064 um  15.6           7.8
M7     vertical    0.064 um  15.6           7.8, or 5.2 on the two
                                            thirds that the block keeps
=====  ==========  ========  =============  ===========================

North and south edges take pins on vertical layers, and the west edge on
horizontal ones. M1 and M2 carry no pins.

The lane's inner edge carries 837 pins, counted from the lane port table of
the interface specification: ``rsp_`` 519, ``wd_`` 121, ``frag_`` 106,
``lr_`` 49, ``rel_ack_`` 8, ``sq_`` 8, ``rel_`` 7, scan 10, clocks and resets
4, ``st_`` 3, ``sq_ack`` 1 and ``cfg_prefetch`` 1. Pins use M3 and M5, and
only M5 above the corner macros, whose obstructions cover M3.

- M3 between the segment buffers, 124 - 2 x 33.25 = 57.5 um at 13.9 per um,
  gives about 800 sites.
- M5 along the whole edge, 124 um at 10.4 per um, gives 1,291 sites, less
  about 6% for the lane's M5 straps.
- That is about 2,000 sites for 837 pins, 42%.

The clocks and resets sit at the middle, and the response bus is split, low
half west and high half east, toward the capture registers of its macro.
The fragment stream and the four ``scan_out`` pins stay off the macros. Each
``scan_out`` has a buffer at its pin, because a driver across the east
segment buffer left the pin 0.185 ns of slew at SS against its 150 ps limit
(``runs/lane-signoff.rst``). For
the check against the 70 um budget below, the pins that a column copy drives
or receives (``rsp_``, ``sq_``, ``sq_ack``, ``rel_ack_``) must lie within
70 - 22 = 48 um of the lane's centre line. Packed outward from the middle on
M5 alone, the groups would need:

.. table:: Lane inner edge, M5 only

   ====  ===========  ===============  ===================================================
   pins  edge needed  span each side   group
                      of centre line
   ====  ===========  ===============  ===================================================
   551   53.0 um      0 to 26.5 um     clocks, resets, ``rsp_``, ``sq_``, ``sq_ack``,
                                       ``rel_``, ``rel_ack_``, ``st_``, ``cfg_prefetch``
   180   17.3 um      26.5 to 35.2 um  ``wd_``, ``lr_``, scan
   106   10.2 um      35.2 to 40.3 um  ``frag_``
   ====  ===========  ===============  ===================================================

Even on M5 alone the pins take 80.5 um of the 124 um edge, and the column
copy groups end 26.5 um from the centre line, well inside 48 um. The copy at
x = 202 sits in the strips beside the tag row, up to 30 um from the north
lane's edge, which still leaves 40 um along the edge.

.. list-table:: Top edges
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span used
   * - north
     - CXL.cache data 523, RdShared 57, snoop 48, snoop response 3
     - 631
     - M7
     - x = 141.5 to 399.2 um, 728 sites (15% spare), over the two middle
       columns
   * - south
     - DMA 848 (106 per lane), queue manager 130
     - 978
     - M7
     - queue manager x = 244.5 to 296.4 um, 143 sites (10% spare); each
       column's two lanes share its free sites, 147 to 173 a lane (38% spare
       or more)
   * - west
     - clocks, resets, scan mode and enable 9, scan 72, APB 81
     - 162
     - M4 and M6
     - 58.2 um of the band's height, about 606 sites on M4 and 454 on M6 at
       every other track, 15% used
   * - east
     - none
     - 0
     -
     -

North and south pins must be on M7, because their wires cross a lane row,
where the top has only M7. A pin stands two tracks from the next one, on a
kept track that is no strap's, so a 78-track period (4.992 um) holds 13 pin
sites, 2.6 per um, and not the 5.2 per um of the table above. The floorplan
script sizes each window from its pin count with 10% spare sites and widens
it about its middle until it has them. The queue manager's window goes
first, and the two lanes of a column then share the column's remaining free
sites in proportion to their pins, so that lanes 5 and 2, beside the queue
manager, take the spare sites of lanes 1 and 6. The figures are from the
floorplan of the current flow. With the lane one placement step wider
(124.848 um) or narrower (123.984 um), the same script places every pin with
at least 38% spare in every DMA window (design review, row 16).

M7 reservation
~~~~~~~~~~~~~~

The chip reserves a third of the M7 tracks over the whole block for its
link-to-DMA buses. We block them with evenly spread routing blockages at the
top level, and no top wire, strap or pin uses them. Over the die
538 / 0.064 = 8,406 tracks, 2,802 reserved and 5,604 kept. Over one lane
1,937 tracks, 646 reserved and 1,291 kept. The busiest lane column carries
212 DMA wires and, at the centre, the 130 queue manager wires, 26% of its kept
tracks, so the M7 straps may take up to half of the kept tracks before signals
run short.

Band routing
~~~~~~~~~~~~

Shared buses go once along the band where the interface allows it
(``rsp_slot`` and ``rsp_data`` 518, ``wd_walk`` 119, ``sq_set`` 5, the release
answer 7 and ``cfg_prefetch`` 1, which make 650 wires). The rest are per lane (68 wires:
requests, releases, credits, valids, ``sq_ways``, acknowledgement and status).
The busiest cross-section, between the clock center and the column copy at
x = 202, carries 650 + 4 x 68 = 922 wires.

.. table:: Horizontal capacity (estimate, M6 straps at 15%)

   ===============================  ==========  ======================  ================  ========
   cross-section                    wires       M4 tracks               M6 tracks         capacity
   ===============================  ==========  ======================  ================  ========
   at the tag row, x = 217 to 257   922         25.2 um / 0.048 = 525   687 x 0.85 = 584  1,109
   at the ORT, x = 486 to 530       local only  8.4 um / 0.048 = 175    584               759
   ===============================  ==========  ======================  ================  ========

A second row of tag macros would leave 8.4 um of M4 at the busiest
cross-section, which gives 759 < 922, so the tag array is one row. The ORT
macros are 33.6 um tall and leave the same 8.4 um. Beside the clock center
they would cross the east half's busiest cross-section (also 922 wires), so
the ORT stands beyond the last column copy, where the bus has ended.

The first global routes of the top showed that this estimate was short. At
44 um the band overflowed in a narrow section at the tag pair beside the
column copy of x = 202, where the tag ways' shared write data and the
column's feeds to its two lanes meet the bus, and the cells' own M2 and M4
use take more than the estimate allowed. We raised the band to 60 um, which
adds 16 um / 0.048 = 333 M4 tracks to every cross-section, and global routing
then left two gcell edges short of tracks. The runs are in
``runs/sgw-route.rst``.

Port and boundary budgets
-------------------------

We estimated the wire delays below with the timing analyzer on a scan
register, buffers and a distributed RC line with the platform's per-layer
resistance and capacitance (M5 19.3 ohm and 0.172 fF per um, M6 11.9 ohm and
0.176 fF, M7 12.5 ohm and 0.147 fF), at SS with RVT cells and without the 5%
derate. These are estimates until the first layout gives parasitics.

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside budget
     - planned path
     - estimate
   * - CXL.cache, both directions (clk_h)
     - 700 ps
     - 1562.5 - 700 - 46.9 = 816 ps, about 800
     - pin to port register, 120 um of M7 with one buffer
     - 137 ps
   * - queue manager and DMA (clk_q)
     - 1.7 ns
     - 3125 - 1700 - 93.8 = 1331 ps
     - lane output register to pin, at most 250 ps
     - 219 ps, 233 ps with a 30 um jog
   * - APB (pclk)
     - 5 ns
     - 10000 - 5000 - 300 = 4700 ps
     - pin to APB register in the band
     - small
   * - top to lane (clk)
     - flop to flop
     - 781.25 - 23.4 - 100 = 658 ps
     - column copy register to lane register, at most 70 um of M5
     - 194 ps

- CXL.cache. The inside budget takes the external delay against a
  capture clock that the chip tree balances to ours. Port registers sit in the
  band below their pins, so the inside path is the 110 um over the north row
  and about 10 um in the band.
- DMA. A north-lane output register drives its M5 pin through a lane buffer,
  then 42 um in the band to a top buffer, then 112 um of M7 over the south
  lane and the strip to a 10 fF pin load. The arrival is 219 ps from the clock
  edge, clock-to-output included, 233 ps with a 30 um east-west jog, and 5%
  derate adds about 11 ps. DMA pins of lanes n and n + 4 therefore sit below
  column n mod 4, each lane's in its own part of the column.
  South-row lanes are shorter (149 to 213 ps).
- Top to lane. The column copy register was planned in the band middle, now
  30.1 um from each lane's inner edge. 70 um of unbuffered M5 gives 60 ps of wire after a
  72 ps clock-to-output, and the setup time rises to 62 ps with the slower
  slope, so 194 ps of the 658 ps budget are used. The 100 ps in the budget is
  the spread of the clk domain (see Clock tree). A register that feeds both
  lanes of its column (140 um of wire) gives 186 + 76 = 262 ps.
- Response bus. The ORT check register at the clock center drives the bus to
  the farthest column copy, about 300 um of M6 with two buffers, in one clk
  cycle. The arrival is 363 ps and the setup 56 ps, 419 ps of 658.

Lane pin budgets
~~~~~~~~~~~~~~~~

The plan first gave the top 40% of the clk cycle (312.5 ps after the lane's
reference register clock) on its side of every lane pin in clk, with the
copy registers in regions near their lanes. Placed by timing, the copies
stand up to 160 um from their column, and flat timing of the sixteenth
routed top gave the top's side up to 504 ps at an input (``rsp_data``) and
575 ps at an output (``wd_credit``). The whole paths met timing, since each
lane registers these pins close to its edge, but the lane's own sign-off no
longer bounded what the top may take.

We derived the budgets again, one for each port, from two measurements
(``make lane-budgets``, ``flow/lane/derive_budgets.py``):

- the top's side at every pin of all eight lanes in flat timing at SS, taken
  at the first load inside the lane for an input and as the cycle less the
  lane's part of the worst path for an output, counted from the clock of the
  register that the lane's SDC takes as its edge,
- the lane's own slack at each pin under its current budgets, at SS.

A port gets the top's worst pin plus 10 ps, rounded up to 5 ps, unless the
lane's worst pin of that port would then keep less than 10 ps, in which case
it gets what the lane can give. Outputs also get a hold figure, the latest
time after the edge until which the top needs them held at FF, plus 10 ps.
Inputs keep a hold figure of 0, since the top's earliest arrival is 85 ps
after the edge. The lane closes against the result
(``constraints/lane/budgets.tcl``), and flat timing checks every lane pin
against it (``make lane-pins``). Fifteen ports get the top's need. For the
other eleven the lane's worst pin and the top's worst pin of the port
together take more than the cycle in the two separate analyses, although
flat timing meets every path: the lane's slowest pin of a port is rarely the
one that the top reaches last, and flat timing credits the clock path that
launch and capture share (34 ps on the worst ``lr_addr`` path).

The budgets bind the top too. Placed by timing against the lanes' views
alone, the copy registers moved by up to 140 ps at a pin from one layout to
the next and took more than the budget at up to 22 ports. The top's
placement and repair sessions therefore bound each lane pin by its budget
with a path delay per pin and edge (``flow/sgw/lane_budgets.tcl``), setup
with a 5 ps margin and hold at FF with 10 ps. The bounds count from the top's
clock at the lane pin plus the lane's own arrival at its reference register,
and charge the lane's wire at each pin to the top as the check does, both
read from the lane's layout (``flow/lane/pin_wires.tcl``). On the
twenty-first layout every port meets its budget, the outputs with 13 to
30 ps to spare (``runs/lane-pins.rst``). The copies still stand where timing
places them, and top logic may stand in the band, the channels and the edge
strips.

Clock tree
----------

The chip tree balances against an insertion delay of 645 ps on clk and 765 ps
on the divided clocks, measured from the block's clk pin at SS, with a skew of
120 ps within each domain and between clk and the divided clocks at crossing
registers (the requirements, Targets). The clock center holds the scan muxes
and the dividers, so the trunk from the pin is common to all clocks. From the
center, clk and clk_q each run an H-tree along the band to the four column
taps, then 22 um north and south to the lane clock pins. clk_h stays in the
band.

.. table:: Segments (SS, estimates)

   ============================================================  ======  ============
   segment                                                       clk     clk_h, clk_q
   ============================================================  ======  ============
   pin to clock center, 263 um, with the scan mux                140 ps  140 ps
   common delay at the root                                      245 ps  245 ps
   divider register and its scan mux                                     80 ps
   H-tree to the lane pin, 223 um, and extra on divided trees    110 ps  150 ps
   lane pin to registers                                         150 ps  150 ps
   total                                                         645 ps  765 ps
   ============================================================  ======  ============

A crossing register is one on a path between clk and a divided clock, in
either direction. At the targets the two sides would be exactly
765 - 645 = 120 ps apart, the whole skew limit. We therefore clock the clk
registers on crossings 60 ps late, on their own leaf branches, at 705 ps. The
divided clocks drive mostly crossing registers and keep 765 ps.

- The clk domain then spans about 620 to 720 ps (645 ± 25 and 705 ± 15), a
  spread of 100 ps, inside 120.
- A crossing pair is nominally 765 - 705 = 60 ps apart, which leaves 60 ps for
  the variation of both trees.
- The 60 ps also moves the clk mean. The mean stays within 25 ps of 645 ps
  while crossing registers are fewer than 25 / 60 = 42% of the clk registers,
  which the first synthesis confirms.
- Against 645 ps, the late branch halves the skew at crossings in both
  directions. Paths from a divided clock into clk lose 60 ps of setup instead
  of 120, and paths from clk into a divided clock carry 60 ps of hold risk at
  FF instead of 120, which hold repair covers.
- The lane's tree takes 150 ps from its pins, and 210 ps to its crossing clk
  registers. The lane's functional SDC takes the top's arrivals at its clock
  pins as source latency, 460 ps on clk and 645 ps on clk_q at SS (the
  integration notes give TT and FF).
- The top's own band registers get the same totals through their local trees.

The band's registers sit deeper in the top's tree than the lanes' registers
behind their pins, so buffers in front of every lane's clk and clk_q pins
bring the lanes' clk registers up to the band's plain ones, the same number
on both pins, and the trunk then sets both to the target. The lane's
constraints take the two pins 185 ps apart at SS, as the top delivers them,
and the lane's clk to clk_q paths pass in flat timing (``runs/sgw-clocks.rst``).

In shift mode the four scan muxes take ``scan_clk`` directly, past the
dividers. Left so, the divided trees would run about 190 ps earlier against
clk than in the functional mode, and every crossing would fail hold in shift
mode (485 endpoints down to -338 ps on the fifth routed top). The scan inputs
of the clk_h and clk_q muxes therefore take the clk mux output through
buffers that match the divider's delay, and pclk gets trunk buffers at its mux
up to the clk mean, because pclk registers meet clk registers in the chains
and on the configuration paths. Both modes then see the same skews.

The insertion delay target is met when a domain's mean latency is within 25 ps
of its target. Our own script reports mean latency, skew within each domain,
and latency and skew at every crossing, at SS and FF, from flat timing across
both levels. That report is part of the hand-off.

Power grid
----------

Both levels keep their supply wires on their own routing layers, because the
chip owns everything above M7.

- Lane. M1 and M2 rails, M5 and M6 straps, supply pins on M6, and macro grids
  down to the SRAMs' M4 supply stripes.
- Top. Rails and M5 and M6 straps in the band, channels and edge strips, and
  M7 straps over the whole die on the kept two thirds of the M7 tracks, one
  VDD and one VSS strap in each 78-track period (tracks 48 and 58), joined to
  the lanes' M6 pins. The top's supply pins are its M7 straps.
- Strap tracks. A lane draws 68.9 mA a rail at SS (43.4 mW in its sixth
  sign-off run), and about 25 VDD and 25 VSS straps cross it, so each strap
  carries about 2.8 mA into a lane on top of the band's share. Sign-off feeds
  that current in at the middle of each lane M6 supply pin, on track 52.25 of
  a period, so the stretch of 0.288 um pin between a strap and that point
  carries all of it. A 0.544 um strap covers 8.5 tracks, and the two straps
  of a period stand as close to the point as their widths and their spacing
  allow: the VDD strap's edge reaches it (centre on track 48) and the VSS
  strap starts 1.5 tracks beyond it (centre on track 58). The runs show the
  pin stretch at work. With the straps on tracks 39 and 65 (0.85 um away)
  the fourteenth routed top dropped 11.5 mV at the lanes, on 47 and 57 the
  fifteenth 9.63 mV on VDD and 7.81 mV on VSS, and on 48 and 58 the
  sixteenth 7.99 mV on VDD (beside the tag array) and 9.81 mV on VSS (at the
  lanes).
- Band macros. Over each register file, M5 straps 0.312 um wide at a
  0.768 um pitch (the densest that M5's width table allows) and M6 straps
  every 1.08 um join its M4 stripes to the M7 straps. A third M7 strap takes
  track 70 of each period over the file, VDD and VSS by turns, and is joined
  to the file's M6 straps.
- Feed. The chip's M8 straps run east to west in VDD and VSS pairs, one pair
  every 40 um with the pairs centred on the die's height (y = 21.075 um plus
  multiples of 40 um). A pair's VDD strap lies 1.2 um below its centre line
  and its VSS strap 1.2 um above, each 1.6 um wide, and each lands on every M7
  strap of its net that it crosses. The pair at y = 141.075 um crosses the
  tag and ORT register files, whose centres lie at 140.16 and 142.08 um. This
  is what the block needs from the chip's grid. Sign-off feeds every landing
  at three points 0.53 um apart (``flow/sgw/power_sources.py``).

The static IR-drop limit is 2.5% per rail (the requirements, Targets). Because
the drop inside a lane adds to the drop at the top, we share it out between
the levels. Each share is a fraction of the SS supply of 0.63 V, with the
workload's power at that corner.

=====  =====  =========  ======================  ==============================================
level  share  limit      measured                SRAM power for IR (estimates)
=====  =====  =========  ======================  ==============================================
lane   0.8%   5.04 mV    0.33%, 2.09 mV          2 x 4 + 2 x 2.5 = 13 mW, 20.6 mA
top    1.7%   10.71 mV   1.56%, 9.81 mV (VSS)    16 x 1.2 + 4 x 2.5 = 29.2 mW, 46.3 mA, plus the
                                                 current of eight lanes through their pins
both   2.5%   15.75 mV   1.89%, 11.90 mV         8 x 13 + 29.2 = 133.2 mW
=====  =====  =========  ======================  ==============================================

The split was first 1.0% and 1.5%, before either level had been measured. The
lane's sixth sign-off run dropped 0.33% and the top's eighth 1.56% at the
lanes, fed where the chip's M8 pairs land, so we moved 0.2% from the lane to
the top. The lane keeps more than twice its measured drop, and the top keeps
0.9 mV over its worst node. A top grid that met 1.5% would have needed wider
lane supply pins, and the lane with 0.544 um pins did not close its timing
(``runs/sgw-signoff.rst``, eighth run). The sum stays at the requirements'
2.5%.

The SRAM figures are 4 mW per ``fakeram7_64x256``, 2.5 mW per
``fakeregfile_128x64`` and 1.2 mW per ``fakeregfile_32x46``. The cell power
comes from the workload's activity at SS. The stock ASAP7 grid ends on M6 and
has been seen to drop far more than 1.5% with sparse feeds, so the M7 strap
width and pitch are sized from the drop at the top level, not taken from the
stock grid.

Note that sign-off adds the SRAM figures above to each register file's
Liberty power at the workload's activity. On the first routed top it charged
a tag register file 8.22 mW and an ORT one 9.52 mW, 169.6 of the top's own
199.3 mW, about seven times the table's SRAM current (the design review, row
20). The band's grid is sized from that current.

The feed was first taken as a 40 um grid of single points, one a net at each
grid point on the nearest strap (13 x 7 points a net). Each point then fed
40 um of die width through one M7 strap, where the chip's M8 straps feed every
strap they cross, and the thirteenth routed top dropped 12.7% at the tag
array. We sized the band's grid on that layout with the feed above in our own
drop runs of the router (a study, not a sign-off result). The first four
rows feed both nets on the pairs' centre lines, one point a landing, and the
last feeds them as above:

==========================================================  ======  ======
band grid                                                   VDD     VSS
==========================================================  ======  ======
thirteenth layout's                                         2.97%   3.12%
M5 at a 0.54 um pitch over the files                        1.93%   2.02%
and M6 every 1.08 um                                        1.95%   1.87%
M5 0.312 um wide at a 0.768 um pitch, M6 every 1.08 um      1.56%   1.51%
and the third M7 strap                                      1.21%   1.39%
==========================================================  ======  ======

The study kept the straps on tracks 39 and 65 and put the third on track 52.

The worst drop stays at the tag register files that the fewest VSS straps
cross. A tag register file is 16.8 um tall, and its current spreads north and
south from the M8 pair along the M7 and M5 straps, so the drop grows with the
square of the distance to the pair. An M8 pair that did not cross the band's
macros would leave them far outside the limit, so its position is part of the
hand-off.

Test
----

Every functional register is a scan register (``SDFHx*``). These have only a
QN output, so the chains invert, and the shift simulation expects the
inversion.

=====  ======  ========================================  ========================
level  chains  ports                                     clock trees on the chains
=====  ======  ========================================  ========================
lane   4       ``scan_in[3:0]``, ``scan_out[3:0]``       clk, clk_q
top    4       ``scan_in[35:32]``, ``scan_out[35:32]``   clk, clk_h, clk_q, pclk
=====  ======  ========================================  ========================

- Lane n uses top scan bits 4n to 4n + 3, so the block has 36 chains.
- Chains within a level are balanced to one register. A chain stays on one
  clock tree. Where it must cross to another, a lockup latch (``DLLx1``)
  clocked by the launching register's clock is inserted.
- No chain ends on a synchronizer's first stage.
- Clock gates take ``scan_en`` on their test enable. ``scan_en`` gets a buffer
  tree, from the west pin along the band to each lane's pin and then inside
  each lane, so that it meets the slew and fanout limits.
- The lane's ``scan_out`` is 0 until the chains are stitched.
- Each chain ends on an AND of its last register and ``scan_mode``, so that
  ``scan_out`` holds 0 in the functional mode. The last register may have no
  reset, and its unknown value reached ``scan_out`` after reset in the
  four-state check of the finished netlists.

Verification
------------

The specification and a reference model come first, then the RTL, hardest
unit first (the lane's engine, squash and FIFO path). The self-checking top
testbench is written from the interface specification by a different author
than the RTL. It checks every fragment against the reference model, the list
order of each walk's fragments, that no fragment leaves from a line after the
snoop response that gave the line up, and that a squashed walk resumes where
it stopped.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it drives
     - what it checks or prints
   * - workload
     - three batches in turn of 64 walks, eight per lane, each a head line
       whose Last Segment descriptor points to 480 Data Blocks (half of them
       page-aligned 4096 bytes), host data after 96 clk_h cycles, every
       ready high and no snoops. Two batches place the segments anywhere,
       and one starts the eight segments of each lane in one set.
     - the slowest lane's fragments per clk_q cycle and the lines accepted
       per clk_h cycle, in percent, from 3000 clk cycles after a batch starts
       to 400 clk cycles before its first walk ends, printed per batch and as
       ``FIGURE fragment_rate_pct`` and ``FIGURE line_rate_pct`` for the
       lowest batch. The run fails below the testbench's fragment rate floor
       or on a window under 4000 clk cycles. The goal is a fragment rate of
       100. The run also gives the activity for power.
   * - snoops
     - snoops on pending, allocating, resident and releasing lines, a snoop
       and an allocation on one slot in adjacent cycles, two walks on one line
     - the response and its hit bit, response order, the 8 clk_h bound at
       both clk_q phases, refetch and resume
   * - snoop_rate
     - the workload with snoops to held lines at a rate that the run states
     - the fragment rate, recorded and not judged
   * - rst
     - ``rst_n`` alone and ``por_n`` in mid-traffic, valid held on every
       port, reads outstanding and snoops owed across the reset, an access
       in the first cycle after it ends
     - ready and valid low in reset, owed data dropped and its tag freed,
       owed snoops answered in order, divider phase after ``div_sync`` and
       across ``rst_n``
   * - preset
     - ``presetn`` alone in mid-traffic, after an odd number of writes,
       during a write, and with a write in the first pclk cycle after it
     - the configuration held, walks going on, no replayed write
   * - backpressure
     - random low periods on every ready, and DMA ready low during a snoop
       on the line of a presented fragment
     - no loss or duplication, the snoop bound held
   * - descriptors
     - every descriptor type and error code, zero lengths, refused walks,
       walks that end with prefetched reads pending
     - the kind, code and ``last`` of every fragment
   * - apb
     - every register, unlisted addresses, clk-side accesses during
       ``rst_n`` and in the two pclk cycles after a pulse too short for
       pclk to sample
     - reset values, read-back, ``apb_pslverr``
   * - collisions
     - single-cycle meetings swept across their window: an eviction and the
       release answer that makes the evicted line current, a demand and a
       prefetch, a release hint and an engine hint, SHORT lines on both
       engines, an abandoned pending line and a refused prefetch
     - every walk ends, prefetches are kept and none passes the end of a
       segment

The testbench runs in the simulator and in Verilator, because sign-off runs
it there, on the RTL and on the netlists of both levels. Sign-off also runs
its mutants (from the first landing whose testbench passes) and coverage
(from RTL freeze).

The coherence and ordering rules are model-checked before their RTL is
written, at the smallest size at which requests collide:

- ``model/sgw_messages.m`` holds the messages between host, tag array, ORT and
  one lane, with two slots and two walks. A message that a state doesn't
  expect is an error.
- ``model/sgw_pipeline.m`` follows the tag pipeline, the response path and the
  lane squash cycle by cycle, with all their tables and only the stalls and
  bypasses that the interface specification states.

Both check ownership, data, order and deadlock. ``make model`` runs them
outside CI. A model that runs past five minutes is cut down, and this section
then lists what it leaves out. Each counterexample becomes a directed case in
the testbench.

Sign-off checks the power grid and static IR drop at both levels with the
feed points. Our own scripts cover what sign-off does not measure:

- a scan shift simulation through every chain
- a short four-state simulation in which no control output is unknown after
  reset
- flat timing across both levels, with the latency and skew report at every
  crossing
- the SLVT share, at most 35% of cells
- the floorplan check in CI, which holds the placed design and the flow's
  settings to this plan (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers)

Sign-off uses 5% early and late derates on cells and nets and 10% on the
SRAMs, which have only a typical view, so every timing figure through an SRAM
is an estimate. The lane is signed off first, and the top reads its views.
