Flat timing and clock latency
=============================

Flat timing reads the top's finished netlist with the lane's in all eight
lanes, each lane with its own SPEF, one session a mode and corner
(``make flat-timing``). The clock report comes from the same sessions
(``make clock-report``) and gives each domain's mean latency at the registers,
nominal, midway between early and late arrival. Both need the top's SPEF.
The place-and-route session's extractor refuses a layout with shorts
(RCX-0577), and the top's route has not closed, so the top's SPEF is now
extracted from its DEF by the open extractor with the same rules
(``make sgw-spef``). Flat timing then found every loaded net annotated.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - clk mean
     - clk_h mean
     - clk_q mean
     - clk skew
     - setup SS (clk, clk_q)
     - hold FF (clk)
     - shift hold SS
   * - second routed top (commit fb656c1)
     - 589.6
     - 695.9
     - 631.7
     - 179.5
     - -205.3, -176.4
     - -5.3
     - -268.6
   * - third routed top (column regions)
     - 646.1
     - 747.9
     - 754.5
     - 197.6
     - -333.1, -116.5
     - -5.5
     - -317.7
   * - fourth routed top (this commit's flow, no column regions)
     - 631.1
     - 735.1
     - 763.5
     - 159.2
     - +6.0, -82.3
     - -33.4
     - -314.3
   * - thirteenth routed top
     - 655.6
     - 750.9
     - 757.7
     - 99.4
     - +7.4, -41.4
     - +7.4
     - -25.7
   * - fourteenth (lane closed against the top's pins, band grid)
     - 649.9
     - 768.4
     - 786.3
     - 127.0
     - +5.6, +41.9
     - +6.8
     - -17.1
   * - fifteenth (M7 straps on tracks 47 and 57)
     - 677.5
     - 786.3
     - 800.8
     - 103.0
     - +19.7, +29.1
     - +9.8
     - +23.1
   * - sixteenth (this commit's flow)
     - 632.1
     - 770.4
     - 777.6
     - 99.5
     - +9.0, +55.0
     - +5.5
     - -22.2

Figures are in ps, at SS unless noted. The targets are 645 ps on clk and
765 ps on the divided clocks, each within 25 ps, and 120 ps of skew within a
domain and at every crossing between clk and the divided clocks. The third
and fourth layouts' reports are in ``runs/excerpts/clock-report-run3.txt`` and
``clock-report-run4.txt``. On the fourth, clk_h misses its target by 4.9 ps
(735.1 against 740 at the least), and hold misses at every clock because no
repair ran on the routes.

Sixteenth layout
----------------

The clock report passes every item at SS and FF
(``runs/excerpts/clock-report-layout16.txt``). The tree stage now aims 15 ps
above the clk and clk_h targets and 20 ps above clk_q. The gap between the
tree stage's placement parasitics and flat timing was 49 ps on clk in the
fourteenth layout and 14 ps in the fifteenth, so the aims of 40 ps left the
fifteenth's means above their targets (677.5 and 800.8 ps). Which part of
the tree makes the gap vary was not isolated; a balance on the routed
layout would take it out.

.. code-block:: text

   func_SS PASS insertion clk: mean 632.1 ps at 71646 flops, target 645 +- 25 ps
   func_SS PASS skew clk: 99.5 ps (617.4 to 717.0), limit 120 ps
   func_SS PASS insertion clk_h: mean 770.4 ps at 1661 flops, target 765 +- 25 ps
   func_SS PASS insertion clk_q: mean 777.6 ps at 1835 flops, target 765 +- 25 ps
   func_SS PASS crossing clk > clk_q: worst skew 113.7 ps over 2523 flop pairs, limit 120 ps
   CLOCKS func SS: PASS (10 items)
   CLOCKS func FF: PASS (7 items)

Flat timing (``runs/excerpts/flat-timing-layout16.txt``) passes in the
functional mode at SS and FF and in shift mode at FF. In shift mode at SS it
misses hold by 22.2 ps on 289 endpoints. The worst reported start at input
ports (``scan_in[32]``, ``dma_ready``, ``cxl_data``), whose input delays flat
timing counts from a register at the mean over the registers of both
levels, and which the top's own shift sessions (+20.4 ps) and sign-off (the
eighth run) meet. The other endpoints were not listed one by one. On the
fifteenth layout, with the same flow but the tree's older aims, shift mode
at SS passed (+23.1 ps), so the miss moves with the reference register.

=========  ==========  ============  =========  ========
session    clk setup   clk_q setup   hold       failing
=========  ==========  ============  =========  ========
func SS    +9.0 ps     +55.0 ps      +32.4 ps   0
func FF    +254.1 ps   +208.8 ps     +5.5 ps    0
shift SS   +3471.0 ps               -22.2 ps   289
shift FF   +4365.9 ps               +0.5 ps    0
=========  ==========  ============  =========  ========

Thirteenth layout
-----------------

The clock report passes every item at SS and FF
(``runs/excerpts/clock-report-layout13.txt``):

.. code-block:: text

   func_SS PASS insertion clk: mean 655.6 ps at 71646 flops, target 645 +- 25 ps
   func_SS PASS skew clk: 99.4 ps (622.6 to 722.1), limit 120 ps
   func_SS PASS insertion clk_h: mean 750.9 ps at 1661 flops, target 765 +- 25 ps
   func_SS PASS insertion clk_q: mean 757.7 ps at 1835 flops, target 765 +- 25 ps
   func_SS PASS crossing clk > clk_q: worst skew 67.2 ps over 2523 flop pairs, limit 120 ps
   CLOCKS func SS: PASS (10 items)
   CLOCKS func FF: PASS (7 items)

The lanes' clk and clk_q pins get three buffers each in front of them, so
that the lanes' registers (524.6 ps at placement before) meet the band's
plain registers (588.4 ps). The trunk then needs four buffers instead of six,
and the clk skew fell from 148.6 ps on the twelfth layout to 99.4 ps. clk_h's
mean was already within its target on the twelfth layout (756.6 ps); which
of this flow's changes since the fourth layout moved it was not isolated.
The phase counter is clocked at the trunk with the dividers and is listed
with them.

Flat timing is clean at FF in the functional mode, and misses in three
sessions (``runs/excerpts/flat-timing-layout13.txt``):

- func SS, clk_q setup -41.4 ps on 276 endpoints, all inside the lanes from
  clk to clk_q (``u_frag_fifo.transfer_valid`` to ``u_frag_out.spare_data``).
  The lane was closed against its clk and clk_q pins 235 ps apart at SS
  (380 and 615 ps in its SDC). The top now puts them about 194 ps apart
  (486 and 680 ps at placement), because the same buffers went in front of
  both pins and the trunk, which only clk passes, is two buffers shorter.
  Before the lane pins were balanced, on the twelfth layout, the miss was
  18.7 ps with the pins 216 ps apart. The next fix writes the top's pin
  arrivals into the lane's SDC at every corner and closes the lane against
  them, or buffers only the lanes' clk pins and gives clk_q the difference.
- shift SS and FF, hold -25.7 and -6.1 ps on ``cxl_data`` into
  ``u_cxl_port.data_line``. The input delay counts from the mean scan_clk
  arrival, which flat timing takes over the lanes' registers too and the
  top's own session over its registers and the lanes' latency views, so the
  two means differ. The top's shift-mode sessions meet hold (+5.2 ps SS,
  +6.8 ps FF).

Insertion delay
---------------

On the second layout every domain came out under its target, by 55 ps on
clk and by 69 and 133 ps on clk_h and clk_q, although the tree stage had set
the means to 684, 763 and 758 ps. Reading that database's domain means
three ways separated the causes.

.. list-table::
   :header-rows: 1

   * - reading
     - clk
     - clk_h
     - clk_q
   * - placement parasitics (the tree stage's estimate)
     - 684.5
     - 771.6
     - 747.0
   * - extraction of the finished layout, open extractor
     - 645.0
     - 747.7
     - 702.6
   * - extraction for timing, place-and-route session
     - 654.0
     - 763.3
     - 716.4
   * - flat timing, nominal (clock report)
     - 589.6
     - 695.9
     - 631.7

- Placement parasitics read the tree 24 to 44 ps slower than its
  extraction. Global routes read it slower still (665 ps on clk against 644
  ps at placement on the next run), so the means stay set at the tree stage,
  aimed above the targets by 40 ps on clk, 25 on clk_h and 40 on clk_q
  (``placement_latency_bias``).
- The tree stage took late arrivals, which carry the 5% derate, where the
  plan and the clock report count nominal latency. The means are now taken
  with the derates lifted.
- The lane's latency view, which stands for the lanes' registers in those
  means, was measured with the port budgets' BUFx2 driving the clock pins. It
  is now measured with a buffer of the top's tree there, and without derates:
  253.6 ps became 227.8 on clk, 189.1 became 158.7 on clk_q.

The third layout met all three targets (646.1, 747.9 and 754.5 ps).

Skew and the lane pins
----------------------

The clk domain spans 615 to 813 ps, against the plan's 620 to 720. The
earliest registers are the lanes', the latest the top's band registers on
crossings, which the plan clocks 60 ps late. At the tree stage the top's
plain registers sat at 746 ps and its crossing registers at 807 ps, while
the lanes' registers sat at about 694 ps (pin plus latency view), so the
tree is not balanced against the latency view at the lane pins. The
lane's SDC also assumes its clk and clk_q pins at 380 and 615 ps (SS), 235
ps apart. The third top put them about 170 ps apart, so the lanes' clk to
clk_q paths, closed with the lane's assumption, miss by up to 117 ps in flat
timing. The next fix sets the lane pins' latency in the top's tree from the
latency view and brings the lane's pin arrivals and the top's tree to the
same numbers.

Setup
-----

The worst clk paths are the column copy at x = 202 um into lanes 1 and 5
(``u_rsp_path.u_column_1.rsp_data`` to ``u_rsp_capture.line_write_data``).
The launching register is clocked at 856 ps and the lane pin at 386, and an
INVx1 drives the lane pin through the detoured route in 295 ps: the top's
route is not repaired while it does not close.
