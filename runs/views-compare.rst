Hand-off views against the block
================================

Release run
-----------

At commit 934bb88 the release run of release 1.1 (``signoff-fifth``) built the views from a clean
checkout with ``make views`` on the ECO it had routed, after its ``make signoff`` had ended, and
``make check-views`` compared them with the block, with ``THREADS=8``. Every one of the 15 checks
passed, and ``make check-views-bad`` failed its bad copy on exactly its three faults. The tables are
read as in the first comparison below.

SS:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     204.6/204.5  171.2/171.2  472.3/471.4        410.0/410.1        2.75
dsp_*     1    1156  89.4/89.4    141.4/141.4  544.4/544.3        288.2/288.2        0.91
cmt_*     78   0     -47.5/-47.4  138.6/138.6  -                  -                  0.01
flush_*   21   0     0.8/0.8      157.9/157.9  -                  -                  0.00
ahb_*     52   34    257.3/257.3  6.5/6.4      281.5/281.3        179.9/180.1        0.37
scan_*    17   16    33.2/33.2    175.7/175.7  525.3/525.1        157.0/157.1        0.62
others    2    0     -20.2/-20.2  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

TT:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     144.9/144.9  132.0/132.0  341.5/341.2        297.3/297.5        1.79
dsp_*     1    1156  44.4/44.4    115.2/115.2  408.5/408.3        215.2/215.3        0.72
cmt_*     78   0     -51.0/-51.0  116.2/116.2  -                  -                  0.01
flush_*   21   0     -8.5/-8.5    125.7/125.7  -                  -                  0.01
ahb_*     52   34    176.5/176.5  9.8/9.8      198.4/198.3        131.5/131.6        0.21
scan_*    17   16    20.1/20.1    130.5/130.5  398.9/398.6        114.2/114.4        0.34
others    2    0     -29.4/-29.4  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

FF:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     123.3/123.3  109.0/109.0  265.9/265.7        232.0/232.1        1.77
dsp_*     1    1156  19.5/19.5    100.7/100.7  334.3/334.2        173.3/173.4        0.59
cmt_*     78   0     -48.4/-48.4  101.5/101.5  -                  -                  0.01
flush_*   21   0     -11.9/-11.9  105.9/105.9  -                  -                  0.01
ahb_*     52   34    131.6/131.6  14.1/14.1    150.9/150.8        103.5/103.6        0.15
scan_*    17   16    13.4/13.4    107.2/107.2  327.8/327.6        90.0/90.1          0.29
others    2    0     -30.6/-30.6  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

The largest difference of a port, 2.75 ps at SS in the ``dec_*`` group, lies within the check's
allowance of 5 ps pessimistic and 1 ps optimistic; which port it is was not read out.

Release 1.0 run
---------------

At commit 7594c33 the release run (``signoff-fourth``) built the views from a clean checkout with
``make views`` on the ECO it had routed, and ``make check-views`` compared them with the block,
with ``THREADS=4``, while sign-off ran beside them. Every one of the 15 checks passed. The tables
are read as in the first comparison below.

SS:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     211.2/211.2  167.0/167.0  467.3/466.8        405.9/406.1        3.05
dsp_*     1    1156  97.3/97.3    138.5/138.5  536.3/536.1        285.3/285.3        0.96
cmt_*     78   0     -45.0/-45.0  137.0/137.0  -                  -                  0.01
flush_*   21   0     0.7/0.7      153.6/153.6  -                  -                  0.01
ahb_*     52   34    255.6/255.6  6.5/6.5      281.0/280.8        179.8/180.0        0.36
scan_*    17   16    31.9/31.9    173.2/173.2  514.9/514.3        156.7/156.9        0.52
others    2    0     -33.5/-33.5  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

TT:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     160.2/160.2  129.1/129.1  337.8/337.5        294.0/294.1        1.99
dsp_*     1    1156  50.1/50.1    112.6/112.6  401.3/401.1        212.6/212.8        0.76
cmt_*     78   0     -47.9/-47.9  114.5/114.5  -                  -                  0.01
flush_*   21   0     -10.4/-10.4  121.8/121.8  -                  -                  0.01
ahb_*     52   34    175.4/175.4  9.8/9.8      197.9/197.8        131.7/131.8        0.20
scan_*    17   16    19.3/19.3    128.6/128.6  389.9/389.5        114.1/114.2        0.43
others    2    0     -36.9/-36.9  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

