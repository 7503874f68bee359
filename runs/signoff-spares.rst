Sign-off of the spares ECO: release 1.3
=======================================

The release run of release 1.3. Commit d8cc88c was cloned into an empty folder with an empty build
folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=5`` built the base layout, the counters ECO and the
spares ECO to the GDS, checked the routed DEF of releases 1.1 and 1.2 against their checksums, ran
the own checks and the proof on release 1.3, ``signoff run signoff/goatfish_rnm_spares.toml -D
build=build -j 5 --record`` and ``check-spares-timing``. It took 141 minutes (23:19 to 01:41), the
sign-off itself 105 minutes, and the clean-clone CI run of c63c670 ran beside it for its first 48
minutes. The verdict is **SIGNOFF PASS**: 28 checks pass and none fails.

The clone stood outside the project's usual place, so sign-off found no lock to compare and gave
``lock`` as not applicable. ``signoff run signoff/goatfish_rnm_spares.toml --only lock`` in the
project's own checkout then passed (0 of 42 locked files missing or changed). Later commits change
the view rules, a halo option of the spare check, documents and records, and no input of the layout
or of sign-off.

Rebuilt releases
----------------

.. code-block:: text

   sha256sum -c runs/releases.sha256
   build/eco/goatfish_rnm.def: OK
   build/counters/goatfish_rnm.def: OK
   25a6fa377733d7626ae2f6916c256068c8a73e74ceaf05770ac3d2438c6c10de  build/spares/goatfish_rnm.def (this run, and trial 8 of eco-spares)

The checksum of release 1.3's routed DEF was then added to ``runs/releases.sha256``.

Sign-off
--------

.. code-block:: text

   PASS  size         2 of 2 items passed, 99 s
   PASS  structure    7 of 7 items passed, 164 s
   PASS  design       14 of 14 items passed, 243 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  bench        16 of 16 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  grid         7 of 7 items passed, 344 s
   PASS  crossings    7 of 7 items passed, 535 s
   PASS  frozen       8 of 8 items passed, 981 s
   PASS  lvs          7 of 7 items passed, 1238 s
   PASS  equiv        6 of 6 items passed, 1962 s
   PASS  slack        42 of 42 items passed, 2082 s
   PASS  rtl          7 of 7 items passed, 2875 s
   PASS  power        4 of 4 items passed, 3185 s
   PASS  routing      6 of 6 items passed, 4042 s
   PASS  ir           2 of 2 items passed, 4611 s
   PASS  gatesim      24 of 24 items passed, 5302 s
   PASS  clocks       16 of 16 items passed, 5608 s
   PASS  constrained  19 of 19 items passed, 5609 s
   PASS  drc          3 of 3 items passed, 6285 s
   PASS  mutants      2 of 2 items passed, 6322 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS goatfish_rnm_spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The other passing checks are parasitics, electrical, corners, macros, exceptions and sdc. ``record``
wrote the run's 15 figures to ``runs/signoff.csv`` as the first rows of ``goatfish_rnm_spares``.

Frozen layout and goals
-----------------------

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree, placement and netlist of
the counters ECO's routed DEF, with ``spare_*`` excepted. All eight items pass. Sign-off takes the
DECAP cells for fill: a trial that also excepted ``decap_*`` failed because that name matched no
change.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Release 1.3
   * - ``cells_moved``, ``cells_resized``, ``cells_removed``
     - 0
     - 0, 0, 0
   * - ``cells_added``
     - at most 3,000
     - 2,730 (the 91 spare ``TIEHIx1``, which connect to nothing, are not counted)
   * - ``nets_rerouted``
     - at most 3,000
     - 1,971 (1,365 tie nets and 606 start nets whose wires the router moved)

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``signoff-counters``)
     - Release 1.3
   * - setup, SS
     - +34.6 ps
     - +34.7 ps
   * - hold, FF
     - +11.6 ps
     - +11.6 ps
   * - timed endpoints
     - 66,036
     - 66,036
   * - placed cells
     - 121,487
     - 124,308
   * - cell area
     - 16,390 um\ :sup:`2`
     - 16,623 um\ :sup:`2`
   * - wire length
     - 1,335,542 um
     - 1,336,360 um
   * - power (estimate)
     - 241.26 mW
     - 241.26 mW
   * - leakage (estimate)
     - 3.366 mW
     - 3.368 mW
   * - IR drop (estimate)
     - 1.84%
     - 1.84%
   * - DRC
     - no judged marker, 84,985 stock markers
     - no judged marker, 87,118 stock markers
   * - router violations
     - 0
     - 0

``check-spares-timing`` compared the run's setup and hold with release 1.2's recorded figures:

.. code-block:: text

   compare_timing: PASS: setup_slack_ns: 34.7 ps against 34.6 ps, +0.1 ps
   compare_timing: PASS: hold_slack_ns: 11.6 ps against 11.6 ps, +0.0 ps

The DECAP cells are not in the netlist and the kit's Liberty has no model of them, so their leakage
is not in the power figure. The 2,133 more stock DRC markers fall in classes that stock blocks
break too, which the DRC check allows; they were not broken down by cell.

Own checks
----------

In the same run: ``check-route`` and ``check-route-notch`` (0 router markers, none on the notch
edges), ``check-floorplan-routed`` 6 of 6, ``check-stack`` 5 of 5 (M6 1.9%, M7 11.6%),
``check-slvt`` (13.0%), ``check-clock`` 6 of 6 (core_clk 27.4 ps), ``check-scan`` (16 chains shift,
91 spare flops off every chain), ``check-xprop``, ``check-spares-frozen`` and ``check-spares``
(10 of 10; worst reach 24.6 um), and ``make spares-equiv``: the netlist equals release 1.2's patched
RTL, 3,425 of 3,425 points, in 37 s.

Not done: no metal-only fix was made with the spares, and the spare flops were not simulated as a
fix would wire them.
