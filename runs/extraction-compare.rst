Flow timing against sign-off timing
===================================

The finish stage (``flow/finish.tcl``) extracts the routed wires with the seven-layer rules, writes
one SPEF, reads it once with SS and FF loaded together, and times the design with the functional
SDC. Sign-off extracts the same DEF again with the kit's own rules and via resistances, and times
each corner in a session of its own. On the ECO of the release run (``signoff-fifth``, commit
934bb88) the two disagree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's extraction
     - Sign-off
   * - worst SS setup
     - +4.1 ps
     - +34.6 ps
   * - worst FF hold
     - +13.4 ps
     - +11.6 ps

Each timer finds the same worst setup path and the same worst hold path. The flow reads setup
30 ps worse, which is safe, and hold 1.8 ps better, which is not. This record times both paths
stage by stage and ends with the hold margin that an ECO repaired on the flow's numbers must keep.

Method
------

``scripts/path_timing.tcl`` runs in a session of the layout tool (``$(PNR)``, see the tool notes)
on ``build/eco/goatfish_rnm.odb``. Like the finish stage it sources ``flow/setup.tcl`` for the
libraries and the SDC, sets ``clock_tree_built``, reads the SDC again, propagates the clocks and
reads one SPEF for all loaded corners. It then reports the two paths with every pin, net, slew and
load, and writes every endpoint's slack. It was run in six ways, with SS and FF together or one of
them alone, and with the flow's SPEF (``build/eco/goatfish_rnm.spef``, written by the finish
stage) or sign-off's (``build/signoff/goatfish_rnm/parasitics/FF.spef``, which is the same file at
SS, TT and FF). ``scripts/compare_paths.py`` then lines the reports up pin by pin against
sign-off's own report of the path (``timing/func/FF/hold.rpt``, ``timing/func/SS/setup.rpt``) and
reads each net of the path from both SPEF files, and ``scripts/compare_slacks.py`` compares every
endpoint with sign-off's timing facts (``timing/func/FF/sta.tsv``). With the environment that the
Makefile exports (``make -n`` shows it), you get the finish stage's reading with::

   PATH_DB=build/eco/goatfish_rnm.odb PATH_SPEF=build/eco/goatfish_rnm.spef PATH_CORNERS="SS FF" \
   PATH_OUT=build/compare/flow \
   PATH_HOLD_FROM='u_free_list.g_bank[1].u_bank.free_register_q[7]$_SDFF_PP0_/CLK' \
   PATH_HOLD_TO='u_free_list.g_bank[1].u_bank.u_sram.u_macro/wdata_in[37]' \
   PATH_SETUP_FROM='u_map_table.g_entry[30].u_entry.tag[6]$_SDFF_PP0_/CLK' \
   PATH_SETUP_TO='u_dispatch_buffer.entry[0][1][31]$_DFFE_PP_/D' \
   $(PNR) scripts/path_timing.tcl

and the other readings change ``PATH_SPEF`` and ``PATH_CORNERS``.

.. list-table::
   :header-rows: 1

   * - Corners loaded
     - SPEF
     - Worst SS setup (ps)
     - Worst FF hold (ps)
   * - SS and FF (the finish stage)
     - flow
     - +4.10
     - +13.35
   * - FF alone, SS alone
     - flow
     - +4.10
     - +13.35
   * - SS and FF
     - sign-off
     - +34.11
     - +11.53
   * - FF alone, SS alone
     - sign-off
     - +34.11
     - +11.53
   * - sign-off's own timing
     - sign-off
     - +34.56
     - +11.55

Loading the corners together changes neither path. Changing the SPEF alone moves the flow's figures
to within 0.02 ps (hold) and 0.45 ps (setup) of sign-off's.

Worst FF hold path
------------------

The path runs from ``u_free_list.g_bank[1].u_bank.free_register_q[7]`` through an inverter, an
AO21 and an XOR into write-data pin ``wdata_in[37]`` of free-list bank 1. The capture clock reaches
the SRAM through its own buffer ``sram_clock15919``. Lines of the comparison, flow against the flow
with sign-off's SPEF, with sign-off's own arrival last:

.. code-block:: text

   compare_paths: launch u_free_list.g_bank[1].u_bank.free_register_q[7]$_SDFF_PP0_/CLK | wire | - | 0.56 / 0.55 | 132.12 / 129.40 | +2.73 | 129.3
   compare_paths: data u_free_list.g_bank[1].u_bank.u_sram.u_macro/wdata_in[37] | wire | - | 2.02 / 2.10 | 237.68 / 232.80 | +4.87 | 232.8
   compare_paths: capture u_free_list.g_bank[1].u_bank.u_sram.u_macro/wclk | wire | - | 5.47 / 5.56 | 170.70 / 167.54 | +3.16 | 167.5
   compare_paths: clock reconvergence pessimism | -4.38 / -4.26 | -0.11
   compare_paths: slack | 13.35 / 11.53 | +1.82

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - Flow
     - Flow timer, sign-off SPEF
     - Sign-off
     - Flow less sign-off SPEF
   * - launch clock at the register, cells / wires
     - 132.12 (94.01 / 38.12)
     - 129.40 (91.83 / 37.56)
     - 129.3
     - +2.73 (+2.18 / +0.55)
   * - clock to output and data, cells / wires
     - 105.55 (99.39 / 6.16)
     - 103.40 (97.21 / 6.20)
     - 103.5
     - +2.14 (+2.18 / -0.03)
   * - data arrival
     - 237.68
     - 232.80
     - 232.8
     - +4.87
   * - capture clock at the SRAM, cells / wires
     - 170.70 (113.82 / 56.88)
     - 167.54 (111.35 / 56.19)
     - 167.5
     - +3.16 (+2.47 / +0.69)
   * - clock uncertainty
     - 8.00
     - 8.00
     - 8.0
     - 0
   * - clock reconvergence pessimism removed
     - 4.38
     - 4.26
     - 4.3
     - +0.11
   * - SRAM hold time (typical-only view)
     - 50.00
     - 50.00
     - 50.0
     - 0
   * - slack
     - 13.35
     - 11.53
     - 11.55
     - +1.82

The flow is later at every stage, by 0.1 to 1.0 ps a cell, because every net of the path carries
more capacitance in the flow's extraction. Its launch clock and data are 4.87 ps later at the pin,
its capture clock 3.16 ps later at the SRAM, and the common root gives 0.11 ps more back, which
leaves hold 1.82 ps better. The wire delays themselves differ by less than 0.7 ps over the whole
path, and the extra load is felt in the cells that drive it.

Worst SS setup path
-------------------

The path runs from map-table tag ``u_map_table.g_entry[30].u_entry.tag[6]``, launched through the
entry's clock gate, over 18 levels and the 34 um net ``net30400`` across the free-list banks, to
dispatch-buffer entry ``u_dispatch_buffer.entry[0][1][31]``.

.. list-table::
   :header-rows: 1

   * - Stage (ps)
     - Flow
     - Flow timer, sign-off SPEF
     - Sign-off
     - Flow less sign-off SPEF
   * - launch clock at the register (through the clock gate), cells / wires
     - 254.68 (210.14 / 44.54)
     - 246.65 (203.31 / 43.34)
     - 246.6
     - +8.03 (+6.83 / +1.20)
   * - clock to output and data, cells / wires
     - 792.66 (738.77 / 53.89)
     - 763.78 (709.41 / 54.37)
     - 763.4
     - +28.88 (+29.36 / -0.48)
   * - data arrival
     - 1047.33
     - 1010.43
     - 1010.0
     - +36.90
   * - capture clock at the register, next edge
     - 1086.86
     - 1080.57
     - 1080.5
     - +6.29
   * - clock uncertainty
     - 26.00
     - 26.00
     - 26.0
     - 0
   * - clock reconvergence pessimism removed
     - 7.74
     - 7.45
     - 7.5
     - +0.28
   * - library setup time
     - 17.16
     - 17.48
     - 17.5
     - -0.32
   * - slack
     - 4.10
     - 34.11
     - 34.56
     - -30.01

Here the extra delay adds up along the 18 levels of the data path (+28.9 ps, nearly all in the
cells) and outweighs the later capture clock (+6.3 ps), so the flow reads setup 30 ps worse. The
sign-off column agrees with the flow's timer on sign-off's SPEF to 0.5 ps at each pin that both
report. Over the 90 endpoints that the flow reads under 50 ps of SS setup, the flow is 6 to 44 ps
worse than sign-off (28 ps on average), so the setup figure of the flow is safe everywhere that
it binds.

Parasitics
----------

Over the 111,296 nets with more than 0.05 fF in both files, the flow's extraction gives a total
capacitance 1.21 times sign-off's at the median (1.06 to 1.46 from the 5th to the 95th percentile,
275 pF against 245 pF in sum) and a resistance 0.98 times sign-off's. The flow counts more of the
capacitance to ground and less as coupling, and its seven-layer LEF gives the cuts no resistance,
while sign-off gives V1 to V3 17.2 ohm, V4 and V5 11.8 ohm and V6 8.2 ohm a cut. Some nets of the
two paths:

.. list-table::
   :header-rows: 1

   * - Net
     - Flow: total C, coupling C (fF), R (ohm)
     - Sign-off: total C, coupling C (fF), R (ohm)
   * - ``clknet_0_core_clk`` (tree root)
     - 28.68, 4.71, 3,790
     - 25.14, 11.35, 3,809
   * - ``clknet_leaf_4_core_clk`` (capture of the hold path)
     - 11.89, 2.95, 1,766
     - 10.19, 6.92, 1,785
   * - ``_014066_`` (hold path, QN of the launching register)
     - 4.32, 1.44, 889
     - 3.96, 2.45, 903
   * - ``_018768_`` (hold path, into the SRAM)
     - 2.71, 1.18, 325
     - 2.65, 1.89, 330
   * - ``net30400`` (setup path, across the banks)
     - 21.05, 8.77, 2,211
     - 20.17, 12.42, 2,231

Cause
-----

The difference is the extraction. The flow's extraction gives every net more capacitance than
sign-off's and slightly less resistance. The two rule files hold the same patterns for M1 to M7 (the
flow's seven-layer copy only drops those that involve M8 and M9), so the capacitance comes from how
the flow's extractor applies them, and the resistance from the cut values that only sign-off sets.
The other candidates were each ruled out by the sessions above:

* Derates: both read the same SDC (5% early and late on cells and nets, 10% on the SRAMs), and the
  flow's timer on sign-off's SPEF matches sign-off to 0.5 ps.
* SRAM views: both use the typical-only Liberty, with the same 50 ps hold time at the SRAM pin.
* Clock reconvergence pessimism: both remove it (4.4 and 4.3 ps on the hold path), and it differs
  only through the clock delays.
* Corners loaded together: FF or SS alone gives the same slacks as both together.

The remaining 0.02 ps (hold) and 0.45 ps (setup) between the flow's timer on sign-off's SPEF and
sign-off itself lie in the delay calculation. Far from the margin the two timers differ more on
some registers behind clock gates, by up to 22 ps at map-table entries with over 100 ps of hold.
Sign-off reads the sequential Liberty with the clock gates' arc conditions removed, which is the
likely cause and was not traced. Within 15 to 20 ps of flow hold the two timers agree to 0.9 ps on
the same SPEF.

Inputs
------

From the release run's build folder: ``build/eco/goatfish_rnm.odb`` and ``.spef``, ``build/tech7``
(rules and RC settings), and sign-off's ``parasitics/FF.spef`` and ``SS.spef``,
``parasitics/SS.tcl`` (its via resistances), ``timing/func/FF/hold.rpt``,
``timing/func/SS/setup.rpt``, ``timing/func/FF/sta.tsv``, ``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tcl``. Sign-off was not run, and its timing was only read. The SRAM paths
rest on typical-only Liberty and are estimates.

The hold margin for an ECO
--------------------------

An ECO that repairs hold on the flow's extraction leaves its repaired endpoints at the margin
``M`` by the flow. Sign-off then reads each endpoint lower by its gap ``g``, the flow's slack less
sign-off's. For sign-off to stay at or above the 15 ps that ``HOLD_MARGIN`` intends:

   M - g >= 15 ps for every endpoint that the repair can leave at M, so M >= 15 ps + max g.

The endpoints that a repair leaves at ``M`` are those under ``M`` before it. On the release's ECO
(``compare_slacks.py`` over all 33,013 FF hold endpoints):

.. code-block:: text

   compare_slacks: flow 15 to 20 ps, flow-signoff   4808  mean   +0.39  median   +0.36  p99   +1.05  max   +2.11  min   -0.60  flow above  99.1%
   compare_slacks: flow 20 to 25 ps, flow-signoff   2960  mean   +0.55  median   +0.49  p99   +2.31  max   +4.21  min   -8.54  flow above  93.9%

For every ``M`` from 16.5 to 21 ps the largest gap among the endpoints under ``M`` is 2.11 ps, at
checkpoint SRAM 3's ``wd_in[51]`` (flow 16.48 ps, sign-off 14.37 ps), so

   M >= 15 + 2.11 = 17.1 ps.

The endpoints that the flow reads at 16.5 ps or more all stay at 15.2 ps or more at sign-off, so
no endpoint above the margin breaks the rule either.

The margin covers the extraction gap and nothing else. It does not cover what the ECO's own routing
does after the repair, which took the release's worst endpoint from 32.8 to 13.4 ps (record
``eco-hold``), and it rests on the gaps of release 1.1's paths. Endpoints that the flow reads at 20
to 25 ps have gaps of up to 4.2 ps (SRAM inputs), and a repair that left such an endpoint at the
margin would need more. The counters ECO keeps 20 ps
(``COUNTERS_HOLD_MARGIN``), 2 ps more than this derivation needs.

An ECO repaired on the flow's numbers must therefore keep **18 ps** of hold margin, which is the
15 ps that sign-off must still read plus the 2.11 ps by which the flow's extraction reads hold above
sign-off's, rounded up to a whole picosecond.
