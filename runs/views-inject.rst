Hand-off views of release 1.4
=============================

The views of release 1.4 were written from the metal fix (``make views``, stage ``inject``, on the
layout of ``eco-inject`` trial 10) and compared with the block by ``make check-views``, with
``THREADS=4``. Every one of the 15 checks passed. The worst figure of each port group at SS, as the
view gives it and as the block's own timing gives it (``compare_views``):

.. code-block:: text

   group       in   out             setup              hold  clock to out, late  clock to out, early   diff
   dec_*      855     1    204.5/204.5       172.0/172.0         472.6/471.7          410.2/410.4      2.75
   dsp_*        1  1156     89.5/89.6        141.8/141.8         546.7/546.5          288.6/288.6      0.91
   cmt_*       78     0    -47.5/-47.5       138.7/138.7             -/-                  -/-          0.01
   flush_*     21     0      0.7/0.7         157.9/157.9             -/-                  -/-          0.00
   ahb_*       52    34    257.4/257.4         6.5/6.5           281.8/281.6          180.0/180.2      0.36
   scan_*      17    16     33.2/33.2        175.0/175.0         525.6/525.3          157.2/157.3      0.62
   others       2     0    -20.1/-20.0           -/-                 -/-                  -/-          0.00
   compare_views: PASS: SS timing: 2233 ports within 1.0 ps optimistic and 5.0 ps pessimistic

Against release 1.3
-------------------

Release 1.3's views (``views-spares``) were kept aside before these were written. The LEF abstract
and both SDC files of release 1.4 are the same files byte for byte (``cmp``). ``python3
scripts/lib_changes.py`` compared the Liberty views table by table, 6,520 delay and constraint tables
at each corner, the same in both:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tables changed by more than 1 ps
     - Largest change
   * - SS
     - 0
     - 0.83 ps, ``dec_ctrl[19]`` setup (fall), then 0.69 ps its setup (rise) and hold
   * - TT
     - 0
     - 0.79 ps, ``dec_ctrl[19]`` setup
   * - FF
     - 0
     - 0.81 ps, ``dec_ctrl[19]`` setup

No arc of a port passes through a net of the fix: the fix lies between registers of the AHB target
and the free list's injection. The arcs that moved are those of ``dec_ctrl[19]``, whose path into the
decode buffer runs on ``net15622``, the output of a ``BUFx8`` that spreads the input, with six of its
wire points inside the fix's area (x 39 to 80 um, y 25 to 36 um). The fix's new M2 and M3 wires beside
it add coupling capacitance in the extraction, which is the only way that the fix reaches a port's
arc. Every other table moved by less than 0.4 ps.

Not done: the views were not checked at a top level, and the coupling explanation rests on the
wire points of that one path, not on a per-net extraction diff.
