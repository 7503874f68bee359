Placement after the recovery and pipeline timing changes
========================================================

Run ``place-s7`` missed the placed target of -43 ps by 93 ps. Two RTL changes were made and placed at full size (``make place``, ``make report-stages``), each from its own build folder.

Recovery (landed, commit c566082)
---------------------------------

Cause: the walk and checkpoint-restore writes started at a history SRAM output (240 ps at SS with the 10% derate on the typical-only model) and ran through the record decode and the port priority into the map entries (956 ps against 820 ps required).

Fix: the record is decoded at the SRAM output into a register per slot, the snapshot SRAM is addressed from a registered checkpoint number, and the squash reaches only the SRAM enables. The restore still ends with ``dec_ready`` high from edge f+3. Unit benches of the free list and recovery (48 runs over 8 seeds, SLOTS 5, 7 and 8), which are not kept in the repository, passed before and after.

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

Pipeline and register block (landed, commit 7c83a92)
----------------------------------------------------

A second change decodes the map-read selects to one-hot in stage F, moves the fold fit check into stages D and I, registers the constant match bits and the AHB address decode. Together with the recovery change it places at WNS -40.5 ps and TNS -1.4 ns (185 violating endpoints, 91,002 synthesized cells), within the -43 ps target. The placement repeats exactly from the committed files (``make place``, 8 threads, WNS -40.45 ps). The worst remaining paths are the allocation fire into the stage I enables (-40.5 ps) and the history in-flight counter (-31.0 ps).

It first failed the testbench's ``idioms`` and ``workload`` runs in the sign-off simulator: in group 3 of ``idioms`` slot 2 was not folded where the scoreboard expected inline -3, and slot 5 was folded to inline 511. The cause was in the testbench, not in the fold check. The simulator never re-evaluated logic whose only inputs are written through the bench's virtual interface, and the new pair check in the decode buffer reads only the ``dec_*`` inputs, so it kept its start-up value. The same fault made the AHB format check answer OKAY to bad sizes. The bench now copies every input to the design in an event-controlled process (commit 627521c), and all 11 runs pass with the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - after recovery (c566082)
     - after pipeline change (7c83a92)
   * - WNS
     - -118.8 ps
     - -40.5 ps
   * - TNS
     - -22.0 ns
     - -1.4 ns
   * - synthesized cells
     - 83,359
     - 91,002
   * - cells after placement (taps, tie cells and repair buffers included)
     - -
     - 102,022
   * - SLVT share after placement
     - 15.9%
     - 12.7%

The synthesized count grew by 9% with the pair checks and the one-hot selects. ``SLOTS`` stays 7, as set at the first synthesis (run ``synth-slots``), because the function is the same and the count is an estimate.
