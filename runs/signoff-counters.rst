Sign-off of the counters ECO: release 1.2
=========================================

The sign-off run of release 1.2. The base flow was rebuilt from a clean checkout into an empty build
folder (``make eco THREADS=8``), and its routed DEF equals release 1.1's byte for byte (record
``eco-counters``). The counters ECO was then built on it with ``make counters THREADS=8`` at commit
776ed6c (the cones matched on biased patterns), the own checks ran with ``make counters-checks`` and
``make counters-equiv``, and ``signoff run signoff/goatfish_rnm_counters.toml -D build=build -j 3
--record`` judged the result. The testbench patch of commit fc230a4 and the goals of commit 1b81f12
were in place, and no later commit changes a layout input. The verdict is **SIGNOFF PASS**: 29 checks pass and none fails. The run took 179 minutes with ``-j 3``, beside the clean-clone CI run, and wrote its figures to ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS goatfish_rnm_counters: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  placement    4 of 4 items passed, 398 s
   PASS  bench        16 of 16 items passed, 430 s
   PASS  grid         7 of 7 items passed, 483 s
   PASS  crossings    7 of 7 items passed, 538 s
   PASS  frozen       7 of 7 items passed, 917 s
   PASS  lvs          7 of 7 items passed, 1148 s
   PASS  electrical   13 of 13 items passed, 3694 s
   PASS  parasitics   3 of 3 items passed, 3699 s
   PASS  slack        42 of 42 items passed, 3706 s
   PASS  corners      11 of 11 items passed, 3707 s
   PASS  macros       15 of 15 items passed, 4323 s
   PASS  power        4 of 4 items passed, 4637 s
   PASS  routing      6 of 6 items passed, 6157 s
   PASS  rtl          7 of 7 items passed, 6984 s
   PASS  ir           2 of 2 items passed, 7126 s
   PASS  gatesim      24 of 24 items passed, 7878 s
   PASS  exceptions   3 of 3 items passed, 10524 s
   PASS  clocks       16 of 16 items passed, 10525 s
   PASS  constrained  19 of 19 items passed, 10526 s
   PASS  drc          3 of 3 items passed, 10532 s
   PASS  sdc          23 of 23 items passed, 10535 s
   PASS  mutants      2 of 2 items passed, 10692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=92499 die_area_um2=49497 cell_area_um2=16390 power_mw=241.26 setup_slack_ns=0.034581
            hold_slack_ns=0.011568 cells_added=1040 cells_removed=681 cells_resized=0 cells_moved=0 nets_rerouted=3774
   slack: setup +34.6 ps (func, SS, map-table entry 30 to the dispatch buffer, release 1.1's own path), hold +11.6 ps (FF)
   clocks: port skew core_clk 15.1 ps at SS (at most 43.5), clock slew 29.7 ps at TT (at most 60)
   ir: drop/VDD 1.84 %, drop/VSS 1.75 % (at most 3; estimates)
   mutants: 29 of 30 (96.7 %) and control 20 of 20; coverage: lines 996 of 996, branches 338 of 338
   goals: cells_moved 0 (at most 0), cells_resized 0 (at most 0), cells_added 1040 (at most 1200), nets_rerouted 3774 (at most 5500)

Sign-off's frozen check compares the ECO with the base ECO stage's routed DEF. Ports, pins, pin order,
outline and clock tree are unchanged, and the placement differs only in the 681 cells of the old cones
that the ``[frozen]`` table lists, each removed and none moved.

Own checks
----------

.. code-block:: text

   check_route: PASS: markers: 0 markers left by the detailed router off the notch edges
   check_route: PASS: unrouted: 0 of 124069 signal nets have no wire
   check_route: PASS: setup_SS: WNS 4.1 ps, TNS 0.0 ps
   check_route: PASS: hold_FF: WNS 13.3 ps, TNS 0.0 ps
   check_route: PASS: notch: 0 markers on the notch edges
   check_floorplan: 6 passed, 0 failed
   check_stack: PASS: M6 strap share: 1.9% of M6 tracks over the L in 176 straps, limit 12%
   check_stack: PASS: M7 strap share: 11.6% of M7 tracks over the L in 83 straps, limit 20%
   check_slvt: PASS: SLVT share: 16208 of 121487 cells (13.3%), limit 35%
   check_clock: PASS: core_clk skew: 27.4 ps between registers, limit 30 ps
   check_scan: PASS
   check_xprop: PASS
   check-counters-frozen: the committed table is the layouts' own
   report_counters: counters_setup: worst slack 54.0 ps
   report_counters: counters_hold: worst slack 15.8 ps
   report_counters: counters_read: worst slack 127.2 ps
   equiv: EQUIVALENT (exit 0) in 44 s: 3425 of 3425 points compared: 1191 outputs, 2036 SRAM input pins

The paths into the counters are timed on the flow's own extraction, which reads setup about 30 ps
worse and hold up to 2.1 ps better than sign-off (record ``extraction-compare``). The worst hold
path into a counter is a scan path from the decode buffer to ``fold_q[27]``'s SI pin, which the ECO
did not touch. The new paths were repaired with a hold margin of 20 ps on the global routes, and the
router's detours took none of them under the scan path's 15.8 ps.

The clean-clone CI run of commit 57fdf4b (``.ci/run`` with an empty environment, alongside this
sign-off) passed all 34 steps in 75 minutes, the counters ECO among them: its sources' sign-off
(lock, design, bench, coverage, mutants), the ECO from a clean build folder, the frozen check, the own
checks and the proof. Its ECO gave the same removed cells as the committed ``[frozen]`` table.

What rests on estimates
-----------------------

Timing into and out of the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are
estimates.
