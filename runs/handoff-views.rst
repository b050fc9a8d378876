Hand-off views of the release layout: GDS merge, Liberty area, shift views
==========================================================================

We mended three weaknesses of the hand-off that the view check of release
1.0 had shown (``doc/integration.rst``, Open items). Every run below is on
the release layout, the twentieth routed top and its lane, in a copy of the
release build. The finished stage ran again at both levels with the new
finishing script and wrote the same DEF, netlist and SPEF as before, byte
for byte, so that only the GDS and the views changed.

GDS merge
---------

The router wrote each level's GDS with the cell GDS merged in. At the top it
took the standard and via cells of the lane's GDS as well as its own, so the
221 cells that both define held their shapes twice (``VIA_VIA34`` 6 shapes
against the lane's 3, and so on). The copies coincide, which is why DRC and
LVS had passed.

KLayout now streams each level's DEF (``flow/common/merge_gds.py``) with the
technology, standard cell and SRAM LEFs given by absolute path, fills the
standard cells from the kit's GDS and, at the top, reads the lane's GDS so
that the lane's instances take the top's own copy of every shared cell. The
.lyt names its technology LEF by a path that counts from the DEF's folder.
Read that way from the project's root, the lane lost every via of the
technology LEF with warnings alone and kept 39,459 of its 426,454. The script
therefore counts the via placements of the DEF and fails when the GDS holds
another number. It fails the same way when the technology LEF is left out.

.. code-block:: text

   MERGE PASS build/lane/final.gds: top cell sgw_lane, 228 cells, 214 standard cells filled,
   426454 vias as in the DEF, blocks none
   MERGE PASS build/sgw/final.gds: top cell sgw, 299 cells, 242 standard cells filled,
   989143 vias as in the DEF, blocks sgw_lane
   MERGE FAIL build/scratch/lane_no_tech.gds: 39459 vias placed against 426454 in build/lane/final.def

The merged GDS matches the router's. A flat XOR of every layer against the
release GDS is empty at both levels. The lane's labels are the same, and at
the top the pin layers of the cells carry half the labels, since the
doubled cells carried theirs twice (707,278 against 1,414,339 on 1/251).

Liberty area
------------

The timing model gives the area of the cells inside the block, so the
release views stated 87,827.523 um2 for the top and 9,342.840 um2 for the
lane. A chip reads a hard block's Liberty area as its footprint, and the
views now state the outline, as the LEF does. The view check holds the area
to the LEF's SIZE within 0.01 um2.

Shift views
-----------

Each level now has a shift-mode view at SS, TT and FF, written as the
functional views are, one corner a session and without driving cells, from
``constraints/<level>/shift.sdc``. The top's shift SDC sets its drivers with
no switch, so the view script sets ``set_driving_cell`` aside while the SDC
is read (a ``write_sdc`` of that session holds none of the 800 that a plain
read gives). The top's shift views are written with the lanes' functional
views, which the top's flow and sign-off use in the shift mode too.

The lane's shift constraints put one clock on ``clk`` and ``clk_q``, so its
shift views relate every arc to ``clk`` and leave ``clk_q`` on no arc. The
view check allows that, and the integration notes say that a chip flow must
then bring scan_clk to both pins together.

View check
----------

The GDS check used to warn on a shared cell whose shapes differ from the
lane's. It now fails, and the Liberty check fails on an area off the
outline. Before, the new check on the release GDS:

.. code-block:: text

   VIEW gds build/scratch/sgw_release.gds: FAIL (top cell sgw, 299 cells, 44 layers, ... sgw_lane placed
   8 times with 16805316 shapes, 221 cells shared with build/scratch/lane_release.gds hold other shapes
   than there (here/there: VIA_VIA34 6/3, VIA_VIA23 6/3, VIA_VIA12 6/3), 3 cells without shapes: ...)

After, ``make handoff`` (``runs/excerpts/handoff-views-merge.txt``):

.. code-block:: text

   VIEW gds build/handoff/sgw/sgw.gds: PASS (top cell sgw, 299 cells, 44 layers, ... sgw_lane placed 8 times
   with 9018471 shapes, 3 cells without shapes: fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46)
   VIEW lib build/handoff/sgw/sgw_shift_SS.lib: PASS (cell sgw, area 152604.781 um2, 1771 pins for 1771
   ports, 3536 arc sets, 4 pins on no arc: clk pclk scan_en scan_mode)
   VIEWS: PASS (22 items)

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - now
   * - top GDS, cells shared with the lane's GDS holding other shapes
     - 221
     - 0
   * - top GDS size
     - 189.7 MB
     - 176.4 MB
   * - Liberty area, top and lane
     - 87,827.523 and 9,342.840 um2
     - 152,604.778 and 13,033.820 um2
   * - top ports on no arc, functional and shift views
     - 43, no shift view
     - 43 and 4 (``clk``, ``pclk``, ``scan_en``, ``scan_mode``)
   * - lane ports on no arc, functional and shift views
     - 1, no shift view
     - 1 and 3 (``clk_q``, ``scan_en``, ``scan_mode``)
   * - views loaded, items of the check
     - 14, 16
     - 20, 22

Sign-off
--------

The checks that read the GDS ran on the new GDS, one run at a time at eight
cores, the lane first. DRC ran on the same windows as at release and found
the same stock markers, and LVS traced every pin at both levels. The top's
levels check, which wants a whole lane run on the lane's GDS as it now
stands, failed on the lane's partial run:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail sgw_lane: build/signoff/lane-handoff/report.json says PARTIAL

A whole lane run then passed every check that applies, and the top's
levels check passed on it.

.. list-table::
   :header-rows: 1

   * - run (``--out`` under ``build/signoff``)
     - checks
     - result
     - excerpt
   * - lane ``--only drc,lvs`` (``lane-handoff``)
     - drc, lvs
     - both pass: DRC on 36 of 143 windows, 21,043 stock markers as at
       release (230 s), LVS 0 of 36,251 nets open (63 s); SIGNOFF PARTIAL
     - ``lane-handoff-drc-lvs.txt``
   * - top ``--only drc,lvs,levels`` (``sgw-handoff``)
     - drc, lvs, levels
     - DRC on 319 of 1,595 windows, 287,384 stock markers as at release
       (1,607 s), and LVS (411 s) pass; levels fails on the partial lane
       run; SIGNOFF FAIL
     - ``sgw-handoff-drc-lvs.txt``
   * - lane, whole (``lane-handoff-full``)
     - all
     - SIGNOFF PASS, 28 checks, lock not applicable from the branch's work
       tree; the recorded figures hold
     - ``lane-handoff-full.txt``
   * - top ``--only levels`` (``sgw-handoff-levels``)
     - levels
     - passes on ``lane-handoff-full``; SIGNOFF PARTIAL
     - ``lane-handoff-full.txt``

Not checked
-----------

- No chip-level run read the shift views or merged the block's GDS into a
  chip's.
- The top's shift view written with the driving cells came out byte for
  byte equal to the one without, so the set-aside is shown only by the
  session's SDC, not by the view.
- The build behind these runs was made before the router's GDS procedure
  left ``tools/pnr_steps.tcl``. That file is a prerequisite of every stage,
  so the next make rebuilds both levels from the floorplan.
- The top's sum of the lane's views (``build/sgw/lane_views.sum``) was
  written again with its old time, after the lane's LEF was found equal and
  its Liberty different in the area line alone, so that make did not place
  the top again. The top's flow reads the lane's size from the LEF.
