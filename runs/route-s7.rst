Routed passes at SLOTS = 7
==========================

Four full passes of the landed RTL went from synthesis to a routed GDS (``make final``, 8 or 10 threads), and ECOs (``make eco``) followed the second and the fourth. Figures are at SS with extracted wires unless a row says otherwise.

First pass (commit 951e41c)
---------------------------

The placement of the pipeline change (WNS -40.5 ps) was taken through the clock tree (setup +24.7 ps, hold met), global routing and repair (SS -67.4 ps on the global routes) and detailed routing (1,005 s, 12 rounds). The router left 1,741 markers. Of these, 1,712 lie where the 856 decode ports touch the notch edges, because the router counts the die's notch as an obstruction (its own warning says that no wire mends them). Sign-off's routing check (``signoff run --only routing``) read the same layout and reported 31 faults, none of them on the notch edges:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 11 ... _015172_ and inst:u_checkpoints.g_sram[0].u_sram.u_macro at 17.788 156.600 um ...
   fail rules/Short/M3: 2 ... dec_imm[171] and dec_imm[90] at 110.385 111.027 um ...
   fail shorts: 10 shorts ...

Eleven were the lowest pin of each SRAM that had another SRAM abutting below it (the pin lies 48 nm above the macro's edge), and the rest lay in a 6 um square inside the notch corner, where the wires of both notch edges turn. Timing after routing was SS WNS -98.0 ps, TNS -3.57 ns, with the worst paths from decode inputs of one notch edge into the decode buffer's pair checks with a slot of the other edge (the input crossed the block before its first register).

Fixes (commit 99c5a44): SRAMs in a column stand two rows apart, the notch pins start 16 rows from the corner, and the pair checks across the two notch edges moved from the decode buffer's input to stage I.

Second pass (commit 99c5a44)
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS -19.2 ps, TNS -0.06 ns; 102,397 cells, 9.4% SLVT; 61.4% of the L
   * - clock tree
     - setup +6.4 ps, hold met; core_clk insertion about 230 to 265 ps
   * - global route, repaired
     - SS -51.1 ps, TNS -0.31 ns; 10.6% of the die above 100% of what detailed routing can fill, the worst over the checkpoint columns (M6 is the only free horizontal layer there)
   * - detailed route
     - 180 s, no marker off the notch edges (1,712 on them), no unrouted net
   * - extracted
     - SS WNS -90.3 ps, TNS -1.66 ns; hold +26.3 ps (SS), +6.4 ps (FF)
   * - ECO on the routed database
     - estimate after repair SS -4.2 ps; after routing the 870 changed nets: SS WNS -251.0 ps, TNS -0.38 ns, 171 markers off the notch edges, hold met

The worst routed paths were the free-list banks' check bits (-90.3 ps, and -251 ps after the ECO, where the router detoured one net), the in-group bypass from ``f_new_tag`` into the dispatch buffer and the history staging register (-57 ps), and 56 AHB registers reached from the map table through the constant lock and the shared write strobe (-11 ps). The ECO did not close its own routing, so its database was not used.

Fixes: the banks encode the initialization and gather words apart and select the code last (commit ae0989e), the register write strobe leaves out the error select (commit 02cc299), and the route stage repairs setup with 30 ps in hand, which covers the 40 ps lost between repaired global routes and extracted wires.

Third pass (commit 0982b26)
---------------------------

With the RTL frozen at ae0989e, placement gave WNS -35.9 ps, the clock tree +28.8 ps after repair, and the repaired global routes -6.9 ps. Detailed routing left 5 markers off the notch edges, all within 4 um of the notch corner. Extracted: SS WNS -21.6 ps, TNS -0.08 ns; hold +22.5 ps (SS), -0.7 ps (FF). The first whole sign-off ran on this pass (run ``signoff-first``).

Fourth pass and ECO (commits 2bd13d1 to 74ac685, build folder ``r5``)
---------------------------------------------------------------------

Cells within 12 um of the notch corner were held to half density during global placement, the free-list banks got a grid of their own, ports got buffers, the route stage repairs setup with 50 ps and hold with 15 ps in hand and repairs slew again after hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS -73.9 ps, TNS -0.38 ns (one path from the map table through the constant lock into the AHB error response); 104,702 cells
   * - clock tree
     - setup +5.3 ps, hold met after repair
   * - global route, repaired
     - SS +5.5 ps, hold +14.9 ps (FF)
   * - detailed route
     - no marker off the notch edges, no unrouted net; 9.6 minutes for the whole flow on 10 threads
   * - extracted
     - SS WNS -1.4 ps (one endpoint), hold +27.7 ps (SS), +12.1 ps (FF); core_clk skew 28.8 ps
   * - ECO (slew, load and hold)
     - 2,315 cells new, moved or resized, 180 nets routed again, no marker off the notch edges; SS WNS +45.3 ps, hold +33.8 ps (SS), +15.2 ps (FF); core_clk skew 29.2 ps; SLVT 15.1%

The second whole sign-off ran on the fourth pass before its ECO (run ``signoff-second``), the third on the ECO (run ``signoff-third``).
