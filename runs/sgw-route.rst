Top global route
================

The top reached the clock tree with setup and hold met at placement
parasitics, and global routing then overflowed. These runs went from the
same lane views (the lane of commit eb61b65) and differ only in the top's
floorplan and placement. Overflow is the sum of usage over capacity on the
congested gcell edges of the global router's report, binned by position to
find its place.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - die over capacity
     - worst gcell
     - edges short of tracks
     - overflow
   * - 1
     - north pins left to the pin placer (previous record)
     - 27%
     - 608% at the north pins (348.8, 256.5)
     - n/a
     - n/a
   * - 2
     - CXL.cache pins spread over the whole north edge
     - 18%
     - 496% at (298.7, 108.3)
     - 19,383
     - 27,351
   * - 3
     - band 60 um high, routability-driven placement
     - 12%
     - 244% at the north edge (310.1, 272.5)
     - 2,656
     - 2,867
   * - 4
     - ORT at the band's east end, logic kept out of the strips by soft
       blockages, DMA pins below their columns
     - 10%
     - 344% at (168.7, 108.3)
     - 4,545
     - 5,956
   * - 4a
     - as 4 with the plan's 44 um band
     - 19%
     - 706% at (174.4, 108.3)
     - 23,599
     - 39,636
   * - 5
     - as 4, CXL.cache pins over the two middle columns, no soft blockages
     - 8%
     - 180% at (180.1, 182.4)
     - 70
     - 70
   * - 5a
     - as 5 with soft blockages
     - 11%
     - 402% at (179.0, 145.9)
     - 8,604
     - n/a
   * - 5b
     - as 5 with column regions 80 um wide
     - 16%
     - 259% at the north edge (350.0, 272.5)
     - 4,052
     - n/a

Causes and fixes
----------------

- Run 2 put the overflow in two narrow stripes across the whole band, at
  x = 170 to 190 um and x = 290 to 320 um, almost all of it horizontal. The
  second is where the ORT stood, 12 um east of the clock center: its 33.6 um
  register files, which block M1 to M4, left the response bus 10 um of the
  44 um band. The project's plan puts the ORT at the band's east end, beyond
  the last column copy, where no band bus passes, and the floorplan script
  now does so.
- The first stripe is the tag pair at x = 167 to 184 um, where the column
  copy of x = 202 (its region starts at 177 um) and the tag ways 6 to 9
  meet the response bus. Its nets are the tag ways' shared write data and
  address, and the column's feeds to lanes 1 and 5. A 60 um band took the
  overflow there from about 1,500 to about 150 a bin; at 44 um the same
  floorplan stayed at 19% of the die over capacity (run 4a), so the band is
  60 um high. The die is 540.9 x 281.4 um (1.92:1).
- With the CXL.cache pins over the whole edge, the data of the outer pins
  crossed the band's busiest section inbound and then again on the way to
  the column copies. Over the two middle columns, as the plan's pin table
  has them, that traffic stays at the center (run 5).
- Soft blockages over the strips and channels kept every logic cell in the
  band, and raised its density; runs with them overflowed more (4, 5a).
  Wider column regions (5b) did worse as well. Neither is kept.

Run 5 leaves 70 tracks of overflow in the tag-pair stripe. The route stage
now continues past a congested global route, so that the detailed router can
take the rest, and the record of the detailed route follows.

Pin access
----------

The first detailed route (from run 5) stopped at once: no access point for
any of the 3,200 pins of the ORT register files (DRT-0073). Their M4 pins are
24 nm squares on a 48 nm pitch, and the macros' origins were on the row grid
(0.27 um) but not on the M4 pitch, so every pin lay between two tracks. Band
macros are now placed on the common grid of rows and M4 tracks (2.16 um),
and their channels and gaps are rounded up, not to the nearest track, so that
the pairs stand at least the planned 1 um apart.

Detailed route
--------------

From run 5, with repair on the global routes, the detailed router's fifth pass
still left 289,841 violations (shorts on M2, M4 and M6 above all). That repair
had sized 10,237 gates to reach -321 ps from -875 ps, and on the next floorplan
it had not finished after half an hour from -1.4 ns: on detoured global routes
it spends hours and the detailed route does not keep what it gains. The top
now skips repair on routes (``routed_repair 0`` in its settings) and caps the
router at five passes, so that an unclosed route still ends in a layout. With
that, the fifth pass left 7,201 violations, a sample of which sits in the band
between x = 150 and 200 um (the tag pair beside the column copy of x = 202)
and along the north pins.

