First full-size placement at SLOTS = 7
======================================

The netlist of commit ebd19b2 (83,359 cells) was taken through ``make place``: L-shaped floorplan with a 216 um box, macros, pins, M1/M6/M7 grid, taps, scan swap and stitch, timing-driven global placement, repair and detailed placement. Timing is at SS with the functional SDC, ideal clocks and placement parasitics (``make report-stages``).

.. list-table:: Figures
   :header-rows: 1

   * - Item
     - Figure
   * - WNS, TNS at SS (setup, core_clk)
     - -135.9 ps, -34.4 ns
   * - Cells after placement
     - 96,982 instances, 13,570 um2 of cells, 7,960 um2 of macros
   * - Utilization over the L
     - 58.9% before placement, 61.5% after repair
   * - SLVT share
     - 15.9% of cells
   * - M6 and M7 strap share
     - 1.4% and 11.5% of tracks (limits 12% and 20%)
   * - Hold, overflow, DRC
     - not judged (no clock tree, no routing)

Worst setup slack into each unit, which is the run that the design review's R8 names (the split of stages I and F):

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Worst path
   * - stage I
     - -45.3
     - decode buffer entry, 64-bit constant compare, ``i_const_index``
   * - stage F
     - -86.5
     - free-list head position, bank select, ``f_new_tag``
   * - map table
     - -135.9
     - history SRAM output (240 ps), walk write ports, map entry
   * - dispatch buffer
     - -128.1
     - map entry, read multiplexer, in-group bypass, R entry
   * - history staging
     - -87.5
     - map entry, old-mapping read, record staging
   * - free list
     - -68.2
     - stage I known value, fold and allocation count, head position
   * - registers
     - -102.3
     - core-half address, register decode, ``dsp_const_value``
   * - recovery
     - -48.0
     - flush checkpoint number, 128:1 select, restore step
   * - decode buffer
     - +98.7
     - free-list head valid, stall, read pointer
   * - checkpoints
     - -4.0
     - free-list head valid, taken count

Paths of the ready and valid ports, which the design review's R11 names:

.. list-table::
   :header-rows: 1

   * - Port
     - Slack (ps)
     - End
   * - ``dsp_ready`` in
     - +275.7
     - dispatch buffer read pointer
   * - ``dec_valid`` in
     - +252.0
     - ``dec_ready`` flop
   * - ``flush_valid`` in
     - +152.0
     - ``dec_ready`` flop
   * - ``dec_ready`` out
     - +216.9
     - from its flop
   * - ``dsp_valid`` out
     - +211.5
     - from ``block_ready``

The split of the plan's stage I into I and F (R8) holds: neither stage alone misses by more than 87 ps, against the 450 ps that the single stage was estimated to miss. The pointer-steered dispatch buffer (R11) leaves ``dsp_ready`` 276 ps of slack. The block as a whole misses the placed target of -43 ps. The causes lie in the RTL: the walk and restore path starts at a history SRAM output, the map read multiplexer of 64 entries is decoded between F and R, and the register block decodes the AHB address in the same cycle as it writes ``dsp_const_value``. The next RTL change registers the SRAM read data in recovery, decodes the map read selects one cycle earlier and registers the AHB decode.

The floorplan check passed eight of its nine rules. The scan rule failed: 4 of the 16 chains are broken after placement repair (chain 6 ends at ``u_ahb_core.address_q[4]``, whose output reaches no scan input). This is listed in ``signoff/pending``.
