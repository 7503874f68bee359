Sign-off of the bank-stall fix: release 1.5
===========================================

The release run of release 1.5. Commit 42b1d14 was cloned into an empty folder beside the project's
checkout, with an empty build folder, so that sign-off found the lock and compared it in the same
run. ``make signoff THREADS=8 SIGNOFF_JOBS=5`` built the base layout, the counters ECO, the spares
ECO, the metal fix and the bank-stall fix to the GDS, checked the routed DEF of releases 1.1 to 1.4
against their checksums, ran the own checks and the proof on release 1.5, ``signoff run
signoff/goatfish_rnm_stall.toml -D build=build -j 5 --record`` and ``check-stall-signoff-timing``.
It took 82 minutes (03:48 to 05:10), the sign-off itself 63 minutes with ``-j 5``, with nothing beside it. The verdict is **SIGNOFF PASS**: 29 checks pass, ``lock`` among them, and none fails; ``check-stall-signoff-timing`` passes (setup +28.5 ps against +34.7 ps of release 1.4, hold +11.6 ps as release 1.4). ``make signoff`` exited 0.

The routed DEF of release 1.5 (sha256 110e2263...) is the one of trial 6 of ``eco-stall``, built in
the project's checkout before the release.

Rebuilt releases
----------------

.. code-block:: text

   sha256sum -c runs/releases.sha256
   build/eco/goatfish_rnm.def: OK
   build/counters/goatfish_rnm.def: OK
   build/spares/goatfish_rnm.def: OK
   build/inject/goatfish_rnm.def: OK
   110e2263f7c0aaca3fd13594afb89f8ed1b1b8086876587ac8b809f2b1f824e0  build/stall/goatfish_rnm.def (this run and trial 6 of eco-stall)

The checksum of release 1.5's routed DEF was then added to ``runs/releases.sha256``.

Own checks and proof
--------------------

.. code-block:: text

   check_route: PASS, 0 rules broken
   check_route: PASS: notch: 0 markers on the notch edges
   check_floorplan: 6 passed, 0 failed
   check_stack: 5 passed, 0 failed
   check_slvt: PASS: SLVT share: 16265 of 124365 cells (13.1%), limit 35%
   check_clock: PASS: core_clk skew: 27.4 ps between registers, limit 30 ps
   check_clock: PASS: fabric_clk skew: 1.9 ps between registers, limit 30 ps
   check_scan: 0 failures in 10 s
   check_xprop: 0 failures in 2 s
   check_spares: PASS: reach: 121,165 standard cells, 13 kinds of the spares left, 0 cell and kind pairs beyond 25 um
   report_stall: stall_setup: worst slack 13.8 ps (build/stall/stall_setup.rpt)
   report_stall: stall_hold: worst slack 22.1 ps (build/stall/stall_hold.rpt)
   compare_endpoints: setup: 31642 endpoints outside the fix, largest change -3.83 ps (u_history.g_sram[1].u_sram.u_macro/wd_in[0]), 0 beyond 17.4 ps
   compare_endpoints: hold: 31637 endpoints outside the fix, largest change +1.67 ps (u_history.g_sram[1].u_sram.u_macro/wd_in[0]), 0 beyond 17.4 ps
   compare_endpoints: PASS: every endpoint outside the fix within the limit, none negative
   equiv: EQUIVALENT (exit 0) in 21 s, peak 2200 MB
   equiv: EQUIVALENT (exit 0) in 38 s, peak 1024 MB

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  design       14 of 14 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 287 s
   PASS  frozen       6 of 6 items passed, 497 s
   PASS  lvs          7 of 7 items passed, 710 s
   PASS  equiv        6 of 6 items passed, 801 s
   PASS  bench        16 of 16 items passed, 860 s
   PASS  macros       15 of 15 items passed, 947 s
   PASS  parasitics   3 of 3 items passed, 1079 s
   PASS  electrical   13 of 13 items passed, 1079 s
   PASS  slack        42 of 42 items passed, 1084 s
   PASS  corners      11 of 11 items passed, 1085 s
   PASS  rtl          7 of 7 items passed, 1990 s
   PASS  routing      6 of 6 items passed, 2116 s
   PASS  power        4 of 4 items passed, 2642 s
   PASS  ir           2 of 2 items passed, 2989 s
   PASS  exceptions   3 of 3 items passed, 3018 s
   PASS  clocks       16 of 16 items passed, 3018 s
   PASS  constrained  19 of 19 items passed, 3018 s
   PASS  sdc          23 of 23 items passed, 3021 s
   PASS  gatesim      24 of 24 items passed, 3055 s
   PASS  drc          3 of 3 items passed, 3457 s
   PASS  mutants      2 of 2 items passed, 3502 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS goatfish_rnm_stall: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the run's 15 figures to ``runs/signoff.csv`` as the first rows of
``goatfish_rnm_stall``.

.. list-table:: Against release 1.4 (runs ``signoff-inject`` and ``signoff-stall``)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup WNS at SS, func
     - +34.7 ps (map table to dispatch buffer)
     - +28.5 ps (``u_stage_i.i_fold_fits[5]`` through the fix to ``u_history.in_flight_f[8]``)
   * - hold WNS at FF
     - +11.6 ps
     - +11.6 ps (the same path)
   * - synthesized cells (sign-off's ``synth``)
     - 91,820
     - 91,769 (release 1.5's patched RTL; the layout is not made from it)
   * - placed cells, cell area
     - 124,308, 16,623 um\ :sup:`2`
     - 124,365, 16,629 um\ :sup:`2`
   * - wire length
     - 1,336,564 um
     - 1,337,673 um
   * - power, leakage (estimates)
     - 241.26 mW, 3.368 mW
     - 241.29 mW, 3.369 mW
   * - IR drop (estimate)
     - 1.84%
     - 1.84%
   * - DRC
     - no judged marker, 87,118 stock markers
     - no judged marker, 87,717 stock markers
   * - frozen, goals
     - 15 of 15 items; 0 cells added, 28 nets rerouted
     - 6 of 6 items; 57 cells added, 0 removed, moved or resized, 216 nets rerouted

Not done in this run: the project's own gate-level bench on the fix's netlist (sign-off's 24
gate-level runs passed), and a comparison of the masks with release 1.4's, since the fix adds cells.
