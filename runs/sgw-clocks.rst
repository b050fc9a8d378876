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

Figures are in ps, at SS unless noted. The targets are 645 ps on clk and
765 ps on the divided clocks, each within 25 ps, and 120 ps of skew within a
domain and at every crossing between clk and the divided clocks. The third
and fourth layouts' reports are in ``runs/excerpts/clock-report-run3.txt`` and
``clock-report-run4.txt``. On the fourth, clk_h misses its target by 4.9 ps
(735.1 against 740 at the least), and hold misses at every clock because no
repair ran on the routes.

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