The extractor keeps no parasitics for a layout with shorts (RCX-0577, 2,766
faults), so the top has no SPEF. Its timing comes from the extraction for
timing alone: setup -288.6 ps on 272 endpoints and hold -21.7 ps at SS, hold
-34.1 ps at FF. The GDS is written with the violations in it.

The floorplan check then found pins one track apart where the spread pins of
two groups met, and the pin spreading now keeps every pin two tracks clear of
the others on its edge, with the queue manager's pins placed first.

Next: close the band's routing at the tag pair, where both the global and
the detailed router concentrate their overflow, then restore repair on routes
and the ECO for the top.

Third routed layout
-------------------

The flow of this commit (pins a pitch clear of the reserved M7 stretches, the
band macros' M5 grid, the insertion delays on target, the same five-pass
cap) routed globally with 9% of the die over capacity, up to 176% near
(179.0, 88.9) um, and left 5,011 violations after the fifth pass.

.. list-table::
   :header-rows: 1

   * - detailed route, violations after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - end
   * - second layout
     - 43,978
     - 28,741
     - 12,141
     - 9,337
     - 7,217
     - 4,426
     - 4,672
   * - third layout
     - 40,986
     - 26,512
     - 10,644
     - 9,098
     - 6,889
     - 4,546
     - 5,011

Continuing the second layout's route from its saved database did not
converge: the next three passes went from 4,672 to 5,084, 5,357 and 5,525
violations, and the run was stopped. The router's violations and the global
router's overflow sit in vertical lines at x = 177 to 182 um and x = 357 to
380 um across the band, and the placement's congestion map
(``doc/sgw_congestion_regions.png``) shows the same lines at the edges of the column
regions of the copies at x = 202 and 336 um: placement pulls the inner
copies' registers toward the outer copies and piles them against the
region's edge. That is the next thing to change in the band, ahead of the
router's settings.

Two placement changes were judged at global route and dropped, each on one
placement against the second layout's global route. Soft
blockages over the north and south edge strips, to keep logic away from the
pins, moved that logic into the band and raised the gcell edges short of
tracks from 38 to 1,811. A lower placement density (0.45) spread the band's
clusters but left 1,095 such edges and a worse setup slack at global route
(-582.9 against -444.8 ps).

Fourth routed layout: copies without regions
--------------------------------------------

