Router markers on the notch edges
=================================

Every routed pass up to commit a51dff2 ended with 1,712 router markers, two on each of the 856
ports on the notch edges, and none anywhere else. The router names the cause itself:

.. code-block:: text

   [WARNING DRT-9950] 1712 violations lie between ports or fixed metal and a notch of the die,
   which counts as an obstruction (first: dec_ctrl[0]). No wire mends them.
   Violations left: 488 Lef58SpacingEndOfLine on M5, 488 Short on M5,
   368 Lef58SpacingEndOfLine on M4, 368 Short on M4.

One pair, on ``dec_valid`` (an M4 port on the notch's west-facing edge):

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer
     - Box (um)
   * - port ``dec_valid``
     - M4
     - (111.144, 115.584) to (111.240, 115.608)
   * - notch, as the router takes it
     - every layer
     - from x = 111.240, for y above 111.240
   * - marker ``Short``
     - M4
     - (111.239, 115.584) to (111.241, 115.608)
   * - marker ``Lef58SpacingEndOfLine``
     - M4
     - (111.240, 115.544) to (111.240, 115.648)

The port ends exactly on the notch edge, as a port of a block must. The router makes the part of
the die's bounding box outside the L into an obstruction that keeps the layers' spacing rules, so
a port that touches it is a short and a line-end spacing fault against it. The markers are the
router's model, not metal. Sign-off read the same kind of layout in run ``signoff-third`` and passed
``routing`` and ``lvs`` (opens, shorts, ports) with all 1,712 of these markers present, and in the
deck's drawn windows of run ``drc-v1`` (commit a51dff2) no marker of any rule lies on a notch edge.

Change
------

The detailed routing stage now routes in a die of the L's bounding box and draws the notch as an
obstruction on M1 to M7 with no spacing of its own (``setMinSpacing 0``), exactly over the notch.
It restores the L and removes the obstruction before it writes the routed DEF. Every port keeps
its place on its notch edge. Two trials on the global routes of commit fdb4d0a, judged before
being put in the flow:

.. list-table::
   :header-rows: 1

   * - Notch as drawn for the router
     - Markers
     - Wire pieces in the notch
   * - the L (flow up to fdb4d0a)
     - 1,712, all on the notch edges
     - 0
   * - bounding box, no obstruction
     - 0
     - 266 (one net 55 um deep)
   * - bounding box, obstruction set back 0.1 um, layer spacing
     - 0
     - 41 (within 54 nm of an edge)
   * - bounding box, obstruction on the edges, no spacing
     - 0
     - 0

The last is in the flow. ``make check-floorplan-routed`` now holds the routed layout to the
outline, the notch (no cell, row, wire or via in it), the pins on their edges, the layers and the
strap shares, and its bad case fails on each. The ``route_notch`` row leaves ``signoff/pending``.
The full run with the change is recorded in ``runs/signoff-fourth.rst``.

Sign-off on the zero-spacing notch
----------------------------------

The whole sign-off of the release run (``signoff-fourth``, commit 7594c33) was the first to read a
layout routed with the zero-spacing obstruction, and its routing check failed: 204 faults, every
one within 0.2 um of a notch edge, between a wire, via or pin shape and the notch (Metal Spacing
190 on M4 to M7, line-end spacing 6, cut spacing on V3 5, and one short on each of M4, M5 and V4,
at the notch corner). Sign-off draws the notch with the layers' own spacing, which the router was
told to ignore there; the 1,712 markers of the earlier drawing were the same spacing seen from the
pin shapes, and that layout passed sign-off's routing check (``signoff-third``). No later
drawing was tried in this run. A well-founded next step is an obstruction that keeps the layers'
spacing along the notch edges and is cut back only around the notch-edge pin shapes, so that pin
access alone is exempt; ``goatfish_rnm:routing`` stays in ``signoff/pending`` until a sign-off
passes it.

Cut-back port shapes on the L (commit 35a87c4)
----------------------------------------------

The detailed router now routes in the L itself, so that it keeps from the notch exactly the spacing
that sign-off's routing check keeps, and only the shapes of the 856 notch-edge ports are drawn
differently for it: each is cut back from the notch edge by 72 nm and drawn whole again before the
routed DEF is written. The router holds a wide shape, which the notch is, to the spacing table's
0.072 um on M4 and M5. Two trials on the global routes of the release run's flow (commit 87c09eb),
in runs of their own outside the flow, 7 threads each:

.. list-table::
   :header-rows: 1

   * - Cut-back
     - Router markers
     - Router time
   * - 48 nm
     - 856, one Metal Spacing marker between each notch-edge port and the notch
     - 375 s
   * - 72 nm
     - 0
     - 199 s

With 72 nm in the flow (``make eco``, 8 threads, 13 minutes from the clock tree stage's database):

- The router leaves 0 markers in the route stage and in the ECO's route (own ``check-route`` and
  ``check-route-notch``); 0 of 123,715 signal nets without wire.
- The PINS section of the routed DEF is identical to that of the global route's DEF, and
  ``check-floorplan-routed`` passes its six rules: nothing in the notch (0 cells, rows, wires,
  special wires, pins), 488 ports on the north-facing and 368 on the west-facing notch edge.
- ``signoff run --only routing`` on the ECO stage (881 s): inside, opens (0 of 124,244 nets),
  rules (0 violations), shorts (0), top layer and top supply layer all pass. Its only failing item
  was the pending row ``goatfish_rnm:routing``, under which nothing failed any more; the row is
  removed from ``signoff/pending``.
- Timing by the flow's extraction after the ECO: setup +4.1 ps at SS, hold +13.4 ps at FF; clock
  skew of core_clk 27.4 ps by the own check (limit 30).

The whole sign-off of this flow is recorded in ``runs/signoff-fifth.rst``.

