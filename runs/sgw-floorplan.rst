Top floorplan and power grid
============================

These runs took the top ``sgw`` from its synthesized netlist to a floorplan
with the eight lanes, the band macros, pins, the M7 reservation, taps and the
power grid. They ran with ``make sgw-floorplan`` at four threads, on the
top's netlist synthesized from the RTL skeleton with the lane as a black box
(``make sgw-scratch``) and on the lane's abstract from its floorplan. Before
either existed, the scripts were brought up on a stand-in netlist and a
stand-in lane outline of 124 x 104 um, which were not kept.

Die
---

The die is derived from the lane outline, so the lane's size enters no
script. Lanes sit on a 0.432 um grid in x, which is a multiple of the site
(54 nm) and of the M3 and M5 pitches (36 and 48 nm) that the lane's pins use,
so every lane pin lands on a top track in both rows. Heights are kept to the
row grid (0.27 um). The core spans the die less one row at the bottom and the
top. With the core equal to the die, the outer rails lay half their width
outside it, and the M5 and M7 straps that end on them did too. Lanes in a row keep one pitch, the lane width plus the
10 um channel rounded up to the grid.

.. code-block:: text

   die 558.144 x 273.510 um, lane 128.736 x 108.540 um, lane pitch 139.104 um,
   channel 10.368 um, band 114.750 to 158.760 um

======================  ==================  ======================
item                    plan                this floorplan
======================  ==================  ======================
lane outline            124 x 104 um        128.736 x 108.540 um
die                     538 x 264 um        558.144 x 273.510 um
aspect                  2.04                2.04
channels                10 um (at most 12)  10.368 um
band                    44 um               44.010 um
edge strips             6 um                6.048 um (east, west),
                                            6.210 um (north, south)
======================  ==================  ======================

The lane outline changed four times while these runs went on (113.6 x 96.1,
128.3 x 108.0, 128.7 x 108.5, 129.2 x 108.5, 128.3 x 108.0 and 128.7 x 108.5 um),
and the floorplan followed each time with no edit. The figures here are from
the last one.

Band macros
-----------

Every band macro has its pins on its west edge on M4. The macros stand in
pairs, the west one mirrored (MY), so that two pin edges face one 5 um
pin-access channel, and pairs are 1 um apart back to back. The sixteen tag
array register files form one row that ends 12 um west of the clock center
(x = 279.1 um), and the four ORT register files one row that starts 12 um
east of it. Both rows are centred in the band's height. We kept the tag array
in one row, not two, because two rows of 16.8 um would leave only about 10 um
of M2 and M4 across the band over a width of 75 um, under the 512-bit
response bus to the two west columns. In one row the band keeps 13.6 um of
free rows above and below it.

Pins
----

==========  =====  =====  ===========================================
edge        pins   layer  ports
==========  =====  =====  ===========================================
north       631    M7     ``cxl_*``
south       978    M7     ``qm_*``, ``dma_*``
west        162    M4     clocks, resets, ``apb_*``, ``scan_*``
==========  =====  =====  ===========================================

North and south pins need a vertical layer, and only M7 crosses the lanes,
which block M1 to M6. West pins use M4 and are held 1 um inside the band's
height. Pins keep off the reserved M7 tracks, and the closest pins are two
tracks apart (128 nm on M7, 96 nm on M4).

M7 reservation
--------------

Of every 78 M7 tracks (4.992 um) the first 26 are covered by a routing
blockage over the die's height. The blockage edges lie half a wire width
beyond the outer reserved tracks, so the neighbouring tracks stay usable. The
last period is cut by the die edge, which leaves slightly more than a third.

.. code-block:: text

   PASS m7_reserved: 2912 of 8721 M7 tracks (33.39%) under blockages, planned a third
   PASS m7_spread: longest run of free tracks 52, at most 52
   PASS m7_straps_clear: 0 M7 supply shapes on reserved tracks

Power grid
----------

The top has M1 and M2 rails and the stock M5 and M6 straps (5.4 um pitch) in
the band, channels and edge strips, which pdngen cuts at the lanes. Every
reserved period holds one VDD and one VSS M7 strap of 0.544 um in its kept
tracks, at local tracks 39 and 65, so each net has a strap every 4.992 um
over the whole die. The M7 straps are the top's supply pins and join the
lanes' M6 pins through V6 arrays of 4 x 7 cuts at a 78 nm cut pitch, which
the kit's cut spacing rule needs. Both nets pass check_power_grid.

We sized the M7 straps for the top's share of the drop, 1.5% or 9.45 mV at
0.63 V. The planned power is about 33 mW a lane (20 mW of cells, as in the
lane's estimate, and 13 mW of SRAMs) and about 49 mW for the top (20 mW of
cells and 29.2 mW of SRAMs), 313 mW in all. Over a lane that is 3.75 uA/um2.
The feeds stand for the chip's M8 straps 40 um apart, each landing on every
M7 strap that it crosses, so a strap is fed every 40 um along its length.
M7 is 0.40 ohm a square (0.74 ohm/um at 0.544 um).

- M7 strap, 4.992 um of die per strap, fed at both ends of 40 um:
  3.75 uA/um2 x 4.992 um x 0.74 ohm/um x (40 um)^2 / 8 = 2.8 mV
- V6 array into a lane's M6 pin (5.4 um apart), 0.1 mA through 0.29 ohm:
  0.03 mV
- the lane's M6 between two M7 straps of one net: 0.1 mV
- rails, M5 and M6 in the band, from the lane's figure of about 1 mV at
  4.1 uA/um2, doubled for the band's denser middle: 2 mV

That is about 5 mV against 9.45 mV. Were the feeds only the points of a
40 x 40 um grid, with seven of every eight VDD straps fed sideways through
the lanes' M6, the same estimate gives about 16 mV, so sign-off must feed
every M7 strap at each 40 um row.

Taps
----

Taps go every 25 um in every row of the band, channels and edge strips, with
a 1 um halo to the lanes and band macros. The same cell ends every row
piece. The layout holds 12,395 of them, 10,640 at the ends of the 5,320 row
pieces and the rest between, and the check finds no site farther than 30 um from
a tap.

.. code-block:: text

   PASS taps: 12395 taps in 5320 rows, 0 rows with a site beyond 30 um of a tap

Not checked
-----------

- The IR figure is a hand estimate. The static drop was not analysed, since
  the workload's power and the feed points are not in sign-off yet.
- The grid generator dropped 34 groups of vias between M2 or M4 and M5 next
  to the band macros, and left 144 M6 to M7 crossings at a lane's edge
  without a via, where a strap overlaps the lane's M6 pin by a few nm.
  Both nets stay connected, but these spots were not judged for drop.
- Routing was not run, so the pin-access channels and the band's horizontal
  capacity are unproven.
