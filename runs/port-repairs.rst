Repairs at the ports: resends, bounded segments, resets
=======================================================

Four faults broke rules of the interface specification at the ports on
commit c592f03, the RTL of release 1.1. We mended each in the RTL, added a
testbench case or check that fails on c592f03, and built the twenty-second
layout of both levels with all of them. The testbench cases were written
from the specification apart from the RTL changes.

Bench runs on c592f03 and on the mended RTL (commit 5c3ad8b), under the
sign-off command's bench check:

==================  ========================  ==========
run                 c592f03                   mended
==================  ========================  ==========
workload            fails (read past a        passes
                    segment's end)
snoop_rate          fails (same)              passes
snoops              fails (cxl_data_ready)    passes
warm_reset          fails (walk lost)         passes
descriptors         fails (read past end)     passes
hazards             fails (cxl_data_ready)    passes
apb                 fails (qm_ready in        passes
                    reset)
the other five      pass                      pass
==================  ========================  ==========

Squashed reads
--------------

The data port was held only while two reissues waited in the reissue queue
itself, behind the four reads that the address read, the request FIFO and the
port register take first, and the hold reached ``cxl_data_ready`` a clk_h
cycle late. With two to six squashed reads behind a held ``cxl_req_ready``
the port never fell, and data taken meanwhile brought a fifth reissue into
the queue of four. That tag was never sent again, and at the next issue one
entry kept its old tag while another took it too, so one tag went out twice.

The arbiter now carries a reissue bit with every read to the port, and the
port counts each reissue from its note to its RdShared transfer and holds
``cxl_data_ready`` low while two wait (``rtl/top/sgw_req_arb.sv``,
``rtl/top/sgw_cxl_port.sv``). A reissue is counted two clk_h cycles after its
data, so at most four ever wait, which the queue holds.

The bench's host fails when ``cxl_data_ready`` is high while two squashed
reads have waited three clk_h edges behind a low ``cxl_req_ready``, and the
snoops run drives the step-by-step case (ten single-line walks squashed while
pending, their data back to back) and a random one. On c592f03::

   BENCH FAIL cxl_data_ready high on clk_h edge 16344 while 4 squashed reads
   have waited for their RdShared behind cxl_req_ready low for 3 edges
   BENCH FAIL RdShared tag 009 reused while its read of line 000000042400 is
   outstanding
   BENCH FAIL squashed reads: the data of tag 04b was dropped and its RdShared
   was never sent again

The specification now gives the port's lag: a read counts as waiting from
the second clk_h edge after its dropped data, so two more data can be taken
after the one that makes the second read wait.

Reads past a bounded segment
----------------------------

The release table loads a new hint on every answer of a parsed line, also
while its old hint is still up, and the flag that marks a hint's first line
ahead as handled stayed set across that load. The new hint's pick then went
to its second line ahead, and the stage took any pick while the hint's count
was not zero, so with one line left in a bounded segment the lane read the
line after its end. The stage now takes a pick only when the line lies
within the hint's count, for every hint source
(``rtl/lane/sgw_lane_prefetch.sv``).

The reference model marks, for every walk, the lines that its lane may read,
and the host fails on a RdShared of a line past a segment's end that no walk
of the lane may read, in every run. The descriptors run adds
``bounded_ends``: rounds of four walks on lane 5 whose last segments start at
descriptor slot 1 to 3 and hold 9 to 12 descriptors, with host latency 0 to
80 clk_h cycles. On c592f03::

   BENCH FAIL RdShared tag 163 on clk_h edge 6057: line 000000043947 lies past
   the end of a segment of a walk of lane 5 and in no segment of its walks

The flag still carries over a replaced release hint, so with two lines left
the first line ahead can be left to the walk's demand request, which the
specification's "up to two lines ahead" allows. A trial that set the flag
afresh from the slot table at each load removed that as well, but moved the
workload's slowest lane as below, and is not in the RTL.

=========================  ================  =====================
workload batch             count bound only  flag set at the load
=========================  ================  =====================
seed 1, anywhere, batch 2  98.52%            94.17%
seed 1, one set            96.62%            92.42% (run fails)
lowest of seeds 1 to 8     95.13%            92.42%
=========================  ================  =====================

With the count bound alone, every batch of seeds 1 to 8 gives the figure of
c592f03 (``runs/sgw-line-rate.rst``).

Resets at any point of a clk cycle
----------------------------------

The release registers took the clk reset synchronizers at the clk edges
before phase 1 and phase 3, while ``rst_h_n`` and ``rst_q_n`` took the
release registers only at their own edges. The clk side could enter reset up
to four clk cycles before the clk_q port register and ``qm_ready``, which
took walks meanwhile that the reset then dropped, also after the pin's
release. A low of two clk cycles could fall between two clk_q edges and never
reach the clk_q resets.

- The release registers now take the synchronizers only in the clk cycle
  before a clk_q edge, for assertion as for release, so every clk, clk_h and
  clk_q reset register of the top and the lanes falls and rises on one clk_q
  edge (``rtl/top/sgw_clocks.sv``).
- The rst_n and por_n synchronizers release on their fifth clk edge, which
  holds even the shortest pulse over one sample in every phase
  (``rtl/common/sgw_reset_sync.sv`` takes the number of stages).
- ``cxl_data_ready``, ``cxl_snp_ready`` and ``qm_ready`` are gated with
  ``rst_h_n`` and ``rst_q_n``, and each lane's ``dma_valid`` with its
  ``lane_rst_q_n`` at the top, so they fall on the edge on which their logic
  enters reset.

=======================================  ==============  ================
after rst_n or por_n falls, in scratch   c592f03         mended
runs of 16 resets and 36 pulses
=======================================  ==============  ================
``qm_ready`` still high at clk edge      8th             4th at most
``dma_valid`` still high at clk edge     5th             4th at most
walks lost after short pulses            14 of 36        0 of 36
=======================================  ==============  ================

With the mend, every ready and valid of the three ports falls on the same
clk_q edge, the second to the fifth clk edge after the pin.

The warm_reset run adds ``reset_points`` (16 resets of ``rst_n`` and
``por_n`` at random points of a clk cycle in traffic, every ready and valid
low from the fifth clk edge) and ``short_pulses`` (18 pulses of 1 to 6 clk
cycles, a walk offered from the first clk_q edge after the release, which
must be served). On c592f03::

   BENCH FAIL rst_n low for 1 clk cycles, walk offered after the release:
   walks still open after 300 clk_q cycles

and the apb run ended on ``BENCH FAIL qm_ready high in reset``. The reset
now ends on the seventh to the tenth clk edge after the pin rises, up to one
clk_q cycle later than before.

Asynchronous reset edges
------------------------

Three outputs of reset synchronizers, which the reset ports clear
asynchronously, reached the next-state logic of registers that they do not
clear, so one edge could be taken by some of those registers and missed by
others: ``core_reset_pclk_n`` in the APB side's ``waiting``, ``request``,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, ``apb_reset_clk_n`` in
``ack``, ``armed`` and the CTRL and FUNC_WIN write enables, and ``prst_n`` in
the synchronous reset of the pclk registers. Each now comes from a pulse
catcher and one capture register of its own clock, whose output feeds the
logic (``rtl/top/sgw_clocks.sv``, ``rtl/top/sgw_apb_regs.sv``).

``tests/reset_paths.py`` (``make reset-paths``, in CI) reads the RTL into
Yosys, follows every reset port and every register output that a reset port
clears asynchronously through the logic, and fails on any register pin it
reaches other than an asynchronous clear, unless the register is cleared by
the same reset or is the one register of its clock that captures the
signal. On c592f03 it gave 208 faults, for example::

   FAULT register u_apb_regs.waiting pin D: u_clocks.core_async_n
   (asynchronous from por_n, rst_n), sampled by 36 register bits of its clock

On the mended RTL it gives ``reset_paths: no fault`` in 46 s, and ``make
reset-paths-fails`` shows it naming both faults of
``tests/cases/reset_paths_bad.sv``.

Not checked
-----------

- The lane alone with one engine was said to read past a segment's end too.
  A top built with one engine a lane read nothing past the end on c592f03,
  so that case was not reproduced.
- A scratch test with ``por_n`` in mid-traffic broke the bench's host model
  on both RTL versions and was dropped; ``por_n`` is covered by
  ``reset_points`` and by idle pulses.
- The snoop_rate figure depends on the order in which the simulator runs the
  snoop process and the host and DMA loops, which all act at the same time
  after a clock edge: seed 1 gives 90.0% in Verilator and 82.3% in the
  four-state simulator with the same bench. It is recorded and not judged.
- The APB error window after the readies rise (two pclk cycles, the
  interface specification, Resets) comes from the two-register synchronizer
  that takes the clk side's release into pclk. A scratch run of 6100 resets
  of ``rst_n`` and ``por_n``, with pclk at random phases and an access to
  CTRL or WALKS 0 to 12 pclk cycles after the readies rose, gave
  ``apb_pslverr`` only at the first and second pclk edge (16.9 ns at the
  latest) and never later, in Verilator and in the four-state simulator.
  A metastable first register is covered by reasoning only.

Twenty-second layout
--------------------

``make signoff THREADS=8`` rebuilt both levels from the RTL and flow of
commit 5c3ad8b, starting at 20:55 UTC with an empty build folder.

- The lane's first detailed route stopped with 356 violations, 242 of them
  in one 10 um square at the lower end of the pin channel of the segment
  buffer RAM ``u_segbuf.u_half_1``, where the route of commit c592f03's
  netlist closed in the router. The four ECO sessions then closed it, and
  the last route has no violation, but they took 47 minutes. A placement
  blockage below that channel end, tried in a scratch copy, gave 14,345
  violations after the first route and was dropped.
- The lane's finished timing: setup +13.9 ps on clk and +15.6 ps on clk_q,
  hold +36.3 ps at SS and +10.7 ps at FF, and its flow gate passes.
- Its sign-off (``runs/excerpts/lane-signoff-13.txt``) gave SIGNOFF OPEN on
  one item: 78 scan enable pins over the 0.32 ns slew limit at SS (worst
  0.390 ns in the lane's north half, 52 at TT and 44 at FF). The lane's
  routed repair never sees scan_en, which its functional constraints hold
  at 0, because the lane's flow settings do not free it for the slew repair
  as the top's do (``slew_ports``). Freeing it changes the lane's views and
  therefore the top's layout, so it waits for the next layout and stands in
  ``signoff/pending``.
- A first lane sign-off run, started before the flow had merged the lane's
  GDS, ended with DRC and LVS unable to run and its record check failing on
  the new workload's figures. The whole run with ``--record`` that followed
  the GDS merge is the one above.
- The top's first detailed route left 190 violations after its ten rounds,
  and its four ECO sessions ran from 22:17 to 23:37 UTC. The last left 14:
  13 M7 shorts in a 12 um stretch at x 191 to 204 um, y 171 um, and one cut
  spacing. The flow gate fails on them alone:

  ::

     FAIL   sgw_route_drc            14 router violations in 5_eco_FF_drc.rpt
     PASS   sgw_unrouted             0 unrouted signal nets
     PASS   sgw_setup_SS             WNS +7.6 ps, 0 failing endpoints
     PASS   sgw_hold_SS              WNS +13.8 ps, 0 failing endpoints
     PASS   sgw_setup_FF             WNS +5.6 ps, 0 failing endpoints
     PASS   sgw_hold_FF              WNS +7.3 ps, 0 failing endpoints

- ``make flat-timing`` across both levels (351,369 leaf cells): func SS
  passes (clk setup +15.3 ps, hold +28.5 ps; clk_q +72.5 and +35.4 ps), func
  FF passes, shift FF passes, and shift SS fails on hold from the
  ``cxl_data`` inputs to ``u_cxl_port.data_line`` (-3.6 ps), a path of the
  port's input delay in shift mode. The lane pins meet their budgets at SS.
- ``doc/sgw_final_layout22.png`` shows the finished top (``make
  sgw-route-picture`` on this build). The 14 violations lie where the
  band meets the south edge of the second north lane.
- The top's whole sign-off run gave no verdict before this pass ended
  (``runs/excerpts/sgw-signoff-16.txt``). LVS failed on 11 shorts, those of
  the router violations. Electrical failed on 84 slews at SS: SE pins of
  the top's scan enable tree near 0.43 ns, two buffers at the west edge's
  ports at 0.88 and 0.84 ns, against 0.32 ns. It failed as well on
  ``apb_pready``, which the reset mend gates with ``prst_n`` at the port, so
  an AND gate now drives the port with no port buffer. Bench, mutants,
  coverage, equivalence, crossings, slack, gate-level runs and power passed.
- The 14 violations want a scripted ECO on the routed top, and the shift
  hold a repair at the port registers; the slews, the port buffer of
  ``apb_pready`` and the lane's scan enable slew wait with them for the next
  layout. Until then the twenty-second
  layout is not signed off at either level, and release 1.1 stays the last
  release.

Twenty-third layout
-------------------

The lane's flow now frees ``scan_en`` for the routed slew repair
(``slew_ports``), as the top's does. The top's placement lays a buffer for
at most 20 SE pins within each 30 um square (612 leaves for 11,356 pins),
puts the chain-end gates at their port buffers and buffers ``apb_pready``
at its pin (``flow/sgw/scan_tree.tcl``). Its shift-mode ECO sessions aim at
35 ps of hold, and two new stages follow the ECO: the hold buffer recovery
(``flow/common/hold_recovery.tcl``) and the route fix
(``flow/common/route_fix.tcl``).

- The lane was rebuilt by ``make`` on commit adb9e4d (02:00 to 02:58 UTC)
  and its whole sign-off with ``--record`` gave SIGNOFF PASS
  (``runs/excerpts/lane-signoff-14.txt``): setup +21.6 ps, hold +9.3 ps,
  every slew within its limit. The slew row left ``signoff/pending``.
- On the twenty-second top's ECO database, the route fix alone took its 14
  violations to none in one round of 24 nets (7.5 minutes). With its slew
  step first (69 buffers on 48 nets), the rounds went 25, 42, 24 and 0. A
  round that also took every net whose guides crossed a violation's box
  grown by 2 um routed 2,778 nets and ended with thousands, so the rounds
  take only the nets that the reports name.
- The top's global-route repair, which loads both corners, left 20,648
  hold buffers and 362 endpoints missing setup (clk -119.1 ps at SS). The
  ECO sessions could not win it back (-118.8 ps after the last). Of the 134
  failing paths read on the shift-mode database, 128 carried hold buffers,
  and the worst, ``u_clocks.phase[0]`` to ``por_release``, held 29 of them
  (1,059 ps) with +141 ps of hold at FF in a session of that corner alone.
  This is the mixed-corner trap of the clock muxes, where a session with
  both corners gives the fast corner the slow latency up to the mux.
- The first recovery pass took 117 hold buffers off 164 paths and left clk
  at -57.5 ps on 10 endpoints; the second took 8 more and left -57.5 ps on
  6. The worst is the self-loop of ``u_clocks.warm_release``: its
  hold-enable mux (``phase == 2``) and the path from ``phase[0]``, whose
  register sits at the clock mux 600 ps ahead of the release registers,
  share a tail of 20 hold buffers that the phase path still needs at FF.
  Moving that padding onto the phase branch, or taking ``phase == 2``
  through a register at the leaves, is left to the next layout.
- The route fix put 52 buffers on 38 nets over 288 ps, and its rounds went
  67, 75, 68, 33 and 42 violations; the M7 hotspot at the south edge of the
  second north lane (y 171 um) stayed the worst. The finished top's flow
  gate:

  ::

     FAIL   sgw_route_drc            42 router violations in 5_fix_drc.rpt
     PASS   sgw_unrouted             0 unrouted signal nets
     FAIL   sgw_setup_SS             WNS -57.7 ps, 32 failing endpoints (6_final_timing.rpt)
     PASS   sgw_hold_SS              WNS +13.3 ps, 0 failing endpoints (6_final_timing.rpt)
     FAIL   sgw_setup_FF             WNS -118.8 ps, 226 failing endpoints (5_eco_FF_timing.rpt)
     PASS   sgw_hold_FF              WNS +6.6 ps, 0 failing endpoints (5_eco_FF_timing.rpt)

  The FF rows are the ECO's last session, which holds both corners and
  comes before the recovery; no FF session follows the recovery, so the
  top's FF figures of this layout were not read.
- The top's sign-off (``runs/excerpts/sgw-signoff-17.txt``) could not read
  the finished netlist: 566 scan enable leaves named their net and their
  buffer alike, which the Verilog reader refuses, so RTL, structure,
  crossings, equivalence, power, IR and the finished netlist's gate-level
  run stopped with an error, and the parasitics check found those 566 nets
  without parasitics. The flow now names the leaf nets apart (commit
  34a3d59). ``make flat-timing`` was not run on this layout.
- Of the checks that ran, slack fails on setup at SS (-51.3 ps, the
  ``warm_release`` self-loop) and on hold at TT and FF (-12.1 and -26.6 ps,
  ``u_req_arb.alloc_tag_addr[21]`` into the data pin of tag register file
  15). The recovery's bound read that path as safe at FF, so its measure
  of a buffer's worst hold slack does not hold for the register files'
  data pins after the new route; this weakness of the recovery is not
  mended. Electrical fails on 10 pins at SS, the worst 0.490 ns at the
  input of a route-fix buffer: the fix puts its buffer at the far load, so
  the long wire from the driver still ends on one pin. The scan enable
  leaves, the chain-end gates and the ``apb_pready`` buffer left no slew
  and no port buffer item. LVS fails on 21 shorts, those of the router
  violations. The run gave no verdict before this pass ended; what it had
  finished by 07:17 UTC stands in the excerpt.
- While the sign-off ran, a ``make`` target without the stage files marked
  old began to place and route the top again from its floorplan, because
  ``flow/sgw/config.tcl`` had gained the recovery's settings; it was stopped
  in its route stage, and the finished layout's files (``6_final``,
  ``final.def``, ``final.gds``, the SPEF and the views) are those of the
  run above. The floorplan to clock tree databases in the build folder are
  that rerun's.
- ``doc/sgw_final_layout23.png`` shows the finished top.
- Release 1.1 stays the last release.

Twenty-fourth layout
--------------------

The twenty-third top missed setup on the self-loop of
``u_clocks.warm_release``. The release registers took their enable
(``phase == 2``) straight from the phase counter, which the tree clocks at
its trunk about 600 ps ahead of them, and the hold delay that this path
needs lay on the release register's own D input, behind the enable mux, so
the self-loop carried it too. The enable now comes from a local copy,
``release_phase``, decoded a cycle ahead from the phase counter (commit
d71d1a4), as the band units keep theirs. The hold delay then lies on the
path into that copy alone. The copy is off for one cycle after an edge that
samples ``div_sync``; ``div_sync`` comes before ``por_n`` ends, while both
synchronizers hold their outputs low, so that cycle's sample is a 0.

Two flow changes came with it. The hold buffer recovery leaves 30 ps of
hold by its own measure, not 10 (commit 1579e3c), and the route fix places
each slew buffer halfway from the net's driver to its loads, with a second
pass for the slews that the first left (commit 2885767). The lane is the
twenty-third layout's, signed off, with its views unchanged.

- Bench, coverage and mutants of the top passed on the new RTL (``make
  function-sgw``: bench 17 of 17, mutants 2 of 2, coverage 4 of 4), the
  placed top netlist was proved equal to the RTL, and ``make reset-paths``
  found no fault.
- ``make sgw-final`` built the top from its placement to GDS in 43 minutes
  (09:20 to 10:03 UTC), on the floorplan and scan databases that a first
  run of the same target wrote at 09:19 UTC before it was stopped. At the tree stage the worst hold miss was the new
  copy's D input (-384.3 ps), a path of its own. Before the global-route
  repair setup stood at -67.5 ps at SS, after it at +4.4 ps with hold at
  +10.7 ps, and the detailed route ended with no violation.
- Hold buffers inserted by stage: 7,663 at the tree, 9,684 in the global
  route repair, 1,606 and 9,913 in the shift-mode ECO sessions at SS and
  FF, and one in the functional ones. The recovery found no path within
  5 ps of setup and took none off. The route fix found no pin over its
  288 ps slew limit and no router violation, so it changed nothing.
- The flow gate:

  ::

     PASS   sgw_route_drc            0 router violations in 5_fix_drc.rpt
     PASS   sgw_unrouted             0 unrouted signal nets
     PASS   sgw_setup_SS             WNS +6.3 ps, 0 failing endpoints (6_final_timing.rpt)
     PASS   sgw_hold_SS              WNS +34.9 ps, 0 failing endpoints (6_final_timing.rpt)
     PASS   sgw_setup_FF             WNS +5.7 ps, 0 failing endpoints (5_eco_FF_timing.rpt)
     PASS   sgw_hold_FF              WNS +12.2 ps, 0 failing endpoints (5_eco_FF_timing.rpt)

- ``make flat-timing`` across both levels passes in every mode and corner
  (clk setup +6.3 ps and clk_q +51.9 ps at SS, the least hold +10.7 ps at
  FF in func and in shift), and ``make lane-pins`` passes with nothing
  listed (``runs/excerpts/flat-timing-layout24.txt``).
- ``make clock-report`` fails at SS on two items: the clk_q mean is 809.7 ps
  against 765 +- 25 ps, and the worst crossing skew from clk to clk_q is
  121.8 ps against 120 ps, from ``u_frag_fifo`` to ``u_frag_out`` inside
  the lanes. Of the 1,835 clk_q flops, 1,696 sit in the lanes behind their
  clk_q pins. The tree stage puts the same delay buffers in front of each
  lane's clk and clk_q pins (four each on this layout, three on the
  twenty-third), to bring the lanes' clk registers up to the band's and keep
  the pin offset that the lane was closed against. That took the clk_q mean
  to 818.0 ps at placement against its aim of 785 ps, and no buffer is
  taken off. The crossing skew follows from that offset and the lane's own
  trees (clk 221.4 ps and clk_q 157.2 ps inside the lane), so it can only
  move with the lane. Both items stay open. Every func item at FF passes.
