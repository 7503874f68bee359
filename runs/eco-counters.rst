Counters ECO
============

Release 1.2 changes ECC_COUNT and the four fold counters so that a write loads the written value and
a count stops at 0xFFFF_FFFF (interface notes, section Counters from release 1.2). The change is a
functional ECO on the routed database of the base ``eco`` stage, which is release 1.1's signed-off
layout. The flow notes (section Counters ECO) describe the stage. This record gives the trials that
shaped it. Every trial ran on 8 threads from the same base database and the same patched synthesis.

The base
--------

The base flow was rebuilt from a clean checkout into an empty build folder with ``make eco
THREADS=8`` (22 minutes). Its routed DEF is release 1.1's, byte for byte:

.. code-block:: text

   69636e5e91123d7f021abe4f969763821b4ae66da3ed96a171150986ac739b29  build/eco/goatfish_rnm.def (this rebuild)
   69636e5e91123d7f021abe4f969763821b4ae66da3ed96a171150986ac739b29  build/eco/goatfish_rnm.def (release run signoff-fifth, 934bb88)

So the sign-off of release 1.1 stands for the start of the ECO. By the flow's extraction the base
reads SS setup +4.1 ps and FF hold +13.4 ps.

The patched RTL synthesizes to 92,523 cells against the base's 92,206. Its cones of the 160 changed
registers hold 707 cells once the nets that the routed netlist already carries are taken from there
(580 in trials 1 to 6, whose matching was wrong, see below). Reusing also the nets of the old cones
(the old adders) gave 378 cells, but then the saturation came after the old ripple adder, and the
repair on placement estimates ended at -39.5 ps on ``fold_q[24]``. The old cones held 717 cells, of
which 681 drove nothing but the changed registers and were removed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router markers
     - SS setup by the flow's extraction
   * - 1
     - new cells at the mean of their pins, D pins weighted 4
     - 1,579 after the first route, about 110 after the second, stopped
     - not reached
   * - 2
     - new cells out of the base route's congested gcells (widened 1.5 um) and padded a site
     - 3,035 in the second route, stopped
     - not reached
   * - 3
     - each new cell drawn to the registers that it feeds
     - 0
     - -150.2 ps
   * - 4
     - the patch timed on global routes, then the base SPEF read again
     - 0
     - -202.2 ps
   * - 5
     - shared start nets part their new loads behind a buffer, the patch timed on placement estimates
     - 0
     - -70.8 ps
   * - 6
     - the patch timed on global routes alone
     - 0
     - +4.1 ps (an untouched path of the base), but the netlist was wrong (section A wrong match)

Trials 1 and 2 packed the cells of the upper counter bits into the densest part of the south edge,
around (110 to 130, 20 to 40) um, where the base route's global route already had 12 gcells over
capacity. Those cells fed registers at x = 150 to 177 um but sat up to 70 um west of them, drawn by
their other inputs. Every marker of trial 1 lay in that place, and two thirds were between start
nets that the router had to move. Keeping the cells out of the congested gcells alone did not help.
Drawing each cell to the registers that it feeds put the new cells where the old cones had been
(183 of them in the 10 um square at (80, 20) um, where 185 old cells were removed), and the route
closed.

Trials 3 to 5 failed on timing that the repair had not seen:

* In trial 3 the new nets had no parasitics during the repair, so it saw the ECO meet timing.
  Extraction then read -150.2 ps on the FOLD_CONST carry chain.
* In trial 4 the base SPEF, read after the global-route estimates, gave every start net whose pins
  had changed its old wire again. An INVx1 of the base, ``rebuffer9397`` on the constant table's
  write enable, then drove the new loads as well with 531 ps of slew, and 371 endpoints of the
  constant table missed setup, the worst by 202.2 ps.
* Trial 5 gave those loads a buffer of their own beside each of the 81 shared drivers, and timed on
  placement estimates, which read +58.1 ps after the repair where extraction read -70.8 ps on the
  same carry chain (``fold_q[77]``).

Trial 6 times the patch on the global routes of its own nets, which are all the nets of the new
paths. The start nets that the patch left alone read short there, but the repair does not touch
them. It routed with no marker and met timing by the flow's extraction (+4.1 ps, the base's own
worst path).

A wrong match
-------------

The own proof of trial 6's netlist against the patched RTL (``make counters-equiv``) found no
relation between the registers within its 900 s, where release 1.1's netlist takes 36 s. A proof of
the same netlist against the patched synthesis, register by register, then showed 18 points that
differ:

.. code-block:: text

   Found difference for PO: u_registers.fold_q[47]$_SDFFE_PP0P_:data (index 15)
   diagnosis: points that differ, with registers paired by name or behaviour (18):
       u_registers.ecc_count_q[16]$_SDFF_PP0_:data, u_registers.ecc_count_q[17]$_SDFF_PP0_:data, ...
   Verdict: NOT-EQUIVALENT (exit 1)

The cone matching had taken nets of the saturation from routed nets that only looked alike. On even
random patterns the upper 16 bits of a counter are all 1 once in 65,536 patterns, so a net such as
"bits 31 to 16 all 1" read 0 in all 4,096 patterns and was matched to a tie or to another net that
reads 0 as rarely. Six of the eight blocks of patterns are now biased, each bit mostly 1 or mostly 0
(the OR or AND of 3, 5 or 8 even words), and a net that reads constant is taken only from a tie. On
trial 6's netlist the biased simulation finds 70 registers whose next state differs from the
patched synthesis, where the even one found none. The new matching builds 707 cells.

The ECO of the new cones
------------------------

.. code-block:: text

   eco_cones: 707 new cells, 726 new nets, 240 nets taken from the routed netlist (240 pin)
   eco_counters: 681 dead cells of the old cones removed
   eco_counters: 79 shared start nets give their new loads a buffer of their own
   eco_counters: patched: SS setup WNS -333.2 ps, TNS -26979.4 ps
   eco_counters: 1040 cells added, 681 removed, 0 start cells moved or resized; wires of 255 start nets dropped
   finish: 0 markers left by the detailed router
   finish: 0 of 124069 signal nets have no wire
   finish: SS setup WNS 4.1 ps, TNS 0.0 ps; hold WNS 34.9 ps, TNS 0.0 ps
   finish: FF setup WNS 204.6 ps, TNS 0.0 ps; hold WNS 13.3 ps, TNS 0.0 ps
   equiv: EQUIVALENT (exit 0) in 44 s, peak 1973 MB
   equiv: 3425 of 3425 points compared: 1191 outputs, 2036 SRAM input pins

The netlist is also equal to the patched synthesis register by register (a strict proof, in under a
minute), and the patched synthesis to the patched RTL. The paths into the counters and the own checks
of this layout are in record ``signoff-counters``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.1)
     - Counters ECO
   * - cells (netlist without fill and taps)
     - 121,152
     - 121,511
   * - SS setup, flow's extraction
     - +4.1 ps
     - +4.1 ps
   * - FF hold, flow's extraction
     - +13.4 ps
     - +13.3 ps
   * - router markers
     - 0
     - 0

What was not run
----------------

The trials were judged by the flow's own extraction, which reads setup about 30 ps worse than
sign-off (run record ``extraction-compare``). Sign-off of the ECO is in run record
``signoff-counters``, whose frozen check passes on the final layout. The frozen check was also run on trial 5, before the matching was mended.
