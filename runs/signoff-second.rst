Second whole sign-off
=====================

``signoff run signoff/goatfish_rnm.toml -D build=build/r5 -D stage=final -j 4 --record`` ran on the fourth full pass before its ECO (commit 74ac685; the configuration's stage was then ``final``). It took 56 minutes. The verdict was SIGNOFF FAIL: 26 checks passed, 2 failed, 6 did not apply. It wrote the row of ``runs/signoff.csv`` that ``signoff-third`` replaced.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed       drop/VDD 2.7741 % (at most 3), drop/VSS 2.1277 %
   PASS  routing      6 of 6 items passed
   PASS  lvs, crossings, structure, clocks, electrical ports, power, gatesim, mutants, coverage
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _096011_/Y 0.3643 ns (at most 0.32), _115491_/Y 0.3234 ns
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 128 of 'Min. corner-to-corner spacing between two V1 instances' in 106 of 529 windows

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-first``
     - ``signoff-second``
   * - setup slack
     - +10.5 ps
     - +27.9 ps
   * - hold slack
     - -1.0 ps
     - +11.6 ps
   * - static drop (VDD, VSS)
     - 16.7%, 8.7%
     - 2.77%, 2.13% (estimate)
   * - router shorts (sign-off)
     - 5
     - 0
   * - pins over the slew limit
     - 71
     - 2
   * - ports without a buffer
     - 1,337
     - 0
   * - V1.S.3 in the windows checked
     - 116
     - 128
   * - power
     - 238.5 mW
     - 240.2 mW (estimate)

The two slew misses are AO21 and AO332 cells driving free-list write-data pins over long wires after routing. The ECO stage now repairs slew and hold on the extracted wires, and the ECO database is the signed-off stage. The V1.S.3 faults lie between M1-M2 vias that the router places without the M2 end-cap the deck asks for; the router's rules do not hold that rule, and the faults stay open. Port skew at the port registers passed at every corner (core_clk 17.4 ps at SS against 43.5 ps).
