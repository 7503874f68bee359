Global-route congestion of release 1.1
======================================

The route stage routes the clock tree stage's placement globally on M2 to M7, with the capacity
reserves of the flow notes (section Routing), repairs on those routes and routes the changed nets
again. In the release run (``signoff-fifth``, commit 934bb88) the first global route ended 715
tracks over the adjusted capacity on 634 gcell edges, every edge with free tracks left, and the
repaired route 644 tracks over on 610 edges. Detailed routing closed both the route stage and the
ECO with no marker. This record shows what crowds the two places that the router names as its
tightest. The overflow column of the run table gives the same counts for every routed run whose
log is kept.

The router also rates how full an area is against what detailed routing can fill there, a
stricter measure than the adjusted capacity. By that measure the tightest area of the first route
is the square of 4 by 4 gcells from (50.2, 143.6) to (52.4, 145.9) um at 127%, with 7.8% of the die
above 100%. After the repairs 9% of the die is above 100%, up to 144% near (49.0, 80.9) um. The
congestion report (``build/route/congestion.rpt``, 525 gcells and 644 tracks) lists no gcell over
the adjusted capacity within 2 um of either spot. It was written by the repaired route, which
overwrote the first route's report. Its gcells gather in the strip between the free-list banks and
the checkpoint columns (x 40 to 60 um, y 110 to 135 um) and below the notch's inner corner
(x 100 to 115 um, y 70 to 110 um).

The same figures for the earlier runs come from their route logs where those are kept: the runs of
commit 5cf1b2c (the first release try and the clock-skew run) repaired to 658 tracks on 620 edges
from the same first route, the release runs of 7594c33 and 934bb88 to 644 on 610, and a rebuild of
166f159 with the route inputs of fdb4d0a gave 778 on 685 first and 622 on 581 after repair. The
logs of the runs before that are not kept. The ECO's incremental global route prints no overflow,
so the run table gives the route stage's figures for the runs that end in an ECO.

Where the two spots lie
-----------------------

Both lie over a macro, where the macro's obstruction takes M1 to M4 and leaves M5 and M7 running
north and south and M6 as the only layer running east and west:

* (50.2, 143.6) to (52.4, 145.9) um lies over ``u_checkpoints.g_sram[8]``, the lowest SRAM of the
  east checkpoint column (43.794 to 60.514 um, pins on its east edge at x = 60.5 um).
* (49.0, 80.9) um lies over ``u_free_list.g_bank[1]``, the second bank from the north in the west free-list column
  (46.170 to 52.250 um, pins on its east edge at x = 52.25 um).

``scripts/congestion_window.py`` counts, for a window of 4 by 4 gcells at each spot, the tracks of
each layer, the tracks that supply straps take (the wide spacing of the power grid notes), and the
nets whose guides run across the window's centre line on that layer, with the pins of each such
net. It read the clock tree stage's DEF with the first route's guides (``build/route/first.guide``),
and the route stage's DEF with the repaired route's guides (``build/route/goatfish_rnm.guide``):

.. code-block:: text

   congestion_window: window checkpoint: (50.16, 143.64) to (52.44, 145.92) um
   congestion_window:   macro u_checkpoints.g_sram[8].u_sram.u_macro fakeram7_128x64 FN (43.794, 133.248) to (60.514, 154.848)
   congestion_window:   M6: 35 tracks across the window, 0 under 0 supply stripes, 35 free; 32 nets run through (91% of the free tracks)
   congestion_window:       _017668_: 2 pins, x 49.7 to 60.5, y 121.0 to 144.5; u_checkpoints.g_sram[8].u_sram.u_macro/wd_in[10]
   congestion_window:       _066606_: 13 pins, x 19.2 to 64.6, y 123.9 to 145.3;
   congestion_window:       _008988_: 3 pins, x 19.9 to 72.1, y 131.5 to 144.7; u_checkpoints.staging[575]$_DFF_P_/SI u_checkpoints.staging[59]$_DFF_P_/QN
   congestion_window: window bank: (47.88, 79.8) to (50.16, 82.08) um
   congestion_window:   macro u_free_list.g_bank[1].u_bank.u_sram.u_macro fakeregfile_32x46 FN (46.170, 77.040) to (52.250, 93.840)
   congestion_window:   M6: 36 tracks across the window, 14 under 2 supply stripes, 22 free; 22 nets run through (100% of the free tracks)
   congestion_window:       _018426_: 2 pins, x 39.4 to 65.0, y 81.3 to 83.9; u_free_list.g_bank[5].u_bank.u_sram.u_macro/wdata_in[22]
   congestion_window:       _016160_: 4 pins, x 38.1 to 52.2, y 70.5 to 80.0; u_free_list.g_bank[1].u_bank.u_sram.u_macro/rdata_out[30]

The first window is from the first route, the second from the repaired one, as the router named
them.

.. list-table::
   :header-rows: 1

   * - Window
     - Layer
     - Tracks
     - Under straps
     - Nets, first route
     - Nets, repaired route
   * - over checkpoint SRAM 8
     - M5
     - 48
     - 6
     - 17
     - 21
   * -
     - M6
     - 35
     - 0
     - 32
     - 35
   * -
     - M7
     - 36
     - 5
     - 12
     - 12
   * - over free-list bank 1
     - M5
     - 47
     - 18
     - 4
     - 11
   * -
     - M6
     - 36
     - 14
     - 18
     - 22
   * -
     - M7
     - 36
     - 5
     - 16
     - 21

