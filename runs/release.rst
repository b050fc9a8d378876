Release 1.0
===========

Release 1.0 is commit d7d37e0, the twentieth routed top and its lane. We
built it from a clean checkout with an empty build folder and ran the
release bars of each level from that build.

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/lane.toml --release --out build/signoff/lane-release
   signoff run signoff/sgw.toml --release --out build/signoff/sgw-release
   make handoff THREADS=8

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - excerpt
   * - ``make signoff``, 62 minutes at eight threads
     - every part passed
     - ``excerpts/make-signoff-release.txt``
   * - lane sign-off inside ``make signoff``
     - SIGNOFF PASS, 29 checks
     - ``excerpts/lane-signoff-11.txt``
   * - top sign-off inside ``make signoff``
     - SIGNOFF OPEN, 29 checks passed, the fragment rate goal open
     - ``excerpts/sgw-signoff-13.txt``
   * - lane ``--release``
     - SIGNOFF PASS, 29 checks
     - ``excerpts/lane-release-1.0.txt``
   * - top ``--release``
     - SIGNOFF FAIL: 29 checks passed, goals failed on the listed fragment
       rate (a listed item fails under --release)
     - ``excerpts/sgw-release-1.0.txt``
   * - ``make handoff``
     - 16 views load, every crossing within 120 ps
     - ``excerpts/handoff-views-release.txt``,
       ``excerpts/crossing-report-release.txt``

The same layout had been built once before in a second checkout, for the
``lane-rec`` and ``sgw-rec`` runs. The finished netlists of both levels
were equal byte for byte to those of ``make signoff``, and the flow's final
timing summaries were equal. The figures of the ``--release`` runs equal
those of the runs inside ``make signoff``. The
README's table was compared with these runs.

Open at release
---------------

- The fragment rate of the slowest lane is 97.7% against the goal of 100%
  in the workload run (line rate 98.9%). Two attempts after the RTL freeze
  differ in kind (``sgw-line-rate.rst``): a deeper lane request broke the
  specification's two-line prefetch rule and gained nothing, and the
  request arbiter fix gained 3.3 points. The lost port slots fall in cycles
  where no lane has a request left.
- The lane pin check finds the top taking more than the lane's derived
  budget at 22 of 26 clk ports, up to 139.4 ps (``lane-pins.rst``). The
  copy registers are placed by the top's timing, which sees the lanes'
  views and not their budgets, so the top's side moves by up to 140 ps
  between layouts. Flat timing meets every path.
- Three mutants survive at the bench, argued through the RTL and not
  proved by a tool (``mutants.rst``).
- The hand-off weaknesses of ``doc/integration.rst`` (doubled cell shapes
  in the top's GDS, the top Liberty's area, no shift-mode Liberty) stand.
