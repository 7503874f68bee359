Clock skew of core_clk
======================

The project's clock check (``make check-clock``) holds the registers of each clock within 30 ps of
each other at SS, on the extracted wires of the signed-off stage. With the M2 rails of commit
fdb4d0a, the layout rebuilt from commit 166f159 failed it:

.. code-block:: text

   check_clock: core_clk insertion delay at SS: 226.4 to 269.9 ps, mean 235.3 ps
   check_clock: FAIL: core_clk skew: 43.6 ps between registers, limit 30 ps

Cause
-----

A script that lists every register's arrival with its leaf buffer (run by hand on the ECO's DEF and
SPEF, not part of the flow) showed 14,908 of the 14,973 registers between 226 and 255 ps, and the
other 65 under three leaf buffers: ``clkbuf_leaf_365`` (266.4 to 269.9 ps, 21 registers) and
``clkbuf_leaf_366`` (260.3 to 262.0 ps), both fed by ``clknet_7_53__f_core_clk``, and
``clkbuf_leaf_204`` (256.9 to 259.3 ps), fed by ``clknet_7_27__f_core_clk``. Both feeding nets are
driven by a BUFx6f, and the clock tree stage had hung SRAMs on them: five checkpoint SRAMs on
``clknet_7_53``, two free-list banks on ``clknet_7_27``, each through a BUFx12f at the SRAM's
clock pin and 24 to 40 um of wire on the feeding net.

A copy of the clock tree stage with a report after each step (run by hand, not part of the flow)
timed the registers' late arrival at SS on estimated wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers of core_clk (ps)
     - Skew (ps)
   * - tree as built
     - 241.0 to 256.7
     - 15.6
   * - SRAMs hung on the tree
     - 241.0 to 281.1
     - 40.0
   * - after timing repair and legalization
     - 241.1 to 281.1
     - 40.0

The tree builder's own report gave 14.9 ps at its end. Hanging the SRAMs alone added the rest: up
to 34 ps on the registers under ``clknet_7_53``. These figures are late arrivals with the slow
corner's derate, on estimated wires; the routed check, which takes the mean of early and late, read
43.6 ps.

Attempts
--------

Each was run through the clock tree stage (same placement, 8 threads) and judged there by the
registers' spread, the SRAMs' arrival and the hold buffers that the repair needed.

.. list-table::
   :header-rows: 1

   * - SRAM buffers
     - Skew (ps)
     - SRAM clock pins (ps)
     - Hold buffers
     - SS setup after repair (ps)
   * - at the pin, any number a net (the flow before)
     - 40.0
     - -
     - 9,197
     - +12.0
   * - beside the leaf, one a net
     - 15.5
     - -
     - 12,448
     - -
   * - beside the leaf, two a net, driver sized again
     - 15.8
     - 261 to 329
     - 11,037
     - +11.2
   * - at the pin, one a net, driver sized again
     - 17.9
     - 251 to 290
     - 8,918
     - +6.3
   * - at the pin, two a net, driver sized again (kept)
     - 18.6
     - 257 to 290
     - 8,835
     - +10.6

With the buffer beside the leaf the feeding net gains no wire, but the SRAMs of the north-west arm,
which have no leaf within 30 um, are clocked up to 72 ps after the latest register, and the repair
needs 1,840 to 3,250 more hold buffers into them. With one SRAM a net the checkpoint SRAMs reach
leaves up to 124 um away. The kept form hangs each SRAM on the nearest leaf's feeding net that has
fewer than two SRAM buffers, and then sizes that net's driver among BUFx6f, BUFx12f and BUFx16f so
that its other loads keep the arrival they had before (``flow/cts.tcl``; each net's arrival before,
after, and with the new driver is in ``build/cts/cts.log``).

Result
------

The flow with this change routed with no marker. Its routed database missed setup at SS by 21.8 ps
on eight ends from map-table tags to dispatch-buffer entries, 190 to 230 um apart, with 36 ps of
clock skew against them, and the ECO's slew and hold repair alone left -21.1 ps, where the clock
check read 27.4 ps. The ECO therefore repairs setup too, a few cells at a time on the failing
paths, with no cell moved and the clock tree kept (``flow/eco.tcl``, margin ``ECO_SETUP_MARGIN``).
That ECO, routed again with no marker, gives SS setup +15.0 ps and FF hold +15.2 ps by the flow's
extraction, and ``make check-clock`` gives:

.. code-block:: text

   check_clock: core_clk insertion delay at SS: 227.1 to 253.6 ps, mean 236.2 ps
   check_clock: PASS: core_clk skew: 26.5 ps between registers, limit 30 ps
   check_clock: core_clk reaches 24 macro clock pins 14.7 to 48.7 ps from the registers' mean
   check_clock: PASS: fabric_clk skew: 1.9 ps between registers, limit 30 ps

The tree stage's 18.6 ps (late arrivals, estimated wires) became 26.5 ps on the routed wires, which
leaves 3.5 ps to the limit.

The release run (``signoff-fourth``, commit 7594c33) adds dont-touch port nets to the route stage's
repair, which changes the routed layout a little. Its ECO meets SS setup by 22.8 ps and FF hold by
13.8 ps by the flow's extraction, and its clock check reads:

.. code-block:: text

   check_clock: core_clk insertion delay at SS: 225.0 to 253.2 ps, mean 234.7 ps
   check_clock: PASS: core_clk skew: 28.1 ps between registers, limit 30 ps
   check_clock: core_clk reaches 24 macro clock pins 15.6 to 49.0 ps from the registers' mean
   check_clock: PASS: fabric_clk skew: 1.9 ps between registers, limit 30 ps

The margin to the limit is 1.9 ps. The routed skew rests on the tree builder's estimate of the clock
wires; a tree balanced on wires priced nearer their routed layers, or a skew bound below 30 ps in
the tree stage, would leave more, and neither was tried.
