Sign-off of the metal fix: release 1.4
======================================

The release run of release 1.4. Commit 3f06d4c was cloned into an empty folder beside the project's
checkout, with an empty build folder, so that sign-off found the lock and compared it in the same
run. ``make signoff THREADS=8 SIGNOFF_JOBS=5`` built the base layout, the counters ECO, the spares
ECO and the metal fix to the GDS, checked the routed DEF of releases 1.1, 1.2 and 1.3 against their
checksums, ran the own checks, the mask comparison and the proof on release 1.4, ``signoff run
signoff/goatfish_rnm_inject.toml -D build=build -j 5 --record`` and ``check-inject-signoff-timing``.
It took 127 minutes (07:43 to 09:50), the sign-off itself 95 minutes with ``-j 5``, and the clean-clone CI run of 4568059 ran beside it for its first 36 minutes. The verdict is **SIGNOFF PASS**: 29 checks pass, ``lock`` among them, and none fails.

A first release run, of commit b6c58b8, built the same layout (routed DEF sha256 e76ac81d...) and gave
the same SIGNOFF PASS, but ``make signoff`` failed in it: its own reset check ran before the patched
copy of the sources existed, got no RTL (``check_xprop.py: error: argument --rtl: expected at least
one argument``) and stopped. Commit 3f06d4c makes the copy first. The same check, run afterwards in
that clone on the same netlist, passed (``check_xprop: 0 failures``). The second run is the release.
Every figure of the two runs' reports is the same but the bench's simulation time.

Rebuilt releases
----------------

.. code-block:: text

   sha256sum -c runs/releases.sha256
   build/eco/goatfish_rnm.def: OK
   build/counters/goatfish_rnm.def: OK
   build/spares/goatfish_rnm.def: OK
   e76ac81d1667a60bdcf3c0b02e5f2d2cd7df1928446867c20abe31fabe921e94  build/inject/goatfish_rnm.def (this run, the first release run and trial 10 of eco-inject)

The checksum of release 1.4's routed DEF was then added to ``runs/releases.sha256``.

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  grid         7 of 7 items passed, 237 s
   PASS  crossings    7 of 7 items passed, 337 s
   PASS  frozen       15 of 15 items passed, 654 s
   PASS  equiv        6 of 6 items passed, 731 s
   PASS  lvs          7 of 7 items passed, 882 s
   PASS  parasitics   3 of 3 items passed, 1323 s
   PASS  electrical   13 of 13 items passed, 1323 s
   PASS  slack        42 of 42 items passed, 1333 s
   PASS  corners      11 of 11 items passed, 1334 s
   PASS  rtl          7 of 7 items passed, 1937 s
   PASS  power        4 of 4 items passed, 3336 s
   PASS  macros       15 of 15 items passed, 3642 s
   PASS  ir           2 of 2 items passed, 3970 s
   PASS  routing      6 of 6 items passed, 4076 s
   PASS  exceptions   3 of 3 items passed, 4445 s
   PASS  clocks       16 of 16 items passed, 4446 s
   PASS  constrained  19 of 19 items passed, 4447 s
   PASS  sdc          23 of 23 items passed, 4450 s
   PASS  gatesim      24 of 24 items passed, 4671 s
   PASS  drc          3 of 3 items passed, 5660 s
   PASS  mutants      2 of 2 items passed, 5702 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS goatfish_rnm_inject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the run's 15 figures to ``runs/signoff.csv`` as the first rows of
``goatfish_rnm_inject``. A trial run in the project's build before the release, without
``--record``, passed the same 29 checks and failed ``record`` alone, because the file had no rows
for the configuration yet.

Frozen layout and goals
-----------------------

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree, placement and
``base_layers`` of release 1.3's routed DEF, and the wiring of V3, M4, V4, M5, V5, M6, V6 and M7. All
15 items report 0 changes. ``logic`` and ``netlist`` are not kept, because the function changes.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Release 1.4
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 28, the fix's own nets
     - 28: 8 new nets, 12 start nets that gain or lose a pin, 8 cut tie nets