- ``make scan`` shifts through all 4 lane chains and 36 top chains with no
  mismatch, and refuses the damaged chain. ``make slvt-share`` passes
  (7.9% of 360,820 cells) and ``make utilization`` passes.
- ``make xcheck`` passes on the synthesized and the finished netlists of
  both levels and on the lane RTL. The top RTL fails in all four release
  phases: ``apb_pslverr`` is unknown from the second to the third pclk edge
  (clk cycles 20 to 32). In the four-state RTL the presetn capture register
  sees no falling edge at power-up, since ``presetn`` starts at 0, so it
  clears at the first pclk edge and ``prst_n`` at the second, and the
  registers that ``prst_n`` resets are known from the third. The check
  window starts at the second edge. The RTL before commit d71d1a4 fails in
  the same way, so this came with the APB crossing repair (commit 8fd6000),
  which added ``prst_n``. It stays a listed miss. The top's damaged netlist
  case named a register that the port repairs had renamed and could not be
  built; it now cuts ``u_cxl_port.snoop_ready`` and fails as it must
  (commit df8f0f5).
- The top's first whole sign-off with ``--record``
  (``runs/excerpts/sgw-signoff-18.txt``) passed 27 checks, among them slack
  (setup +13.1 ps, hold +9.1 ps), electrical, LVS, DRC, IR, equivalence and
  the gate-level runs, with the fragment rate goal open. Its levels check
  failed because the lane's sign-off report predated the new RTL file. The
  lane's whole sign-off was then run again on its unchanged layout, and the
  top's after it. The lane gave SIGNOFF PASS again (setup +21.6 ps, hold
  +9.3 ps, ``runs/excerpts/lane-signoff-15.txt``), and the top SIGNOFF OPEN
  on the fragment rate goal alone, with every other check passing
  (``runs/excerpts/sgw-signoff-19.txt``). Both runs renewed their rows of
  ``runs/signoff.csv``.
- ``make handoff`` passes its view check (22 items) on this layout, and its
  crossing report gives the clock report's clk to clk_q miss
  (``runs/excerpts/handoff-views-layout24.txt``).
- ``doc/sgw_final_layout24.png`` shows the finished top.
