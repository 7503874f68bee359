Integration notes
=================

``goatfish_rnm`` is a flat hardened block in the shape of an L, on ASAP7 cut to seven metal layers, and you place it in the core with decode's micro-op queue in its notch. These notes give what you need to place, connect, time, power and test it. The ports and their rules are in the Goatfish-RNM interface, and the floorplan and budgets in the Goatfish-RNM specification.

The figures of the layout come from ``make integration-figures``, which writes ``build/integration/figures.txt`` from the signed-off stage (``SIGNOFF_STAGE``, by default ``eco``) and from a sign-off folder with the static IR output (``SIGNOFF_OUT``, by default the folder that ``make signoff-base`` writes). The figures given here were made on stage ``eco`` of the release run ``signoff-fifth`` (commit 934bb88, release 1.1), with the power and IR output of that run's ``signoff run``. Every table that holds such a figure says so in its title. Figures without that mark are set by the constraints or the specification and do not change with the layout.

Changes in release 1.6
----------------------

Release 1.6 is release 1.5's layout with one assertion of the RTL corrected. The free list's pool-bound assertion failed in simulation when a checkpoint restore was abandoned for an older checkpoint flush in its second cycle, which the Goatfish-RNM interface allows (section Flush and restore). Nothing that you integrate against changes:

- The netlist, the GDS, the DEF, every mask and the views are release 1.5's. The synthesis of release 1.6's RTL equals release 1.5's netlist byte for byte, and release 1.5's synthesis is proved equal to release 1.6's RTL.
- If you simulate the block's RTL in the core, take release 1.6's sources (``make restore-src`` writes them to ``build/restore/src``). With release 1.5's sources the pool-bound assertion fails on that flush sequence.

Changes in release 1.5
----------------------

Release 1.5 changes when one kind of group is renamed, by a functional ECO on release 1.4's layout. A group whose add immediates fold no longer waits for a free-list head that it does not use (Goatfish-RNM interface, section Bank stall from release 1.5). What you integrate against changes as follows:

- The ports, the pin shapes, the pin order, the outline and the clock tree are release 1.4's, and so is every cell with its place, apart from 203 DECAP fill cells taken out (sign-off's ``[frozen]`` table of ``signoff/goatfish_rnm_stall.toml``). The fix adds 57 cells near register I and the stall logic (``eco_stall_*``, ``rebuffer1`` to ``rebuffer14`` and ``remap16`` to ``remap20``), so the netlist, the GDS and every mask differ from release 1.4's.
- The views come from release 1.5's stage and pass ``make check-views``. Their port timing was not compared with release 1.4's. Sign-off's port figures of ``core_clk`` at SS moved by at most 1.4 ps (decode inputs +54.3 ps against +55.6 ps, dispatch outputs +100.2 ps against +98.9 ps, run record ``signoff-stall``).
- Power (241.29 mW), leakage and IR drop (1.84%) are those of release 1.4 within 0.03 mW, and remain estimates.
- All 1,448 spares that release 1.4 left stay tied and open, and every kind still has a spare within 25 um of every standard cell.

Changes in release 1.4
----------------------

Release 1.4 changes one register's behaviour by a metal-only fix on release 1.3's layout. A write to ECC_INJECT with bit 8 set and a bit number above 45 now gets ERROR and changes nothing (Goatfish-RNM interface, section ECC_INJECT from release 1.4). Nothing else that you integrate against changes:

- The ports, the pin shapes, the pin order, the outline, the clock tree and every cell of release 1.3 with its place, fill included, are unchanged (sign-off's ``[frozen]`` table of ``signoff/goatfish_rnm_inject.toml``, with ``base_layers``). The LEF abstract and both SDC files of the views are those of release 1.3 byte for byte.
- The fix takes eight spare cells of release 1.3 in two clusters near the AHB registers (``spare_x56y33_*`` and ``spare_x79y34_*``, listed in run record ``eco-inject``) and joins them by wires on M2 and M3 alone. Only the masks of V1, M2, V2 and M3 differ from release 1.3's. The netlist names the same cells as before, with those eight spares connected and their eight tie cells driving nothing.
- The port timing of the Liberty views changed by at most 0.83 ps, on the setup of ``dec_ctrl[19]`` at SS, whose distribution net runs beside the new wires (run record ``views-inject``). You can keep the timing of release 1.3, or take the views of release 1.4. Sign-off's own port figures of ``core_clk`` at SS moved by 1.5 to 1.8 ps, because its budgets took another register's clock pin for reference, with the mean clock arrival the same within 0.001 ps (run record ``signoff-inject``).
- The other 1,448 spares stay tied and open, and every kind still has a spare within 25 um of every standard cell (spare check with the fix's list).

Changes in release 1.3
----------------------

Release 1.3 adds spare cells and DECAP fill to release 1.2's layout for tape-out (Goatfish-RNM specification, section ECO readiness). Little that you integrate against changes:

- The ports, the pin shapes, the pin order, the outline, the clock tree and the place of every cell of release 1.2 are unchanged (sign-off's ``[frozen]`` table of ``signoff/goatfish_rnm_spares.toml``). The supply straps are the same.
- Setup and hold of the block at sign-off are those of release 1.2 within 2% of the period (run record ``signoff-spares``). The port timing of the views changed by at most 12.6 ps, on the setup of ``dec_imm[71]`` at SS, and by more than 1 ps in 110 of 6,520 tables, because the router moved the wires of 606 nets beside the new tie nets (run record ``views-spares``). Time the decode inputs on the views of release 1.3.
- The netlist gains 1,456 spare cells and their 1,365 tie cells, all named ``spare_*``, in 91 clusters. Their inputs are tied low, their outputs are open, and the 91 spare ``SDFHx1`` are in no scan chain and on no clock (``figures.txt`` and the scan chains are otherwise as before). Treat them as part of the block. A later metal-only fix may wire some of them in, and comes with its own views.
- The GDS and DEF hold 55,900 DECAP cells in the row gaps, about 158 pF between ``VDD`` and ``VSS`` (an estimate). They are physical cells only, so the netlist and the Liberty views leave them out, as they leave out fill and tap cells.
- ``make integration-figures SIGNOFF_STAGE=spares`` on release 1.3, with the output of its sign-off run ``signoff-spares``, gives the figures of the tables below within 1 ps for every clock insertion and skew, 0.1 mA for every strap current and 0.1 mW for the total power. The tables keep the figures of release 1.1.
- Leakage rises by the spares' own leakage, from 3.366 to 3.368 mW at TT by sign-off's power check. The kit has no Liberty model of the DECAP cells, so no power figure counts their leakage.

Outline and pins
----------------

The block is a square box of 222.48 um with its north-east quarter removed (Goatfish-RNM specification, section Floorplan). The box and the quadrant are fixed, so a new netlist never moves the outline, the pins or the straps.

.. list-table:: Corners of the L, in um from the block's origin (stage eco of the release run, make integration-figures)
   :header-rows: 1

   * - Corner
     - x
     - y
   * - 1 (south-west)
     - 0.00
     - 0.00
   * - 2 (north-west)
     - 0.00
     - 222.48
   * - 3
     - 111.24
     - 222.48
   * - 4 (notch corner)
     - 111.24
     - 111.24
   * - 5
     - 222.48
     - 111.24
   * - 6 (south-east)
     - 222.48
     - 0.00

The notch is the square from (111.24, 111.24) to (222.48, 222.48). The L covers 37,123 um\ :sup:`2` of the 49,497 um\ :sup:`2` box. The die of the layout is the six-corner polygon itself, so no row, cell, strap or wire of the block lies in the notch, and the abstract obstructs M1 to M7 over the L only. The pin shapes on the two notch edges end at the edge and lie inside the L. You can therefore use every layer in the notch, keeping the usual spacing to those pins. The block has no shape on M8, M9, V7 or V8 in its routed DEF or GDS, so you can route over it on M8 and above, and its supply straps take 1.9% of the M6 tracks and 11.6% of the M7 tracks over the L, against limits of 12% and 20% (``make check-stack`` in the release run ``signoff-fifth``, commit 934bb88).

.. list-table:: Signal pins by edge and layer (stage eco of the release run, make integration-figures)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 222
     - ``ahb_*``, ``cmt_*``, ``flush_*``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``, ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
   * - south
     - M5
     - 1,157
     - every ``dsp_*`` port, ``dsp_ready`` among them
   * - notch, west-facing
     - M4
     - 368
     - ``dec_valid``, ``dec_ready`` and decode slots 0 to 2 (for example ``dec_imm[0:191]``, ``dec_ctrl[0:71]``)
   * - notch, north-facing
     - M5
     - 488
     - decode slots 3 to 6 (for example ``dec_imm[192:447]``, ``dec_ctrl[72:167]``)

No signal pin lies on another edge, and the 2,235 signal pins are all on M4 and M5. The order along each edge follows the slot order of the packed buses, and ``dec_valid`` and ``dec_ready`` stand nearest the notch corner, with the first pin about 4.3 um from it on both notch edges. The west pins all lie in the south-west quadrant. ``figures.txt`` lists every bus on each edge. The supply pins are the block's M7 straps, 0.16 um wide: 41 of ``VDD`` and 42 of ``VSS``.

Clocks
------

``core_clk`` (870 ps) and ``fabric_clk`` (2.5 ns) are asynchronous to each other. Every crossing is synchronized inside the block and bounded to 870 ps by ``set_max_delay`` in the constraints, so the chip needs no exception of its own between the two clocks.

The insertion delay of a clock pin below is its latency from the block's clock port, taken midway between the early and late arrival so that the block's derates drop out. Each corner was timed in a session with that corner's Liberty and SPEF alone.

.. list-table:: Clock insertion delay at the registers in ps (stage eco of the release run, make integration-figures)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - ``core_clk``
     - SS
     - 14,973
     - 228.4
     - 237.6
     - 255.7
     - 27.4
   * - ``core_clk``
     - TT
     - 14,973
     - 170.1
     - 178.6
     - 192.5
     - 22.4
   * - ``core_clk``
     - FF
     - 14,973
     - 136.7
     - 145.8
     - 157.4
     - 20.8
   * - ``fabric_clk``
     - SS
     - 86
     - 72.0
     - 72.8
     - 73.9
     - 1.9
   * - ``fabric_clk``
     - TT
     - 86
     - 53.2
     - 54.3
     - 55.3
     - 2.1
   * - ``fabric_clk``
     - FF
     - 86
     - 42.6
     - 43.9
     - 44.8
     - 2.2

The 24 SRAMs are clocked by ``core_clk`` alone, each through a buffer at its clock pin, fed from the net that feeds the nearest leaf buffer of the register tree, two SRAMs to a net at most. Their clock pins are reached 15.5 to 49.0 ps after the registers' mean at SS.

.. list-table:: Clock insertion delay of ``core_clk`` at the SRAM clock pins in ps (stage eco of the release run, make integration-figures)
   :header-rows: 1

   * - Corner
     - Min
     - Mean
     - Max
     - Min and max less the registers' mean
   * - SS
     - 253.1
     - 265.1
     - 286.6
     - +15.5 to +49.0
   * - TT
     - 188.1
     - 198.9
     - 212.7
     - +9.5 to +34.0
   * - FF
     - 151.9
     - 162.0
     - 174.0
     - +6.1 to +28.2

The port delays of the hand-off SDC count from the clock pin of one reference register of each clock (``-reference_pin``), which on stage eco of the release run is ``u_registers.value_low_q[167]$_SDFFE_PP0P_/CLK`` on ``core_clk`` and ``u_ahb_fabric.error_first_q$_DFF_P_/CLK`` on ``fabric_clk``. The port budgets therefore assume no skew between the registers of your units at the other end of a port and this reference register. Any skew that your clock tree leaves between them comes out of the budget. The spread of the block's own registers around the reference is timed inside the block and is part of its views, so you do not budget it again. Balance your tree against the reference arrival below as the block's insertion delay.

.. list-table:: Reference registers of the port budgets in ps (stage eco of the release run, make integration-figures)
   :header-rows: 1

   * - Clock
     - Corner
     - Reference arrival
     - Reference less the mean
     - Registers from the reference
   * - ``core_clk``
     - SS
     - 240.3
     - +2.7
     - -11.9 to +15.5
   * - ``core_clk``
     - TT
     - 180.4
     - +1.8
     - -10.2 to +12.2
   * - ``core_clk``
     - FF
     - 146.6
     - +0.9
     - -9.9 to +10.8
   * - ``fabric_clk``
     - SS
     - 72.3
     - -0.5
     - -0.3 to +1.6
   * - ``fabric_clk``
     - TT
     - 53.8
     - -0.5
     - -0.6 to +1.5
   * - ``fabric_clk``
     - FF
     - 43.4
     - -0.5
     - -0.8 to +1.5

Note that the ``core_clk`` reference lies 1 to 3 ps after the registers' mean on the extracted wires, because ``make views`` chooses it before any SPEF is read. On stage eco of the release run the skew limit of the block's clock tree (30 ps between any two registers of a clock) holds at every corner: 27.4 ps at SS, 22.4 ps at TT and 20.8 ps at FF for ``core_clk``.

Port budgets
------------

Input and output delays count from the reference register of the port's clock, as given above. The budgets are the time outside the block (Goatfish-RNM specification, section Budgets). Every input is driven by a ``BUFx4_ASAP7_75t_L`` (LVT) in the constraints, and every output drives 4 fF, or 10 fF on the AHB-Lite outputs. The minimum delay of every port is 0 ps, against which hold is checked.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Load
   * - decode inputs (``dec_*`` in)
     - ``core_clk``
     - 350 ps
     -
   * - ``dec_ready``
     - ``core_clk``
     - 435 ps
     - 4 fF
   * - dispatch outputs (``dsp_*`` out)
     - ``core_clk``
     - 435 ps
     - 4 fF
   * - ``dsp_ready``
     - ``core_clk``
     - 350 ps
     -
   * - commit (``cmt_*``)
     - ``core_clk``
     - 390 ps
     -
   * - flush (``flush_*``)
     - ``core_clk``
     - 470 ps
     -
   * - AHB-Lite inputs (``ahb_*`` in)
     - ``fabric_clk``
     - 1.0 ns
     -
   * - AHB-Lite outputs (``ahb_*`` out)
     - ``fabric_clk``
     - 1.0 ns
     - 10 fF
   * - ``scan_en``, ``scan_in[0:14]``
     - ``core_clk``
     - 350 ps (3.0 ns in shift)
     -
   * - ``scan_out[0:14]``
     - ``core_clk``
     - 435 ps (3.0 ns in shift)
     - 4 fF
   * - ``scan_in[15]``
     - ``fabric_clk``
     - 350 ps (3.0 ns in shift)
     -
   * - ``scan_out[15]``
     - ``fabric_clk``
     - 435 ps (3.0 ns in shift)
     - 4 fF
   * - ``core_rst_n``, ``fabric_rst_n``
     - own clock
     - 870 ps to the reset synchronizer, without clock latency
     -

The block is signed off with 26 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation on cells and wires, and the SRAMs are derated by 10%. Add your own clock uncertainty at the top. Every input goes into a register and every output leaves one, except ``dsp_ready``, ``dsp_valid`` and the raw ``flush_valid`` into the ``dec_ready`` flop. ``dsp_valid`` is the AND of two flops.

Resets
------

Each reset is active low, asserted asynchronously into a two-flop synchronizer on its own clock and released through it. Every other flop of the domain resets synchronously. When each clock must run is given in the Goatfish-RNM interface, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum assertion
     - Leaves reset
   * - ``core_rst_n``
     - ``core_clk``
     - 4 cycles (3.48 ns)
     - at the second rising edge of ``core_clk`` after ``core_rst_n`` rises, then 36 cycles of free-list initialization with ``dec_ready`` low, until STATUS.ready rises
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 4 cycles (10 ns)
     - at the second rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises, and the first transfer may start in the next cycle

The minimum lengths are derived in the Goatfish-RNM specification (section AHB-Lite target and registers). Each reset can be asserted alone, at any time, for any length at or above its minimum (Goatfish-RNM interface, section Resets).

.. list-table:: One reset asserted alone, as seen at the ports
   :header-rows: 1

   * - Reset
     - Ports of its own domain
     - Ports of the other domain
   * - ``core_rst_n``
     - From the first ``core_clk`` edge after it falls, ``dec_ready``, ``dsp_valid`` and ``dsp_const_valid`` are low. Decode, commit and flush must be idle from the assertion until ``dec_ready`` first rises, and inputs on them meanwhile are ignored, except that ``dec_ready`` stays low while ``flush_valid`` is high. The SRAM contents are kept but never read before they are written.
     - The AHB-Lite bus keeps working. Every transfer gets ERROR until the fabric side has seen the core ready, up to four ``fabric_clk`` cycles after STATUS.ready rises. A transfer that was waiting for the core ends with ERROR, and one that the core had already answered may end with OKAY, a read then returning the value from before the reset.
   * - ``fabric_rst_n``
     - From the first ``fabric_clk`` edge after it falls, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and ``ahb_hrdata`` is 0, and every address phase is ignored.
     - Decode, dispatch, commit, flush and ``dsp_const_*`` go on undisturbed. A write that has reached the core half is performed as issued, with its held address and data, or not at all.

Both resets together leave the block as after power-up.

Power
-----

The grid ties the cells' rails to M7 straps over the whole L, with M5 and M6 straps over the SRAMs. The M7 straps are the block's supply pins, and your grid must meet them there. The static drop of 3% per rail is counted from the M7 straps down to the cells, and the drop in your grid above them belongs to the chip (Goatfish-RNM specification, section Clocking, test and power). Sign-off's static IR analysis therefore holds every strap at the ideal supply.

.. list-table:: Power on sign-off's workload at TT, functional mode (stage eco of the release run, its sign-off, make integration-figures)
   :header-rows: 1

   * - Figure
     - Value
   * - total power
     - 241.2 mW
   * - SRAMs
     - 174.3 mW
   * - clock network
     - 10.5 mW
   * - leakage
     - 3.4 mW

.. list-table:: Strap currents and the block's share of the static drop (stage eco of the release run, its sign-off, make integration-figures)
   :header-rows: 1

   * - Net
     - Straps
     - Current
     - Largest strap
     - Mean strap
     - Drop from the straps
     - Left of 3%
   * - ``VDD``
     - 41
     - 344.6 mA
     - 62.7 mA (x = 48.98 um)
     - 8.40 mA
     - 1.84% (12.9 mV)
     - 1.16%
   * - ``VSS``
     - 42
     - 344.6 mA
     - 49.5 mA (x = 63.06 um)
     - 8.20 mA
     - 1.75% (12.2 mV)
     - 1.25%

A strap's current is the current that enters it from the stack below, summed over its length. The largest currents are on the straps over the two columns of free-list banks (``VDD`` at x = 48.98 and 60.24 um, ``VSS`` at x = 46.16, 51.79 and 63.06 um), and most straps over the logic carry 2 to 17 mA. ``figures.txt`` lists every strap with its position and current. Your grid must carry these currents to the straps within the chip's own drop budget.

Hand-off views
--------------

``make views`` writes the views of the routed block, from the ECO stage, into ``build/views``. A view is written again only when the content of one of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``goatfish_rnm.gds``
     - the routed layout with the kit's cells merged in
   * - ``goatfish_rnm.v``
     - routed netlist without fill, decap and tap cells
   * - ``goatfish_rnm.lef``
     - abstract with the L outline, the pins, and obstructions on M1 to M7
   * - ``goatfish_rnm.sdc``, ``goatfish_rnm_shift.sdc``
     - constraints of the functional and the shift mode
   * - ``goatfish_rnm_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode at each corner
   * - ``goatfish_rnm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted wires of the block

The abstract's ``SIZE`` is the 222.48 um box. The L itself is a polygon on the ``OVERLAP`` layer, and each of M1 to M7 is obstructed over the L and nowhere in the notch, with the pin shapes cut out. The 2,235 signal pins lie on their edges as in the routed DEF (590 on M4, 1,645 on M5), and the supply pins are the M7 straps, ``USE POWER`` and ``USE GROUND``. The kit's technology LEF has its ``OVERLAP`` layer commented out, so your technology LEF must declare it (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``) for a tool to take the L from the abstract. The polygon stands last among the obstructions, because OpenROAD drops the rest of the section after a layer that it does not know. Without the layer, the metal obstructions still keep every layer free in the notch.

The kit's extraction rules hold a single typical model, and neither they nor the design rule manual give RC corners. The three SPEF files therefore carry the same RC, and SS, TT and FF differ only in the cells. Add your own margin on the wires if your sign-off asks for maximum RC at SS and minimum RC at FF.

The SDC files hold the constraints as the layout tool reads them after the clock tree, with every value written out and without the helper file that the sources use. Port delays count from the clock pin of one register near the mean clock arrival at all three corners (``-reference_pin``), so that the port budgets hold at every corner. The section Clocks gives that register and its arrival. Reading them therefore needs the block's netlist. The driving cells name no library.

Each Liberty view is written in a session with its corner alone, because with several corners loaded a fast view can take the slow clock-to-output and hide hold at the top, and from the functional SDC without ``set_driving_cell``, because the model would otherwise count the port driver into every arc. The setup and hold arcs include the block's on-chip variation derates but no clock uncertainty. The clock-to-output arcs carry neither, and their tables count the output pin's own wire, given as the pin's capacitance, plus your load. Give the instance the block's derates at the top (0.95 early and 1.05 late on cell delays), so that its outputs read as in the block's own timing, and your own clock uncertainty. The resets have a setup arc against their clock and no hold arc, where the block's SDC bounds them by ``set_max_delay`` without clock latency. ``scan_en`` has no arc, as both modes hold it constant. The SRAM timing rests on the kit's typical-only models with a 10% derate, so every arc that depends on the SRAMs is an estimate.

``make check-views`` times every port of the routed block at each corner alone with its SPEF and compares the views with it, and compares the abstract with the routed DEF (run ``views-compare``).

The Liberty format holds one mode, so the timing views give the functional mode. Shift needs no view of its own, because the scan flops' checks on D and SI do not depend on ``scan_en``. A model written once from the shift SDC at SS came within 0.42 ps of the functional view on every port. Time shift at the top with the functional views under your shift constraints, and the block side with ``goatfish_rnm_shift.sdc``.

Scan
----

The block has full scan in 16 chains of SDFH flops. Chain 15 holds the ``fabric_clk`` flops and chains 0 to 14 the ``core_clk`` flops, so no chain mixes the clocks. Only the four flops of the two reset synchronizers are left out. The chains are stitched by location: the ``core_clk`` flops are taken in a serpentine of horizontal bands, which is cut into 15 equal chains. No chain ends on a synchronizer stage. ``scan_en`` is also the test enable of every clock gate, and must be 0 in functional operation.

Each flop feeds the next one from its inverted output, so a chain shifts out the complement of what went in when it holds an odd number of inversions. On this layout only chain 0 does.

.. list-table:: Scan chains (stage eco of the release run, make integration-figures)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` inverted
     - First flop (after ``scan_in``)
     - Last flop (before ``scan_out``)
   * - 0
     - ``core_clk``
     - 999
     - yes
     - ``u_dispatch_buffer.entry[1][0][83]``
     - ``u_dispatch_buffer.entry[1][3][102]``
   * - 1
     - ``core_clk``
     - 998
     - no
     - ``u_dispatch_buffer.entry[0][3][86]``
     - ``u_stage_i.i_imm[184]``
   * - 2
     - ``core_clk``
     - 998
     - no
     - ``u_stage_i.i_imm[183]``
     - ``u_history.staging[41]``
   * - 3
     - ``core_clk``
     - 998
     - no
     - ``u_stage_i.i_const_hit[85]``
     - ``u_free_list.g_bank[3].u_bank.buffer[1][0]``
   * - 4
     - ``core_clk``
     - 998
     - no
     - ``u_free_list.g_bank[3].u_bank.buffer[0][0]``
     - ``u_checkpoints.entry_count[4]``
   * - 5
     - ``core_clk``
     - 998
     - no
     - ``u_free_list.alloc_count[7]``
     - ``u_checkpoints.ckpt_mask[16][6]``
   * - 6
     - ``core_clk``
     - 998
     - no
     - ``u_checkpoints.ckpt_mask[10][3]``
     - ``u_decode_buffer.entry[0][2][60]``
   * - 7
     - ``core_clk``
     - 998
     - no
     - ``u_decode_buffer.entry[0][2][63]``
     - ``u_stage_f.f_src_select[1022]``
   * - 8
     - ``core_clk``
     - 998
     - no
     - ``u_stage_f.f_src_select[1020]``
     - ``u_checkpoints.ckpt_mask[92][0]``
   * - 9
     - ``core_clk``
     - 998
     - no
     - ``u_checkpoints.ckpt_count[92][0]``
     - ``u_history.staging[28]``
   * - 10
     - ``core_clk``
     - 998
     - no
     - ``u_decode_buffer.entry[1][5][63]``
     - ``u_stage_f.f_src_select[1279]``
   * - 11
     - ``core_clk``
     - 998
     - no
     - ``u_stage_f.f_src_select[922]``
     - ``u_checkpoints.ckpt_mask[127][0]``
   * - 12
     - ``core_clk``
     - 998
     - no
     - ``u_checkpoints.ckpt_mask[126][2]``
     - ``u_stage_f.f_dst_select[27]``
   * - 13
     - ``core_clk``
     - 998
     - no
     - ``u_stage_f.f_dst_select[26]``
     - ``u_stage_f.f_src_select[770]``
   * - 14
     - ``core_clk``
     - 998
     - no
     - ``u_stage_f.f_src_select[803]``
     - ``u_checkpoints.staging[193]``
   * - 15
     - ``fabric_clk``
     - 84
     - no
     - ``u_ahb_fabric.hreadyout_q``
     - ``u_ahb_fabric.address_q[2]``

The flop names are the register bits of the RTL. The instances in the netlist carry a suffix of the synthesis (``$_DFFE_PP_``, ``$_DFF_P_``, ``$_SDFF_PP0_``), which ``figures.txt`` keeps.

On stage eco of the release run, ``make check-scan`` shifted a random pattern through every chain of the netlist without a mismatch.

Shift is timed in its own mode (``goatfish_rnm_shift.sdc``), with ``scan_en`` held at 1, both clocks at 10 ns (100 MHz) and 3.0 ns of input and output delay on every port, the scan ports included. The crossings between the clocks keep their 870 ps bound in shift.

Estimates
---------

The SRAMs' Liberty views are typical only (0.7 V, 25 C) and serve every corner. These figures rest on them and are estimates:

* the power, of which the SRAMs are 174.3 mW of 241.2 mW, every strap current and the static drop,
* the clock arrival at the SRAM clock pins, whose load is the typical pin capacitance,
* every timing arc of the views that passes through an SRAM, which the constraints derate by 10%.

The outline, the pins, the insertion delay at the registers and the scan chains do not depend on them.
