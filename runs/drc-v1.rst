V1 corner spacing (V1.S.3)
==========================

The third whole sign-off failed only on the deck's rule V1.S.3: two V1 cuts whose edges have no
5 nm M2 end-cap must stand 30 nm apart, corner to corner. The router does not know the rule. Its
technology gives V1 only an 18 nm spacing.

Cause
-----

The layout of commit a51dff2 was built again (same placement and routing as run ``route-s7``) and
``signoff run --only drc`` was run on its ECO GDS (127 markers in the 106 windows drawn, as in
``signoff-third``). ``scripts/drc_v1_origins.py GDS VIOLATIONS`` finds the two cuts under each
marker and the cell or via that holds each:

.. code-block:: text

   v1 origins: 127 markers of V1.S.3
      97  grid via + router via
      28  cell SDFHx1_ASAP7_75t_L + grid via
       1  cell SDFHx2_ASAP7_75t_L + grid via
       1  cell SDFHx3_ASAP7_75t_SL + grid via
   v1 origins: cuts by master
      28  cut inside SDFHx1_ASAP7_75t_L
      20  router via on SDFHx1_ASAP7_75t_L
      10  router via on AO32x1_ASAP7_75t_L
       6  router via on INVx1_ASAP7_75t_SL
      ...   (30 more masters with 1 to 5 each)

Every marker joins a cut of the power grid to a cut on the first M2 track beside the same M1 rail.
The grid tied each M1 rail to the M7 straps by a stack whose V1 was two cuts in a 100 nm piece of
M2, which ends 5 nm past the outer cuts. An end-cap of exactly 5 nm does not count, so the outer
edges of those cuts fall under the 30 nm rule. The first M2 track lies 45 nm from the rail, so a
cut there is 27 nm from the grid cut in y and breaks the rule whenever it is less than 13 nm off
in x. The scan flops are first because their own layout holds V1 cuts on that track, and their
pins are reached there too. The other cells break it through the router's pin access alone.

Over the whole die (``drc_v1_origins.py GDS --grid``), 2,886 cuts that are not the grid's lay within
30 nm of one of the grid's 36,720 stack cuts: 2,210 router vias and 676 cuts inside cells.

Fix
---

The grid now has M2 rails over the M1 rails, joined by V1 along their whole length, and the stacks
to the M7 straps start on M2 (commit fdb4d0a). This is the stock grid's lower half, whose blocks
break no V1.S.3. Every grid cut has continuous M2 on both sides, except the outer cut at the two
ends of each rail. The M2 track pattern of the kit already keeps its tracks 45 nm from the rails,
so the rails take no signal track.

Result
------

The same flow from fdb4d0a, with the new grid, judged on the routed stage before the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stack cuts (a51dff2)
     - M2 rails (fdb4d0a)
   * - V1.S.3 in the deck's default 106 windows
     - 127
     - 0
   * - V1.S.3 in four more draws (``--seed`` 11 to 14)
     - not run
     - 0, 0, 0, 0
   * - grid vias from M1 to M2, end cuts
     - 18,360, 36,720
     - 2,323, 4,646
   * - other V1 cuts within 30 nm of a grid end cut, whole die
     - 2,886
     - 0
   * - V1.S.4 (stock rule, not judged)
     - 2
     - 3

The cause is gone over the whole die, not only in the windows drawn: no cut of any other origin
lies within 30 nm of a grid cut that lacks an end-cap. The deck itself was run only on the five
draws of 106 windows, so windows that none of them drew were not checked by it. The row
``goatfish_rnm:drc`` leaves ``signoff/pending``.