FF:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     137.4/137.2  106.4/106.4  262.7/262.5        229.1/229.3        1.97
dsp_*     1    1156  23.9/23.9    98.4/98.4    329.3/329.2        171.1/171.1        0.57
cmt_*     78   0     -45.9/-45.9  99.8/99.8    -                  -                  0.01
flush_*   21   0     -13.5/-13.5  104.2/104.2  -                  -                  0.01
ahb_*     52   34    130.9/130.9  14.2/14.2    150.5/150.5        103.8/103.9        0.15
scan_*    17   16    17.6/17.6    105.6/105.6  321.5/321.2        89.8/90.0          0.28
others    2    0     -31.3/-31.3  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

The largest difference of a port, 3.05 ps at SS in the ``dec_*`` group, lies within the check's
allowance of 5 ps pessimistic and 1 ps optimistic; which port it is was not read out. The rest of
this record after it is the first comparison, on an earlier layout.

First comparison
----------------

The views were built with ``make views`` from the ECO stage and compared once with ``make check-views``, at commit 4299963, with ``THREADS=4``. The stage's database, DEF and GDS were copied into the build folder from a finished build, whose finish log gives the figures of the ECO of the fourth routed pass (SS WNS +45.3 ps, hold +33.8 ps at SS and +15.2 ps at FF). Make was therefore given ``-o build/eco/goatfish_rnm.odb -o build/eco/goatfish_rnm.gds`` and rebuilt no stage. Both targets passed again at commit 6bc3c30, whose changes since are in comments and documents. Writing the views took about a minute, and each corner's block report about 5 s.

For each corner, ``scripts/block_timing.tcl`` timed the routed database with that corner and its SPEF alone, with every input launched at zero delay on its own clock and no clock uncertainty, and ``scripts/compare_views.py`` compared all 2,233 ports with the corner's Liberty view. The tables give the worst of each group in ps as view / block, and the largest difference of any one port. Setup and hold are at the port, relative to the clock edge at the clock pin; clock-to-output is at the port's load (4 fF, 10 fF on AHB). The ``others`` group holds the two resets, timed against their clocks.

SS:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     184.7/183.8  185.5/185.5  480.2/479.6        412.2/412.2        2.13
dsp_*     1    1156  66.0/66.0    139.0/139.0  561.3/561.4        312.2/312.3        0.89
cmt_*     78   0     -53.2/-53.2  142.2/142.2  -                  -                  0.01
flush_*   21   0     -23.8/-23.7  163.6/163.6  -                  -                  0.01
ahb_*     52   34    260.4/260.4  7.1/7.1      282.3/282.1        181.2/181.3        0.38
scan_*    17   16    64.5/64.5    193.3/193.3  556.7/556.2        156.8/156.9        0.74
others    2    0     -47.9/-47.9  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

TT:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     143.5/143.0  146.0/146.0  354.1/353.7        307.6/307.8        2.88
dsp_*     1    1156  26.2/26.2    116.2/116.2  429.0/429.2        235.5/235.6        0.44
cmt_*     78   0     -59.2/-59.2  123.1/123.1  -                  -                  0.01
flush_*   21   0     -29.8/-29.8  134.0/134.0  -                  -                  0.01
ahb_*     52   34    178.7/178.7  10.7/10.7    199.5/199.3        132.7/132.8        0.25
scan_*    17   16    35.4/35.4    144.9/144.9  428.3/428.3        114.4/114.5        0.31
others    2    0     -38.5/-38.5  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

FF:

========  ===  ====  ===========  ===========  =================  =================  =====
Group     In   Out   Setup        Hold         Clock-out, late    Clock-out, early   Diff
========  ===  ====  ===========  ===========  =================  =================  =====
dec_*     855  1     121.0/120.6  122.7/122.7  284.5/284.1        245.8/245.9        2.85
dsp_*     1    1156  5.2/5.2      105.8/105.8  355.7/355.7        191.4/191.5        0.53
cmt_*     78   0     -56.9/-56.9  111.4/111.4  -                  -                  0.01
flush_*   21   0     -33.6/-33.6  115.8/115.8  -                  -                  0.01
ahb_*     52   34    131.8/131.8  14.7/14.7    152.5/152.4        104.5/104.6        0.19
scan_*    17   16    20.1/20.1    118.1/118.1  357.8/357.6        90.4/90.6          0.43
others    2    0     -32.9/-32.9  -            -                  -                  0.00
========  ===  ====  ===========  ===========  =================  =================  =====

