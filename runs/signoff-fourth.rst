Fourth whole sign-off: release 1.0
==================================

The release run. A clean clone of commit 7594c33 was laid in a new folder with ``build/`` linked to
an empty folder under ``/var/cache``, and ``make signoff THREADS=8 SIGNOFF_JOBS=5`` was run in it.
It rebuilt the design from the RTL (synthesis, floorplan, grid, scan, placement, clock tree,
routing, the ECO and the GDS), ran the project's own checks on the ECO stage, and then
``signoff run signoff/goatfish_rnm.toml -D build=build -D stage=eco -j 5 --record``. The flow took
17 minutes, the own checks about 8 and sign-off about 107 minutes. ``make views`` and
``make check-views`` ran in the same folder on the same stage (run ``views-compare``), then
``make integration-figures`` and ``make doc-pictures``. The verdict was **SIGNOFF FAIL**: 26 checks passed, and only the routing check failed, on 204
faults that all lie within 0.2 um of the notch's two edges (``route-notch``, section Sign-off on
the zero-spacing notch). The whole command, flow included, took 132 minutes. It wrote
``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL goatfish_rnm (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        setup +44.7 ps (SS, u_free_list.g_bank[5] gather to its SRAM's wdata_in[40]), hold +13.5 ps
   PASS  ir           drop/VDD 1.8383 % (at most 3), drop/VSS 1.75 %, worst at u_checkpoints.g_sram[0] (estimates)
   PASS  electrical   13 of 13 items passed (port_buffers among them)
   PASS  clocks       port skew at SS: core_clk 16.2 ps (at most 43.5), fabric_clk 0.9 ps; 0 of 4118 port registers over
   PASS  drc          3 of 3 items passed; 0 judged markers in 106 of 529 windows; 83648 markers in 15 rules that stock blocks break too
   PASS  lvs, crossings, structure, gatesim (22 of 22), equiv, rtl, mutants (29 of 30, 20 of 20), coverage (100%, 100%), power, bench (15 of 15)
   FAIL  routing      5 of 15 items passed
         fail rules/Metal_Spacing/M4: 85 ... _050119_ and obstruction ... at 114.105 111.216 um, dec_ctrl[102] and obstruction ... at 160.860 111.216 um ...
         fail rules/Metal_Spacing/M5: 59, Metal_Spacing/M6: 45, Metal_Spacing/M7: 1, Lef58SpacingEndOfLine/M4: 5, /M6: 1,
              Lef58CutSpacingTable/V3: 5, Short/M4: 1, Short/M5: 1, Cut_Short/V4: 1 (at 111.264 111.240 um, the notch corner)
   figures: synth_cells=92182 die_area_um2=49497 core_area_um2=48541 cell_area_um2=16351 wire_length_um=1.3255e+06 power_mw=241.19 setup_slack_ns=0.044668 hold_slack_ns=0.013546

Flow and own checks
-------------------

.. code-block:: text

   synth: 92206 cells, 4478 SLVT (4.9%)
   floorplan: box 222.48 um, quadrant 111.24 um, L 37123 um2, utilization 55.7% (56% sizes the box, at most 60%)
   place: placed: cells 14981 um2, macros 7960 um2, utilization 61.8% of the L, cells 55.8% of the rows
   cts: repaired: SS setup WNS 10.6 ps, TNS 0.0 ps; hold WNS 26.8 ps, TNS 0.0 ps
   route: repaired on global routes: SS setup WNS 8.7 ps, TNS 0.0 ps; hold WNS 32.2 ps, TNS 0.0 ps
   finish: SS setup WNS 17.7 ps, TNS 0.0 ps; hold WNS 30.7 ps, TNS 0.0 ps          (routed)
   ports: repaired: 0 ports meet logic with no buffer between                     (ECO)
   finish: 0 markers left by the detailed router, 0 of them on the notch edges, 0 of 123715 signal nets have no wire
   finish: SS setup WNS 22.8 ps, TNS 0.0 ps; hold WNS 36.5 ps, TNS 0.0 ps          (ECO)
   finish: FF setup WNS 207.9 ps, TNS 0.0 ps; hold WNS 13.8 ps, TNS 0.0 ps
   check_route: PASS, 0 rules broken; notch: 0 markers on the notch edges
   check_floorplan: 6 passed, 0 failed (fixed outline 49497 um2, nothing in the notch, pins, layers, strap shares)
   check_stack: 5 passed, 0 failed (M6 1.9%, M7 11.6% of tracks in straps; no shape on M8, M9, V7, V8)
   check_slvt: PASS: SLVT share: 15841 of 121128 cells (13.1%), limit 35%
   check_clock: PASS: core_clk skew: 28.1 ps between registers, limit 30 ps (225.0 to 253.2 ps)
   check_clock: PASS: fabric_clk skew: 1.9 ps between registers, limit 30 ps
   check_scan: PASS
   check_xprop: PASS
   equiv: PASS: proved equal

Pictures
--------

From ``make doc-pictures`` on this run's build: the routed ECO with the clock wiring alone
(``doc/images/layout.png``, shown in the README), the placement (``images/place.png``) and the
global route's congestion over the clock tree stage (``images/congestion.png``). In the
congestion picture the notch is drawn full, because it holds no routing tracks; it is not
congestion. The densest area is the column east of the checkpoint SRAMs, where the map table,
the checkpoint staging and the rename logic meet; detailed routing left no marker there.

.. image:: images/place.png
   :alt: Placement of the release run

.. image:: images/congestion.png
   :alt: Global-route congestion over the clock tree stage of the release run

An earlier release run
----------------------

A first release run, of commit 5cf1b2c, was stopped after its ``signoff run`` had failed the
electrical check on one port, ``dec_imm[127]``, which met an XOR beside its port buffer; the
route stage's timing repair had rebuilt a cone of logic from the port's own net. Commit 7594c33
marks the port nets dont-touch before the repairs and stops a stage that leaves a port meeting
logic (``flow/ports.tcl``). The other checks of that run that had finished passed, the slack
among them; its drc, ir, mutants, routing and clocks checks were not run to the end.

Against the third sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-third``
     - ``signoff-fourth``
   * - setup slack
     - +51.9 ps
     - +44.7 ps
   * - hold slack
     - +14.6 ps
     - +13.5 ps
   * - static drop (VDD, VSS)
     - 2.77%, 2.13%
     - 1.84%, 1.75% (estimate)
   * - power
     - 240.5 mW
     - 241.2 mW (estimate)
   * - cell area
     - 16,399 um2
     - 16,351 um2
   * - V1.S.3 in the windows checked
     - 127
     - 0
   * - routing check
     - pass (1,712 router markers on the notch-edge pins, not counted by sign-off)
     - 204 faults along the notch edges; 0 router markers
   * - core_clk skew (own check)
     - 29.2 ps
     - 28.1 ps

The drop fell with the M2 rails of commit fdb4d0a, which join the M1 rails along their length.
Timing into and out of the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are
estimates.
