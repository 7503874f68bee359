First whole sign-off
====================

``signoff run signoff/goatfish_rnm.toml -j 4`` ran once on the third full pass (commit ae0989e with the route stage's 30 ps setup margin, commit 0982b26; ``make final``, 8 threads). It took 58 minutes. The verdict was SIGNOFF FAIL: 20 checks passed, 9 failed, 5 did not apply.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - slack
     - setup met at every corner and mode (worst +10.5 ps); hold missed by 1 ps at FF on one scan input (``u_stage_f.f_src_select[627]``/SI)
     - the flow kept 10 ps of hold in hand at global route; it now keeps 15 ps
   * - routing, lvs
     - 5 shorts (M2, M4, M6) within 4 um of the notch corner; none of the router's 1,712 notch-edge markers is counted
     - cells near the corner are held to half density during global placement
   * - ir
     - VDD 16.7% (117 mV), VSS 8.7% at the free-list banks, against 3%; 1.8% at the checkpoint SRAMs and 2.6% in the logic
     - the 6.08 um wide banks had one strap of each supply on M5 and M6; they now get a grid of their own
   * - electrical
     - 71 pins over the 320 ps slew limit, most behind hold buffers; 1,337 ports meeting logic without a buffer
     - ports are buffered after the scan stitch; slew is repaired again after hold repair
   * - crossings, structure
     - 85 crossings not listed; ``ahb_htrans[0]`` unread
     - the configuration lists the bridge synchronizers, the reset synchronizers and the bridge's qualified data, and allows ``ahb_htrans[0]`` with its reason
   * - drc
     - V1.S.3 (corner-to-corner spacing of V1 cuts without an M2 end-cap, 30 nm): 116 in the 106 of 529 windows that the deck ran on
     - open: the router does not know the rule
   * - record
     - ``runs/signoff.csv`` had no row
     - the next whole run is made with ``--record``

Passed: lock, size (92,182 synthesized cells), design, bench (11 runs), coverage (lines and branches 100%), mutants, gatesim (22 runs on the synthesized and final netlists), equiv, rtl, placement, macros, grid, parasitics, corners, power (238.5 mW, an estimate, as the SRAM views are typical only), clocks, constrained, exceptions, sdc and goals (throughput 100%).