Cause
-----

M6 fills at both spots, and it is the only horizontal layer there. The vertical layers keep about
a third or more of their free tracks. The router's percentages are higher than these counts, since
it rates each area against what detailed routing can fill rather than against the free tracks.

Over checkpoint SRAM 8, no M6 strap falls in the window (the SRAM grid's M6 pairs stand 11.2 um
apart), so the 35 tracks are lost to demand alone. Seven of the 32 nets of the first route are
write data of SRAM 8 itself. Their drivers lie south-west of the column (x 39 to 50 um, y 120 to
132 um) and the pins face east at x = 60.5 um, so the wires climb over the macro to reach them.
Eight are nets of 4 to 13 pins, each driven by a gate just east of the column (x 64 to 66 um,
y 141 to 145 um) and read by gates in the strip under the west and middle columns (x 19 to 39 um,
y 124 to 131 um). Five carry scan or data between map-table or staging registers and cells under
or west of the column, and one is read data of the middle column on its way to the map table. The
other eleven are five nets buffered by the repairs, four other logic nets (one of them read data
of free-list bank 0), the input of a hold buffer and a branch of a gated clock tree.
Everything that joins the west and middle columns, or the logic beneath them, to the map table
east of the columns crosses the east column on M6.

Over free-list bank 1, the bank's own grid (the flow notes, section Power grid) takes 14 of the 36
M6 tracks with two 0.288 um straps, which leaves 22, and the repaired route fills all of them. Of
the 22 nets, 3 are write data of bank 5 in the east column, from drivers at x 39 to 44 um west of
the west column to its pins at x = 65.0 um. Four are bank 1's own: two read-data outputs that go
west to x of about 38 um, one write-data input and one read-address input from x 34 to 37 um.
Eight are nets of 11 to 47 pins from buffer trees of the earlier repairs, spanning x 21 to 76 um.
Four are two-pin nets from x 25 to 44 um to cells in the channels east of bank 1 and bank 5
(x 53.5 and 66.3 um), and three are long nets that cross the whole area. Every bank's pins face
east towards stage F, while the banks' own logic (1,160 cells of ``u_free_list.g_bank[*]``) lies
mostly west and south-west of the columns (median x 36 um, y 52 um), so its read and write wires
cross the west column. The repaired route has four more M6 nets here than the first, which is why
the spot is tightest after the repairs.

Detailed routing resolves both spots, at the cost of detours. In the route stage two nets over the
banks ran 62 and 86 um for pins 9 and 34 um apart. The ECO's detailed routing routed both again although
the ECO had not changed them, which moved the release's worst hold and setup paths by 19 and 29 ps
(record ``eco-hold``, section Routing after the repair).

Picture
-------

``flow/picture.tcl`` now gives the congestion picture a legend of its colours, in percent of each
gcell's capacity from 0 to 100%, and draws it at 0.4 um a pixel so that the legend can still be read
after ``make doc-pictures`` shrinks it to 560 pixels. Gcells at or above 100% take the top colour,
as does the notch, which has no tracks. ``images/congestion.png`` was made again from the release
run's clock tree stage (``build/cts/goatfish_rnm.def``) into a folder of its own and shrunk with
the same ImageMagick command as ``make doc-pictures``. The picture's global route is made by
OpenROAD's global router in the picture's own session, with the route stage's layers and adjustments but 30
congestion iterations, so its colours follow that route and not the route stage's figures above.
In that route the two windows read 89 to 97% (checkpoint SRAM 8) and 89 to 100% (bank 1), and no
gcell of the die is above 100%. These values were read from the heat map in a copy of the picture
script and are not part of the flow.

.. image:: images/congestion.png
   :alt: Global-route congestion over the clock tree stage of the release run, with a legend in percent of capacity

Inputs
------

All from the release run's build folder: ``build/route/route.log``, ``build/route/congestion.rpt``,
``build/route/first.guide``, ``build/route/goatfish_rnm.guide``, ``build/cts/goatfish_rnm.def``,
``build/route/goatfish_rnm.def``, and the kit's LEF views of the three SRAMs for their sizes,
obstructions and pins. The earlier figures come from the kept route logs of the runs named above. You can repeat the window counts with::

   python3 scripts/congestion_window.py --def build/route/goatfish_rnm.def \
       --lef $PLATFORM_DIR/lef/fakeram7_128x64.lef --lef $PLATFORM_DIR/lef/fakeram_256x64.lef \
       --lef $PLATFORM_DIR/lef/fakeregfile_32x46.lef --guide build/route/goatfish_rnm.guide \
       --report build/route/congestion.rpt --window checkpoint:50.16,143.64,52.44,145.92 \
       --window bank:47.88,79.80,50.16,82.08 --detail M6

Give ``--def build/cts/goatfish_rnm.def --guide build/route/first.guide`` for the first route,
whose nets the repairs later changed.

Not checked
-----------

The window counts take a net once a layer, from its route guides, and a track as free when no
supply strap comes within the wide spacing of it. They do not reproduce the router's own fill
measure. No change of the floorplan, the grid or the pin
edges was tried, as release 1.1 is frozen.
