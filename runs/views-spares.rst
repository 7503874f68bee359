Hand-off views of release 1.3
=============================

The views of release 1.3 were written from the spares ECO (``make views``, stage ``spares``, on the
layout of ``eco-spares`` trial 8, whose routed DEF the release run rebuilt) and compared with the
block by ``make check-views``, with ``THREADS=4``. Every one of the 15 checks passed. The worst
figure of each port group at SS, as the view gives it and as the block's own timing gives it
(``compare_views``):

.. code-block:: text

   group       in   out             setup              hold  clock to out, late  clock to out, early   diff
   dec_*      855     1    204.5/204.5       172.0/172.0         472.6/471.7          410.2/410.4      2.75
   dsp_*        1  1156     89.5/89.5        141.8/141.8         546.7/546.5          288.6/288.6      0.91
   cmt_*       78     0    -47.5/-47.5       138.7/138.7             -/-                  -/-          0.01
   flush_*     21     0      0.7/0.7         157.9/157.9             -/-                  -/-          0.00
   ahb_*       52    34    257.4/257.4         6.5/6.5           281.8/281.6          180.0/180.2      0.36
   scan_*      17    16     33.2/33.2        175.0/175.0         525.6/525.3          157.2/157.3      0.62
   others       2     0    -20.1/-20.0           -/-                 -/-                  -/-          0.00
   compare_views: PASS: SS timing: 2233 ports within 1.0 ps optimistic and 5.0 ps pessimistic

Against release 1.2
-------------------

The views of release 1.2 were written the same way from the counters ECO (``make views
VIEWS_FROM=counters``) and kept aside. The LEF abstract and both SDC files of release 1.3 are the same
files byte for byte. The netlist differs by the 1,456 spares and 1,365 tie cells. ``python3
scripts/lib_changes.py`` compared the Liberty views table by table (6,520 delay and constraint
tables at each corner, the same in both). The views sample their tables at breakpoints of their own,
so the smallest and largest value of each table are compared:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tables changed by more than 1 ps
     - Largest change
   * - SS
     - 110
     - 12.6 ps, ``dec_imm[71]`` setup (fall), then 10.8 ps its setup (rise), 8.4 ps ``dec_imm[145]``
   * - TT
     - 80
     - 11.9 ps, ``dec_imm[71]`` setup
   * - FF
     - 69
     - 11.2 ps, ``dec_imm[71]`` setup

The cause is the detailed router. Routing the 1,365 tie nets, it also moved the wires of 606 start
nets in its repair windows, 16 of them nets of decode input ports, and the paths behind some decode
inputs got longer or shorter wires. Every change lies within 2% of the period (17.4 ps), the
tolerance that the record of release 1.2 allows, and the block's own timing at sign-off is judged
in ``signoff-spares``. The ports, pins and their shapes did not change.

Not done: the views were not checked at a top level, and no wire of a start net was held by the
router; holding them would need the start nets' wires made special for the route, as a metal-only fix
will need.