The first comparison failed on every output port. The timing model's clock-to-output arcs carry no derate, and their load axis is the driver's whole load, with the block's own wire given as the output pin's capacitance. Read at the port's load alone and without derates, the views were up to 88 ps short of the block's late arrival at SS (``scan_out[2]``, whose own wire is 19.1 fF against the port's 4 fF). The check now reads an output arc at the pin's capacitance plus the port's load and applies the SDC's derates (1.05 late, 0.95 early), as a top with the block's derates will:

==========================  ===============  ===============
SS, clock-out late / early  Before           After
==========================  ===============  ===============
dec_*                       456.6 / 433.3    480.2 / 412.2
dsp_*                       508.0 / 328.3    561.3 / 312.2
ahb_*                       265.7 / 176.9    282.3 / 181.2
scan_*                      517.8 / 153.7    556.7 / 156.8
block                       561.4 / 312.3    (unchanged)
largest port difference     87.7 ps          0.89 ps
==========================  ===============  ===============

The inputs matched from the start, except two. The views put 2.1 to 2.9 ps more setup on ``dec_imm[73]`` and ``dec_imm[82]`` than the block's own timing at every corner, with the same path and clock edge; the cause was not found. That side is safe, so the check allows 5 ps of pessimism and 1 ps of optimism.

.. code-block:: text

   compare_views: PASS: outline: SIZE 222.48 by 222.48 um against the die's box; the OVERLAP layer holds the die's 6-corner outline, 12374.3 um2 of notch
   compare_views: PASS: obstructions: M1 to M7 cover the L around the pins, nothing in the notch
   compare_views: PASS: pins: 2237 pins match the DEF in direction, use, layer and box, signal pins on the outline
   compare_views: PASS: supply pins: VDD POWER 41 shapes, 41 M7 straps in SPECIALNETS, VSS GROUND 42 shapes, 42 M7 straps in SPECIALNETS
   compare_views: PASS: SS timing: 2233 ports within 1.0 ps optimistic and 5.0 ps pessimistic
   compare_views: 15 passed, 0 failed

``make check-views-bad`` failed on exactly its three faults:

.. code-block:: text

   compare_views: FAIL: sdc shift: line 2: source is no SDC command; line 2: variable or file path: source /opt/signoff/sdc.tcl
   compare_views: FAIL: pin dsp_valid: LEF OUTPUT SIGNAL M5 (74.712, 0.0, 74.736, 0.096); DEF OUTPUT SIGNAL M5 (74.64, 0.0, 74.664, 0.096)
   compare_views: FAIL: SS dec_* setup: 1 ports off: dec_valid view 48.94 block 68.942
   views_bad: every broken rule was found

By hand, the check also failed on a missing SPEF, a block report cut short, a report line it could not read, a stray token in a Liberty file, a Liberty view without one pin, an unknown LEF statement, an obstruction on M8, an obstruction in the notch and an abstract without the overlap polygon.

Two further runs were made once and are not part of the check. A timing model written from the shift SDC at SS came within 0.42 ps of the functional view on every port. An FF view written in a session with SS loaded as well came out as the single-corner one and passed the check.

Not compared, or weak:

* The block's timing comes from the same timer that wrote the views, so the check shows that the views carry the block's timing, not that another timer agrees. OpenSTA on the delivered netlist and SS SPEF, run once by hand, read the hold slack of ``dec_valid`` 7.3 ps better (74.2 against 66.9 ps), from the early delay of one AO33x2.
* Arcs are compared only at the slews and loads of the block report (ideal edges at the ports, 4 and 10 fF). Minimum period, pulse width and clock insertion arcs, pin capacitances, limits and leakage are not compared.
* The GDS is checked only for its header, the SPEF files for theirs, and the netlist only for having no fill, decap or tap cell.
* All three SPEF files hold the kit's one typical RC model, so SS and FF carry no RC corner.
* The kit's technology LEF does not declare the ``OVERLAP`` layer, so a reader warns on it unless the chip's technology LEF declares it.
