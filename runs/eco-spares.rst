Spares ECO
==========

Release 1.3 adds clusters of spare cells and DECAP fill to the routed database of the counters ECO,
release 1.2's layout (specification, section ECO readiness; flow notes, section Spares ECO). This
record gives the trials that shaped the stage. Every trial ran on 8 threads from the same start,
``build/counters/goatfish_rnm.odb``, whose routed DEF is release 1.2's (sha256 1637b232..., equal to
the DEF that a clean clone of 57fdf4b rebuilt in the CI run of release 1.2).

The spare distance came first. ``make spare-distance`` read the setup slack at SS through every
output pin of a standard cell of release 1.2 (121,455 pins, mean 273.6 ps, median 196.8 ps, 10th
percentile 91.7 ps) and the delay that a fix through a NAND2x1 spare adds (68.2 ps at 25 um). A fix
keeps 20 ps at the mean slack up to 92 um and at the 10th percentile up to 26 um, so D is 25 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clusters
     - Farthest spare from its point
     - Result
   * - 1
     - Grid of 21 um, spares at their cluster's point and legalized by the detailed placer with a site
       of padding, start cells locked; macros, hold strips, congested gcells (widened by 3 um) and the
       spans of the M6 and M7 straps blocked
     - 91
     - 76.8 um
     - 1,195 cells moved over 12 rows or more, worst ``spare_x19y215_BUFx4_0_tie``; not routed
   * - 2
     - Own search of the free row stretches, each spare in the nearest that fits; grid of 25 um, a
       cluster at the mean of each square's cells, clusters added in squares of half the pitch
     - 159
     - 57.6 um
     - too many clusters (94 added for 1,742 cells)
   * - 3
     - Clusters added one at a time at the left-over cells
     - 97
     - 57.6 um
     - clusters in the channels between the checkpoint SRAMs spread to 46 um
   * - 4, 5
     - Hold strips (soft blockages) and then the widening of the congested gcells taken off the
       blocked area
     - 97
     - 57.6 um
     - unchanged, so neither was the cause
   * - 6
     - A spare may straddle a strap when each signal pin keeps a shape clear of it
     - 97
     - 22.1 um
     - the checkpoint channels served; the history channel still spreads 22 um
   * - 7
     - Grid of 22 um, one ``SDFHx1`` per cluster; routed
     - 85
     - 23.3 um
     - 0 router markers; the spare check found the flops' clock pins open, 311 spares over a strap
       by the cell box, and 293 cell and kind pairs beyond 25 um (up to 32.4 um) in the history channel
   * - 8
     - Clock pins tied; a whole cluster put at each cell that lacks a kind within 25 um
     - 91
     - 24.0 um
     - 0 router markers; every cell served (worst 24.6 um, ``SDFHx1``); every own check passes

In trial 5 the cause of the spread was found in the layout. The channels between the checkpoint
SRAM columns are 2.48 um wide between the halos, and the M7 straps stand every 2.816 um, with two of
them in each channel (at x = 20.11 and 20.82 um, and at 40.53 and 41.49 um). The free stretches
there are at most 1.15 um, narrower than an ``SDFHx1`` (1.35 um), so blocking the whole strap span
drove the flops 40 um away. A pin of a cell under a strap can still be reached on M2 and then on M3
beside the strap, and trial 6 judges the pins instead of the cell. The channel between the two
history SRAM columns (x = 202.3 to 203.6 um) is only 1.3 um wide, with a strap in its middle, so an
``SDFHx1`` cannot enter it at all. The hold buffers there are served from beside the western column,
21 um away, by six clusters along it (trial 8).

Trial 8 is the stage of release 1.3. Its figures, from the stage's log and ``make check-spares``:

.. code-block:: text

   eco_spares: 80 clusters on a grid of 22 um
   eco_spares: 32 cells farther than 22.0 um from the grid's clusters
   eco_spares: 5 clusters added for them
   eco_spares: 293 cell and kind pairs farther than 25 um from a spare of the kind
   eco_spares: 6 clusters added where a kind was missing, 91 clusters in all
   eco_spares: 2821 spare and tie cells placed
   eco_spares: 55900 DECAP cells, 8809.8 um2
   eco_spares: no start cell or start net changed
   finish: 0 markers left by the detailed router
   finish: 0 of 125434 signal nets have no wire
   check_spares: PASS: reach: 121,108 standard cells, 13 kinds, 0 cell and kind pairs beyond 25 um
   check_spares: 91 clusters, 1,456 spares, 1,365 ties: 2,821 of 124,308 standard cells (2.27%), 232.2 of 16,622.6 um2 of standard-cell area (1.40%)

.. list-table:: Release 1.2 and the spares ECO by the flow's extraction
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Trial 8
   * - SS setup WNS
     - +4.1 ps
     - +3.7 ps
   * - FF hold WNS
     - +13.3 ps
     - +13.4 ps
   * - router markers
     - 0
     - 0
   * - signal nets
     - 124,069
     - 125,434
   * - placed standard cells
     - 121,487
     - 124,308
   * - clock skew (own check)
     - 27.4 ps
     - 27.4 ps
   * - SLVT share (own check)
     - 13.3%
     - 13.0%

The setup figure of the flow moved by 0.4 ps on a base path; the tie nets carry no timing, and the
detailed router moved a few neighbouring wires. The DECAP cells are not in the netlist and do not
change timing.

Not done: the spare flops were not simulated as a fix would use them, and no metal-only fix was
tried on this layout.
