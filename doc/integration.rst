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

``make views`` writes the LEF abstract and a Liberty view for each of SS, TT and FF, each from a session with that corner alone, from constraints without the port driving cells. It also writes the netlist, the SPEF of each corner and the SDC. The SRAM timing rests on the kit's typical-only models with a 10% derate, so every figure that depends on the SRAMs is an estimate. These views have not been built from a routed layout yet.

Scan
----

Full scan in 16 chains. Chain 15 holds the ``fabric_clk`` flops and chains 0 to 14 the ``core_clk`` flops. ``scan_en`` is also the test enable of every clock gate. In the fourth routed pass the core chains hold 998 or 999 flops and the fabric chain 84, and every chain shifts through the ECO's netlist in the scan shift check (``make check-scan``).
