Routed passes at SLOTS = 7
==========================

Three full passes of the landed RTL went from synthesis to a routed GDS (``make final``, 8 threads), and one ECO (``make eco``) followed the second. Figures are at SS with extracted wires unless a row says otherwise.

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