The eight spares that the fix took are listed in ``eco-inject``, and the spare check confirms each as
connected as listed (11 of 11 rules). The 1,448 spares that are left keep every standard cell within
25 um of a spare of each kind: ``reach left: INVx2 22.11 um, BUFx2 22.90 um, BUFx4 23.65 um, NAND2x1
22.11 um, NOR2x1 22.92 um, AOI21x1 23.19 um, OAI21x1 23.87 um, AOI22x1 24.49 um, OAI22x1 24.49 um,
XOR2x2 22.03 um, XNOR2x2 23.06 um, SDFHx1 24.62 um, TIEHIx1 22.98 um``. No kind grew past 25 um.

Masks
-----

``make check-inject-layers`` compared the GDS with release 1.3's, built in the same run:

.. code-block:: text

   compare_layers: CHANGED: M2 20/0: XOR 2.5731 um2 in 129 polygons, largest at (47.709, 32.355) um
   compare_layers: CHANGED: V1 21/0: XOR 0.0156 um2 in 48 polygons, largest at (40.743, 31.509) um
   compare_layers: CHANGED: V2 25/0: XOR 0.0638 um2 in 197 polygons, largest at (41.121, 29.115) um
   compare_layers: CHANGED: M3 30/0: XOR 1.3199 um2 in 98 polygons, largest at (67.581, 28.656) um
   compare_layers: changed masks: M2 V1 V2 M3 (4 of 26 masks)
   compare_layers: result PASS, 4 masks changed

Every device layer, LIG, LISD, V0 and M1 are equal, so the fix costs four masks. Why each of them
had to change is in ``eco-inject``.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``signoff-spares``)
     - Release 1.4
   * - setup, SS
     - +34.7 ps
     - +34.7 ps (``check-inject-signoff-timing``: +0.0 ps)
   * - hold, FF
     - +11.6 ps
     - +11.6 ps (+0.0 ps)
   * - every endpoint outside the fix, by the flow's timing
     -
     - within 2.11 ps setup and 0.77 ps hold of release 1.3 (``check-inject-timing``, record ``eco-inject``)
   * - paths through the fix, by the flow's timing
     -
     - setup +333.0 ps, hold +34.8 ps (``make inject-report``)
   * - timed endpoints
     - 66,036
     - 66,036
   * - placed cells, cell area
     - 124,308, 16,623 um\ :sup:`2`
     - 124,308, 16,623 um\ :sup:`2`
   * - wire length
     - 1,336,360 um
     - 1,336,564 um
   * - power, leakage (estimates)
     - 241.26 mW, 3.368 mW
     - 241.26 mW, 3.368 mW
   * - IR drop (estimate)
     - 1.84%
     - 1.84%
   * - DRC
     - no judged marker, 87,118 stock markers
     - no judged marker, 87,118 stock markers
   * - synthesized cells (sign-off's ``synth``)
     - 92,499 (release 1.2's patched RTL)
     - 91,820 (release 1.4's patched RTL; the layout is not made from it)

Sign-off's port figures of ``core_clk`` at SS moved by 1.5 to 1.8 ps against release 1.3's (decode
inputs +54.0 to +55.6 ps, dispatch outputs +100.4 to +98.9 ps, the recovery from ``core_rst_n`` +438.5
to +440.0 ps), and at FF by 0.1 to 0.2 ps. Sign-off times the budgets against one register's clock
pin, ``u_checkpoints.staging[215]`` in release 1.3 and ``u_dispatch_buffer.entry[0][4][37]`` in
release 1.4 (``timing/func/SS/effective.sdc``), while the mean arrival that it stands for moved by
0.001 ps. The shift comes from that choice of pin. Every budget keeps a wide margin.

Own checks
----------

All pass in the run: router markers and unrouted nets, the notch, the routed floorplan (6 of 6),
stack (M6 1.9%, M7 11.6%), SLVT 13.0%, clock skew (``core_clk`` 27.4 ps, ``fabric_clk`` 1.9 ps), scan
(16 chains, the 91 spare flops off them), no unknown control output after reset on the patched RTL
and the netlist, every cell of release 1.3 where it was (246,966 cells, fill included), the spare
check with the fix's list, the paths through the fix, every endpoint against release 1.3, the masks,
and the proof of the netlist against the patched RTL (``equiv: PASS: proved equal``).

Not done: the views of release 1.4 were written from the trial's identical layout (``views-inject``),
not in this run; nothing was checked at a top level.
