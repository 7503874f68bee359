Placement after the recovery and pipeline timing changes
========================================================

Run ``place-s7`` missed the placed target of -43 ps by 93 ps. Two RTL changes were made and placed at full size (``make place``, ``make report-stages``), each from its own build folder.

Recovery (landed, commit c566082)
---------------------------------

Cause: the walk and checkpoint-restore writes started at a history SRAM output (240 ps at SS with the 10% derate on the typical-only model) and ran through the record decode and the port priority into the map entries (956 ps against 820 ps required).

Fix: the record is decoded at the SRAM output into a register per slot, the snapshot SRAM is addressed from a registered checkpoint number, and the squash reaches only the SRAM enables. The restore still ends with ``dec_ready`` high from edge f+3. The engineer's unit benches of the free list and recovery (48 runs over 8 seeds, SLOTS 5, 7 and 8) passed before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-s7``
     - after (build ``p7fix``)
   * - WNS
     - -135.9 ps
     - -118.8 ps
   * - TNS
     - -34.4 ns
     - -22.0 ns
   * - violating endpoints
     - 941
     - 572
   * - history SRAM to map entries
     - -135.9 ps
     - none failing

The worst paths now start at ``u_stage_f.f_dst`` and run through the resolver's old-mapping read and in-group bypass into the dispatch buffer and the history staging register.

Pipeline and register block (not landed)
----------------------------------------

A second change decoded the map-read selects to one-hot in stage F, moved the fold fit check into stages D and I, registered the constant match bits and the AHB address decode. Together with the recovery change it placed at WNS -40.5 ps and TNS -1.4 ns (185 violating endpoints, 91,002 synthesized cells), within the -43 ps target. The worst remaining paths were the allocation fire into the stage I enables (-40.5 ps) and the history in-flight counter (-31.0 ps).

It did not land, because the top-level testbench's ``idioms`` and ``workload`` runs, which pass without it, failed with it: in group 3 of ``idioms`` slot 2 was not folded where the scoreboard expected inline -3, and slot 5 was folded to inline 511 where a register was expected. The engineer's own pipeline bench had passed, so it did not cover this case. The fault lies in the new fold check and is the next work. The placed target is therefore still open at -118.8 ps on the landed RTL.
