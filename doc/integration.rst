Integration notes
=================

These notes are for the chip team that places ``goatfish_rnm`` in the core. The ports and their rules are in the interface document, and the floorplan and budgets in the specification.

Outline and pins
----------------

The block is an L: a square box with its north-east quarter removed, where decode's micro-op queue sits. The box is fixed at 222.48 um with quadrants of 111.24 um (specification, Floorplan), derived once from the frozen netlist at a starting utilization of 56%. No cell, row, strap or wire of the block lies in the notch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - notch, west-facing
     - decode slots 0 to 2
   * - notch, north-facing
     - decode slots 3 to 6
   * - notch corner
     - ``dec_valid``, ``dec_ready``
   * - south
     - dispatch, in slot order
   * - west
     - commit, flush, AHB-Lite, clocks, resets, scan

Pins are on M4 and M5. The flow places every pin by query from its name and bit, so the order along each edge follows the slot order of the packed buses.

Clocks and resets
-----------------

``core_clk`` (870 ps) and ``fabric_clk`` (2.5 ns) are asynchronous to each other. Every crossing is synchronized inside the block and bounded to 870 ps by ``set_max_delay`` in the constraints, so the chip needs no exception of its own between the two clocks. Both resets are asserted asynchronously and released through a synchronizer in their own domain. Their minimum lengths (4 cycles of their clock) are derived in the specification.

Port budgets
------------

Input and output delays count from the mean clock arrival at the block's registers. Decode inputs have 350 ps, commit 390 ps, flush 470 ps and ``dsp_ready`` 350 ps of the cycle outside the block, and dispatch outputs and ``dec_ready`` take 435 ps inside it. The AHB-Lite ports have 1.0 ns on ``fabric_clk`` in both directions. Drivers are taken as BUFx4 LVT and loads as 4 fF (10 fF on AHB).

Power
-----

The grid is M1 rails with straps on M7 over the whole block, and M5 and M6 straps over the SRAMs (11.6% of M7 tracks and 1.9% of M6 tracks in the fourth routed pass). The block's supply pins are its M7 straps (41 of VDD, 42 of VSS), and the chip grid must meet them there. The block's share of the 3% static drop is counted from those pins down: 2.77% on VDD and 2.13% on VSS in run ``signoff-second``, at 240 mW. That power, about 343 mA at 0.7 V, is 8.4 mA a VDD strap on average. Both figures rest on the SRAMs' typical-only views and the fixed SRAM powers of the limits, so they are estimates. The current of each strap was not extracted.

Hand-off views
--------------

``make views`` writes the views of the routed block, from the ECO stage, into ``build/views``. A view is written again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``goatfish_rnm.gds``
     - the routed layout with the kit's cells merged in
   * - ``goatfish_rnm.v``
     - routed netlist without fill, decap and tap cells
   * - ``goatfish_rnm.lef``
     - abstract with the L outline, the pins, and obstructions on M1 to M7
   * - ``goatfish_rnm.sdc``, ``goatfish_rnm_shift.sdc``
     - constraints of the functional and the shift mode
   * - ``goatfish_rnm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode at each corner
   * - ``goatfish_rnm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted wires of the block

The abstract's ``SIZE`` is the 222.48 um box. The L itself is a polygon on the ``OVERLAP`` layer, and each of M1 to M7 is obstructed over the L and nowhere in the notch, with the pin shapes cut out. The 2,235 signal pins lie on their edges as in the routed DEF (590 on M4, 1,645 on M5), and the supply pins are the M7 straps, ``USE POWER`` and ``USE GROUND``. The kit's technology LEF has its ``OVERLAP`` layer commented out, so your technology LEF must declare it (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``) for a tool to take the L from the abstract. The polygon stands last among the obstructions, because OpenROAD drops the rest of the section after a layer that it does not know. Without the layer, the metal obstructions still keep every layer free in the notch.

The kit's extraction rules hold a single typical model, and neither they nor the design rule manual give RC corners. The three SPEF files therefore carry the same RC, and SS, TT and FF differ only in the cells. Add your own margin on the wires if your sign-off asks for maximum RC at SS and minimum RC at FF.

The SDC files hold the constraints as the layout tool reads them after the clock tree, with every value written out and without the helper file that the sources use. Port delays count from the clock pin of one register near the mean clock arrival at all three corners (``-reference_pin``), so that the port budgets hold at every corner. Reading them therefore needs the block's netlist. The driving cells name no library.

Each Liberty view is written in a session with its corner alone, because with several corners loaded a fast view can take the slow clock-to-output and hide hold at the top, and from the functional SDC without ``set_driving_cell``, because the model would otherwise count the port driver into every arc. The setup and hold arcs include the block's on-chip variation derates but no clock uncertainty. The clock-to-output arcs carry neither, and their tables count the output pin's own wire, given as the pin's capacitance, plus your load. Give the instance the block's derates at the top (0.95 early and 1.05 late on cell delays), so that its outputs read as in the block's own timing, and your own clock uncertainty. The resets have a setup arc against their clock and no hold arc, where the block's SDC bounds them by ``set_max_delay`` without clock latency. ``scan_en`` has no arc, as both modes hold it constant. The SRAM timing rests on the kit's typical-only models with a 10% derate, so every arc that depends on the SRAMs is an estimate.

``make check-views`` times every port of the routed block at each corner alone with its SPEF and compares the views with it, and compares the abstract with the routed DEF (run ``views-compare``).

The Liberty format holds one mode, so the timing views give the functional mode. Shift runs both clocks at 10 ns with 3.0 ns of input and output delay on the scan ports (specification, Budgets). It needs no view of its own, because the scan flops' checks on D and SI do not depend on ``scan_en``. A model written once from the shift SDC at SS came within 0.42 ps of the functional view on every port. Time shift at the top with the functional views under your shift constraints, and the block side with ``goatfish_rnm_shift.sdc``.

Scan
----

Full scan in 16 chains. Chain 15 holds the ``fabric_clk`` flops and chains 0 to 14 the ``core_clk`` flops. ``scan_en`` is also the test enable of every clock gate. In the fourth routed pass the core chains hold 998 or 999 flops and the fabric chain 84, and every chain shifts through the ECO's netlist in the scan shift check (``make check-scan``).
