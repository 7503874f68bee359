Hold buffers of the base ECO
============================

The ECO stage (flow notes, section ECO) times the routed database on the flow's extraction and
repairs slew, then setup a few cells at a time, then hold with ``HOLD_MARGIN`` (15 ps) in hand,
before it routes the changed nets again. In the release run (``signoff-fifth``, commit 934bb88) it
put in 2,145 hold buffers and resized 135 cells, beside 8 buffers and 13 resized cells of the slew
repair and 4 resized cells of the setup repair. By the flow's extraction FF hold rose from +9.9 to
+13.4 ps, and SS setup fell from +10.5 to +4.1 ps. Sign-off read the ECO at +11.6 ps hold and
+34.6 ps setup.

This record sorts every new buffer by the endpoint that it protects, and shows what the ECO's
routing did to endpoints that it did not repair. It changes nothing in the layout.

Method
------

``scripts/eco_hold_buffers.py`` compares the netlists of ``build/final`` and ``build/eco``. The
cells new in the ECO whose names start with ``hold`` are the repair's buffers, 2,145 of them. It
follows each buffer's output through logic, but not through registers, to the sequential pins and
ports it reaches, and gives the buffer to the one of them with the least hold slack after the ECO.
2,028 buffers drive that pin directly. It then sorts the pins into classes by pin and unit, the
first matching rule winning: an SRAM input, an SI pin, a synchronizer or reset synchronizer stage,
a counter, then by unit.

Each buffer's delay is its early arrival at Y less that at A, rise and fall averaged, at FF on the
ECO's own extraction, from ``scripts/buffer_delays.tcl`` in a session of the layout tool. The hold
slack of every endpoint before and after comes from ``scripts/path_timing.tcl`` on the final and
ECO databases with their own SPEF, SS and FF loaded as in the finish stage, and sign-off's slack
from its FF timing facts (``build/signoff/goatfish_rnm/timing/func/FF/sta.tsv``). With the
environment that the Makefile exports, and the endpoint slacks of both databases written by
``scripts/path_timing.tcl`` (record ``extraction-compare``, section Method) into
``build/compare/final`` and ``build/compare/flow``, you repeat the classification with::

   python3 scripts/eco_hold_buffers.py --before build/final/goatfish_rnm.v \
       --after build/eco/goatfish_rnm.v --names build/compare/hold_buffers.txt
   BUF_DB=build/eco/goatfish_rnm.odb BUF_SPEF=build/eco/goatfish_rnm.spef \
       BUF_LIST=build/compare/hold_buffers.txt BUF_OUT=build/compare/hold_buffer_delays.tsv \
       $(PNR) scripts/buffer_delays.tcl
   python3 scripts/eco_hold_buffers.py --before build/final/goatfish_rnm.v \
       --after build/eco/goatfish_rnm.v --delays build/compare/hold_buffer_delays.tsv \
       --slack-before build/compare/final/hold_ends.tsv --slack-after build/compare/flow/hold_ends.tsv \
       --signoff build/signoff/goatfish_rnm/timing/func/FF/sta.tsv --list build/compare/hold_buffers.tsv

.. code-block:: text

   eco_hold_buffers: 2145 new cells named hold*, 8 other new cells, 0 removed, 151 resized
   eco_hold_buffers: 2028 of 2145 buffers drive their endpoint directly
   eco_hold_buffers: scan inputs (SI) | 1870 | 1870 | 1 | 11.8, 22031 | 11.0, 15.6 | 22.7, 27.5 | 23.2 | +11.9
   eco_hold_buffers: 2145 buffers classified

Buffers by endpoint
-------------------

Slacks are FF hold in ps. "Before" and "after" are the flow's extraction on the final and ECO
databases, "sign-off" is the ECO as signed off. The delay is the buffers' own cell delay at FF.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Buffers
     - Delay, mean (ps)
     - Delay, sum (ns)
     - Before, min / mean
     - After, min / mean
     - Sign-off, min
   * - scan inputs (SI pins)
     - 1,870
     - 11.8
     - 22.0
     - 11.0 / 15.6
     - 22.7 / 27.5
     - 23.2
   * - SRAM inputs (92 checkpoint, 28 free-list bank, 10 history)
     - 130
     - 12.6
     - 1.6
     - 13.1 / 21.4
     - 20.9 / 32.5
     - 20.4
   * - decode buffer
     - 49
     - 9.9
     - 0.5
     - 16.6 / 20.7
     - 25.9 / 30.2
     - 25.5
   * - free-list registers (35 commit registers, 5 commit valid, 2 in banks)
     - 42
     - 10.0
     - 0.4
     - 14.3 / 17.3
     - 24.4 / 26.7
     - 22.6
   * - checkpoint staging
     - 33
     - 12.2
     - 0.4
     - 13.7 / 19.7
     - 25.6 / 31.6
     - 24.6
   * - recovery
     - 12
     - 10.1
     - 0.1
     - 9.9 / 15.1
     - 22.0 / 24.8
     - 21.7
   * - AHB registers (fabric write data)
     - 3
     - 9.7
     - 0.03
     - 13.1 / 13.9
     - 22.6 / 23.5
     - 23.4
   * - dispatch buffer
     - 1
     - 12.7
     - 0.01
     - 26.6 / 26.6
     - 26.6 / 26.6
     - 26.1
   * - others (4 stage F registers, 1 history register)
     - 5
     - 10.5
     - 0.05
     - 17.3 / 19.2
     - 27.3 / 29.3
     - 26.9
   * - synchronizers, counters, map table, output ports
     - 0
     - -
     - -
     - -
     - -
     - -
   * - all
     - 2,145
     - 11.7
     - 25.2
     -
     -
     -

