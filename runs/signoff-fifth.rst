Fifth whole sign-off: release 1.1
=================================

The release run of release 1.1. A clean clone of commit 934bb88 was laid in a new folder with
``build/`` linked to an empty folder under ``/var/cache``, and ``make signoff THREADS=8
SIGNOFF_JOBS=5`` was run in it. It rebuilt the design from the RTL (synthesis, floorplan, grid,
scan, placement, clock tree, routing, the ECO and the GDS), ran the project's own checks on the ECO
stage, and then ``signoff run signoff/goatfish_rnm.toml -D build=build -D stage=eco -j 5 --record``.
The verdict is **SIGNOFF PASS**: 27 checks pass, none fails. The whole command, flow included,
took 119 minutes (flow about 17, own checks about 8, sign-off about 93). It wrote
``runs/signoff.csv``. Afterwards ``make views``, ``make check-views``, ``make check-views-bad``,
``make integration-figures`` and ``make doc-pictures`` ran in the same folder on the same stage
(runs ``views-compare``, release section, and the integration notes).

The only change to the layout since release 1.0 (``signoff-fourth``) is how the detailed router is
given the notch (commit 35a87c4, ``route-notch``): it routes in the L itself, with the shapes of the
856 notch-edge ports cut back 72 nm for it alone and drawn whole again before the DEF is written.
Commit 87c09eb added the bad case of the port-buffer guard; neither it nor 934bb88 changes a layout
input.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS goatfish_rnm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed: setup +34.6 ps (func, SS, u_map_table.g_entry[30].u_entry.tag[6]
                      to u_dispatch_buffer.entry[0][1][31]), hold +11.6 ps (FF, u_free_list.g_bank[1] free_register_q[7]
                      to its SRAM's wdata_in[37]), shift mode: hold +11.6 ps at FF
   PASS  routing      6 of 6 items passed: inside, opens (0 of 124244), rules (0 violations), shorts (0), top_layer, top_supply_layer
   PASS  ir           drop/VDD 1.8383 % (at most 3), 12.9 mV; drop/VSS 1.75 %, 12.2 mV; worst at u_checkpoints.g_sram[0] (estimates)
   PASS  clocks       16 of 16: port skew at SS core_clk 15.2 ps (at most 43.5), fabric_clk 0.9 ps; 0 of 4118 port registers over;
                      clock slew 29.7 ps at TT (at most 60)
   PASS  electrical   13 of 13 items passed: worst slew 0.2788 ns (at most 0.32), worst capacitance 12.93 fF (at most 23.04), port_buffers
   PASS  drc          3 of 3 items passed; 0 judged markers in 106 of 529 windows; 83390 markers in 15 rules that stock blocks break too
   PASS  lvs (7 of 7), crossings, structure, gatesim (22 of 22), equiv, rtl, corners, parasitics, sdc, constrained, exceptions,
         placement, grid, macros, size, design, goals
   PASS  mutants      29 of 30 (96.7%, at least 85) and control 20 of 20 (at least 70)
   PASS  coverage     lines 992 of 992, branches 336 of 336
   PASS  bench        15 of 15 items; power 241.2 mW on test=workload,seed=9, mode func, TT (estimate)
   figures: synth_cells=92182 die_area_um2=49497 core_area_um2=48541 cell_area_um2=16351 wire_length_um=1.3252e+06
            power_mw=241.18 setup_slack_ns=0.034561 hold_slack_ns=0.011552 timed_endpoints=66036 exceptions=18

The rtl check notes that 18 of its 48,404 compare points (SRAM write data of free-list bank 7) rest
on 20,000 random cycles and not on a proof. Sign-off's equiv check proved the ECO netlist equal
to the synthesized netlist on every output, register and SRAM input, and the project's own proof
(``make equiv``) proved it equal to the RTL on all 3,425 of its compare points (1,191 outputs and
2,036 SRAM input pins) with ``scan_en`` held at 0. Timing into and out of the
SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.

Flow and own checks
-------------------

.. code-block:: text

   synth: 92206 cells, 4478 SLVT (4.9%)
   floorplan: box 222.48 um, quadrant 111.24 um, L 37123 um2, utilization 55.7% (56% sizes the box, at most 60%)
   place: placed: cells 14981 um2, macros 7960 um2, utilization 61.8% of the L, cells 55.8% of the rows
   cts: repaired: SS setup WNS 10.6 ps, TNS 0.0 ps; hold WNS 26.8 ps, TNS 0.0 ps
   route: repaired on global routes: SS setup WNS 8.7 ps, TNS 0.0 ps; hold WNS 32.2 ps, TNS 0.0 ps
   detail_route: 856 notch-edge ports cut back by 72 nm for the router
   finish: 0 markers left by the detailed router, 0 of them on the notch edges, 0 of 121562 signal nets have no wire
   finish: SS setup WNS 10.5 ps; FF hold WNS 9.9 ps                                  (routed)
   eco: repair_design 8 buffers, 13 resized; setup 4 cells resized; hold 2145 buffers, 135 resized
   eco: 2305 cells new, moved or resized; wires of 322 nets dropped
   finish: 0 markers left by the detailed router, 0 of them on the notch edges, 0 of 123715 signal nets have no wire
   finish: SS setup WNS 4.1 ps, TNS 0.0 ps; hold WNS 34.9 ps, TNS 0.0 ps             (ECO)
   finish: FF setup WNS 205.8 ps, TNS 0.0 ps; hold WNS 13.4 ps, TNS 0.0 ps
   check_route: PASS, 0 rules broken; notch: 0 markers on the notch edges
   check_floorplan: 6 passed, 0 failed (fixed outline 49497 um2, nothing in the notch, pins, layers, strap shares)
   check_stack: 5 passed, 0 failed (M6 1.9%, M7 11.6% of tracks in straps; no shape on M8, M9, V7, V8)
   check_slvt: PASS: SLVT share: 15844 of 121128 cells (13.1%), limit 35%
   check_clock: PASS: core_clk skew: 27.4 ps between registers, limit 30 ps
   check_clock: PASS: fabric_clk skew: 1.9 ps between registers, limit 30 ps
   check_scan: PASS
   check_xprop: PASS
   equiv: PASS: proved equal

The flow's own extraction reads setup 30 ps worse than sign-off at SS (+4.1 against +34.6 ps); it
is the figure that CI's ``check-route`` holds at zero. The clock check keeps 2.6 ps of its 30 ps.

Pictures
--------

From ``make doc-pictures`` on this run's build: the routed ECO with the clock wiring alone
(``doc/images/layout.png``, shown in the README), the placement (``images/place.png``) and the
global route's congestion over the clock tree stage (``images/congestion.png``). In the
congestion picture the notch is drawn full, because it holds no routing tracks; it is not
congestion. The placement and the global route are those of release 1.0, as no input before
detailed routing changed.

.. image:: images/place.png
   :alt: Placement of the release run

.. image:: images/congestion.png
   :alt: Global-route congestion over the clock tree stage of the release run

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-fourth`` (7594c33)
     - ``signoff-fifth`` (934bb88)
   * - verdict
     - SIGNOFF FAIL (routing)
     - SIGNOFF PASS
   * - routing check
     - 204 faults along the notch edges
     - 0 violations, 0 shorts, 0 opens
   * - router markers
     - 0
     - 0
   * - setup slack
     - +44.7 ps
     - +34.6 ps
   * - hold slack
     - +13.5 ps
     - +11.6 ps
   * - static drop (VDD, VSS)
     - 1.84%, 1.75% (estimate)
     - 1.84%, 1.75% (estimate)
   * - power
     - 241.2 mW (estimate)
     - 241.2 mW (estimate)
   * - port skew, core_clk at SS
     - 16.2 ps
     - 15.2 ps
   * - core_clk skew (own check)
     - 28.1 ps
     - 27.4 ps
   * - wire length
     - 1,325,450 um
     - 1,325,232 um

Setup and hold moved with the detailed routes, which now keep the notch spacing on every wire.
