Third whole sign-off
====================

``signoff run signoff/goatfish_rnm.toml -D build=build/r5 -D stage=eco -j 5 --record`` ran on the ECO of the fourth full pass (commit 74ac685 for the flow and its ECO; the committed flow from 195aeb0 gives the same placement, component for component). It took 55 minutes. The verdict was SIGNOFF FAIL: 27 checks passed, only drc failed, 5 did not apply. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        setup +51.9 ps, hold +14.6 ps over every mode and corner
   PASS  ir           drop/VDD 2.7741 % (at most 3), drop/VSS 2.1284 %
   PASS  electrical   13 of 13 items passed
   PASS  clocks       port skew at SS 17.7 ps (at most 43.5), 0 of 4118 port registers over
   PASS  routing, lvs, crossings, structure, gatesim, equiv, rtl, mutants (29 of 30, 20 of 20), coverage
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 127 of 'Min. corner-to-corner spacing between two V1 instances' in 106 of 529 windows

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-second`` (before the ECO)
     - ``signoff-third`` (ECO)
   * - setup slack
     - +27.9 ps
     - +51.9 ps
   * - hold slack
     - +11.6 ps
     - +14.6 ps
   * - pins over the slew limit
     - 2
     - 0
   * - static drop (VDD, VSS)
     - 2.77%, 2.13%
     - 2.77%, 2.13% (estimate)
   * - power
     - 240.2 mW
     - 240.5 mW (estimate)
   * - cell area
     - 16,234 um2
     - 16,399 um2
   * - V1.S.3 in the windows checked
     - 128
     - 127

The one open check is the deck's V1 corner-to-corner rule, which the router does not hold. The faults lie between V1 cuts of neighbouring pin accesses on M2 without the 5 nm end-cap; the deck ran on a fifth of the die's windows, so the whole die holds about five times as many. The row ``goatfish_rnm:drc`` in ``signoff/pending`` keeps it open. Timing into and out of the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are estimates.
