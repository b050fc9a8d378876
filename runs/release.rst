Releases
========

Release 1.1
-----------

Release 1.1 is commit 19a5a4a, on the layout of commit 774bb77: the
twenty-first routed top and its lane. That layout differs from release
1.0's in the top's flow, whose placement and repairs are bounded by the
lane pin budgets (``lane-pins.rst``, Twenty-first layout), and in the
hand-off, whose GDS, Liberty area and shift-mode Liberty were mended
(``handoff-views.rst``). Commit 19a5a4a adds only the top's recorded figures
to it. We built commit 774bb77 from a clean checkout with an empty build
folder, renewed the top's record on that build, and ran the release bars of
each level from the same build at commit 19a5a4a.

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/sgw.toml --record --out build/signoff/sgw-rec
   signoff run signoff/lane.toml --release --out build/signoff/lane-release
   signoff run signoff/sgw.toml --release --out build/signoff/sgw-release
   make handoff THREADS=8

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - excerpt
   * - ``make signoff``, 71 minutes at eight threads beside a CI run
     - every part passed but ``signoff-sgw``, which failed on its record
       check alone
     - ``excerpts/make-signoff-1.1.txt``
   * - lane sign-off inside ``make signoff`` (twelfth run)
     - SIGNOFF PASS, 29 checks
     - ``excerpts/lane-signoff-12.txt``
   * - top sign-off inside ``make signoff`` (fourteenth run)
     - SIGNOFF FAIL: 28 checks passed, the fragment rate goal open, record
       failed on the cell area (10,112 um2 against the recorded 10,665 um2)
     - ``excerpts/sgw-signoff-14.txt``
   * - top with ``--record`` (fifteenth run)
     - SIGNOFF OPEN, 28 checks passed, the fragment rate goal open
     - ``excerpts/sgw-signoff-15.txt``
   * - lane ``--release``
     - SIGNOFF PASS, 29 checks, record passed
     - ``excerpts/lane-release-1.1.txt``
   * - top ``--release``
     - SIGNOFF FAIL: 29 checks passed, record among them, goals failed on the listed fragment rate (a listed item fails under --release)
     - ``excerpts/sgw-release-1.1.txt``
   * - ``make handoff``
     - 20 views load, every crossing within 120 ps (worst 88.5 ps)
     - ``excerpts/handoff-views-1.1.txt``,
       ``excerpts/crossing-report-1.1.txt``
   * - lane pin check inside ``make signoff``
     - PASS at SS and FF, no item listed
     - ``excerpts/lane-pins-layout21.txt``

The same layout had been built before, on an earlier machine, in a second
checkout for the twenty-first layout's records (``lane-pins.rst``) and once
more by ``make signoff``; those two builds' finished DEF files were equal
byte for byte. This build on the present machine gives the same figures:
flat timing +6.2 ps of setup at SS and +8.1 ps of hold at FF, the same lane
pin table, and a finished top area of 117,514 um2. The README's table was
compared with these runs.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- The fragment rate of the slowest lane is 97.7% against the goal of 100%
  in the workload run (line rate 98.9%), after three attempts
  (``sgw-line-rate.rst``). It stays in ``signoff/pending``.
- Eight mutants survive at the bench (five at the lane, three at the top),
  each argued through the RTL and not proved by a tool (``mutants.rst``).
- The lane's shift-mode Liberty relates every arc to ``clk``, and the
  hand-off SDC files name a reference pin inside the block
  (``doc/integration.rst``, Open items).

Release 1.0
-----------

Release 1.0 is commit d7d37e0, the twentieth routed top and its lane. We
built it from a clean checkout with an empty build folder and ran the
release bars of each level from that build.

.. code-block:: text

   make signoff THREADS=8
   signoff run signoff/lane.toml --release --out build/signoff/lane-release
   signoff run signoff/sgw.toml --release --out build/signoff/sgw-release
   make handoff THREADS=8

Results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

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

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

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