The third layout's congestion lines lay on the edges of the column regions,
so the next run placed the copies without regions, on the same floorplan and
netlist (this commit's flow). The placer then pulled the outer copies toward
the band's middle: column 0's registers lie at x = 60 to 228 um (mean 173)
and column 3's at 250 to 468 um (mean 400), while the inner copies stay near
their lanes (means 209 and 346 um).

.. list-table::
   :header-rows: 1

   * - figure
     - third layout (regions)
     - fourth layout (no regions)
   * - global route
     - 9% of the die over capacity, up to 176%
     - one gcell edge over capacity
   * - setup at global route, SS
     - -594.9 ps, 749 endpoints
     - -29.2 ps, 55 endpoints
   * - detailed route, violations after iterations 0, 1, 2
     - 40,986, 26,512, 10,644
     - 4,080, 3,061, 799
   * - violations left
     - 5,011 after five iterations
     - 799; the router stopped after three rounds, with the rest at fixed
       shapes
   * - setup at SS after route (extraction for timing)
     - -359.7 ps, 296 endpoints
     - -1.2 ps, 2 endpoints
   * - hold at SS and FF after route
     - -1.4 and -11.9 ps
     - -95.6 and -55.7 ps (no repair on routes)
   * - flat timing, clk setup at SS
     - -333.1 ps
     - +6.0 ps
   * - time from floorplan to GDS, 8 threads
     - about 30 minutes
     - 18 minutes

Of the 780 violations in the router's last report, 618 lie at the ORT's two
R0 register files (banks 1 and 3), Metal Spacing and Short on M4 against
their VDD and VSS stripes, which is the design review's row 17. The rest are
scattered in the band between x = 280 and 380 um. The placement's congestion
map of this layout (``doc/sgw_congestion.png``) has no such lines left.

Hold is now the top's main timing miss, since nothing repairs it on the
routes. A run with repair on the global routes (``routed_repair 1``) was
stopped: the repair inserted 22,629 buffers in 20,207 nets for long wires,
and 6,100 hold buffers, and the detailed route started from 46,582
violations. The repair's long-wire buffering has to be held back before the
routes are repaired.

Fifth to twelfth routed layouts: the route closes, repair on the routes
-----------------------------------------------------------------------

The fifth layout took the fixes of the fourth run's record together, on the
same floorplan and netlist: the band macros moved east by up to half an M5
pitch, so that no M5 track crosses their M4 pins (design review, row 17),
repair of setup and hold on the global routes without ``repair_design``,
buffers on the input ports, ``scan_mode`` buffered under its case analysis,
the clk mux sized up for the divider's clock pin, and ten router passes.

.. code-block:: text

   DRT-0199  Number of violations = 10025   (iteration 0)
   DRT-0199  Number of violations = 235     (iteration 5)
   DRT-0199  Number of violations = 0
   UNROUTED 0 signal nets with two or more pins and no wire
   EXTRACTION PASSED, build/sgw/6_final.spef

The detailed route closed with no violation, and the extractor took the
layout, so the top has its own SPEF again. The repair on the global routes
added 487 hold buffers where the earlier run had put 22,629 buffers into
long wires. Setup at SS after extraction missed by 63.8 ps on 3 endpoints
without an ECO, and shift-mode hold missed by 344.4 ps on 333 endpoints,
since the ECO did not yet repair the top's routes.

With the ECO on (sixth layout), the shift-mode sessions, whose setup has
nanoseconds to spare, ran ``repair_design`` on 6,838 nets and put chains of
up to 17 buffers on functional paths such as ``lr_addr`` into
``u_req_arb.capture_addr``. Setup at SS then missed by 295.5 ps on 410
endpoints, and the functional session could not take the buffers out. The
shift sessions now repair hold alone. That left the cause in view (seventh
layout, stopped): in shift mode the four scan muxes take ``scan_clk``
directly, past the dividers, so the clk_h and clk_q trees ran about 190 ps
earlier against clk than in the functional mode. Shift-mode hold failed at
485 endpoints (pclk to clk configuration paths, clk_h to clk response paths,
clk_h outputs), and its 4,751 hold buffers put the functional session at
-778.6 ps.

From the eighth layout on, the scan inputs of the clk_h and clk_q muxes take
the clk mux output through six buffers that match the divider (312.0 ps
against 298.8 ps through the divider at placement), and pclk takes 14 trunk
buffers up to the clk mean (698.2 ps against 361.6 ps). Shift-mode hold then
closed with +18.5 ps at SS and +5.2 ps at FF, and setup at SS after the
functional session was +14.3 ps. The FF session, alone at FF, then padded
1,443 ends that met hold narrowly and left setup at SS 151.1 ps short on 28
endpoints. It now runs with both corners loaded and pads only the ends that
miss hold, without ``repair_design`` (layouts nine to eleven). Two ends were
left, both ``div_sync`` into the phase counter (-31.3 ps at FF): timed from
the clk pin, that path needed 450 ps of hold delay at FF and kept only
18.7 ps of setup at SS, so no buffer fitted. The phase counter samples
``div_sync`` on the dividers' edge, and the twelfth layout clocks it with
them at the trunk. Its flow gate then passed with nothing listed. The
thirteenth layout adds the lane pin buffers of ``runs/sgw-clocks.rst`` and
is the layout of this commit. Its placement congestion map is now
``doc/sgw_congestion.png``.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth layout
     - thirteenth layout (this commit's flow)
   * - router violations left
     - 799
     - 0
   * - unrouted signal nets
     - 3
     - 0
   * - top SPEF
     - from the DEF, by the open extractor (shorts)
     - the router session's own extraction
   * - setup at SS, worst clock
     - -1.2 ps
     - +7.4 ps
   * - hold at SS and FF
     - -95.6 and -55.7 ps
     - +31.9 and +7.4 ps
   * - shift-mode hold at SS and FF
     - -314.3 ps at SS (flat)
     - +5.2 and +6.8 ps
   * - flow gate
     - 5 items listed
     - passes, nothing listed

The SS figures are the finish stage's on the final extraction, the FF ones
the last ECO session's, which loads SS too, so its setup column is the SS
setup. The fourth layout's congestion map, named in the text above, was
replaced.