Almost every buffer stands alone in front of one pin (2,138 BUFx2 and 7 BUFx4) and adds about
one BUFx2 delay at FF, 9 to 13 ps, so the protected endpoints gained 11.9 ps on average at the SI
pins and 11.1 ps at the SRAM inputs. Nearly nine in ten buffers sit on an SI pin, where a flop's QN
drives the next flop of its chain with almost no wire between. The SRAM inputs come next. Their
hold is 50 ps in the SRAM's typical-only view, so those figures are estimates. No synchronizer,
counter or map-table register got a buffer. The 135 resized cells are 121 hold buffers of the
route stage and 14 port buffers, each taken from BUFx2 to BUFx4.

Before the ECO, 203 endpoints were under 15 ps by the flow's extraction, the same count that the
repair started from. The repair buffered 197 of them, 1,527 endpoints between 15 and 16 ps, and
421 above 16 ps (126 of them SRAM inputs at a mean of 21 ps). The repair times the design as its
slew and setup steps and its own buffers leave it, with the nets that it changes estimated from
global routes, so its list is longer than the extracted slacks before the ECO call for. Which of
these moved each endpoint was not traced. The buffered endpoints lost 24 ps of SS setup on average,
and every one of them kept at least 98.8 ps.

Routing after the repair
------------------------

The ECO's worst endpoints afterwards are ones that it did not buffer. Eleven endpoints lost more
than 10 ps of hold between the final and the ECO databases, none of them buffered, and six of
them are free-list bank inputs under the crowded M6 of the banks (record ``route-congestion``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before (ps)
     - After (ps)
     - Sign-off (ps)
     - What changed
   * - ``u_free_list.g_bank[1]`` SRAM ``wdata_in[37]``
     - 32.8
     - 13.4
     - 11.6
     - net ``_018768_`` routed again, 62.2 um before and 12.4 um after, though the ECO changed
       neither its pins nor its cells, on the release's worst hold path
   * - ``u_free_list.g_bank[5]`` SRAM ``wdata_in[30]``
     - 56.1
     - 14.4
     - 22.4
     - the slew repair took its driver from AO332x1 to AO332x2 (SLVT), and with its new route the
       net's load fell from 24.2 to 12.0 fF
   * - ``u_free_list.g_bank[1]`` SRAM ``wdata_in[24]``
     - 64.1
     - 25.2
     - 31.4
     - not traced

Setup went the same way. The release's worst setup path (map-table tag to dispatch-buffer entry,
``u_dispatch_buffer.entry[0][1][31]``) had 33.4 ps before the ECO and 4.1 ps after, because net
``net30400``, which crosses the free-list banks at y = 96.9 um and which the ECO did not change,
was routed again over 111.5 um instead of 85.7 um. The worst setup endpoint before the ECO rose
from 10.5 to 96.2 ps in it.

The 15 ps margin once wires are extracted
-----------------------------------------

``HOLD_MARGIN`` covers the difference between estimated and extracted wires and the 4 to 6 ps by
which hold inside the block reads worse in flat timing at the top (flow notes, section Clock tree).
The ECO repairs on the flow's extraction of the routed wires, so for the nets that it does not
change the first part no longer applies. The 15 ps must then cover three things:

* the 4 to 6 ps of flat timing at the top,
* the amount by which sign-off's extraction reads hold lower than the flow's, up to 2.1 ps at the
  endpoints near the margin (record ``extraction-compare``),
* the changes of the ECO's own routing, because its new nets are timed on estimates until they are
  routed and the router also routes neighbouring nets again.

The release run shows the last item to be open. The ECO's routing took the worst endpoint from
32.8 to 13.4 ps after the repair had finished, a drop larger than the margin itself, so the slack
after the ECO's routing must be checked and, where it falls under the margin, repaired in a second
pass. At the signed-off +11.6 ps, 5.6 to 7.6 ps would be left once the block is timed
flat at the top.

Inputs and limits
-----------------

From the release run's build folder: ``build/final/goatfish_rnm.v``, ``.odb`` and ``.spef``,
``build/eco/goatfish_rnm.v``, ``.odb``, ``.spef`` and ``.def``, ``build/final/goatfish_rnm.def``,
``build/eco/route/eco.log``, and sign-off's ``timing/func/FF/sta.tsv``. The buffer delays and all
flow slacks were computed here from those files, and no stage was run again. A buffer that feeds
logic is given to the tightest endpoint of its cone after the ECO, which need not be the one that
the repair aimed at. The SRAM input figures rest on the SRAMs' typical-only Liberty and are estimates.
