Design review
=============

The plan was reviewed before design work, in three independent passes that had only the requirements and the plan: ordinary operation; limits, errors and mode changes; and the budgets. A second reading of the plan and the requirements later added the cases C1 to C3. Every row below is a fault that was shown with a concrete case. The fixes are part of the Goatfish-RNM specification and interface documents.

Bench runs are named by their ``+test`` argument (see the testbench section of the README). Placed-timing runs are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R1
     - Every architectural register maps to p0 after reset, so the first writes have old tag p0, and an inline old tag carries an immediate as its payload. If commit frees every old tag, p0 and p5 enter the pool, get handed out, and the ring passes 1,024 entries after about 80 such pairs.
     - high
     - ``dsp_old_free`` marks old mappings that are pool registers, commit frees only those, and the free list drops every lane below p17.
     - ``review`` (R1): zero idioms, constants and inline old tags at a high rate, then FREE_COUNT at quiescence equals 1007 less the pool registers mapped
   * - R2
     - A flush on the pins in cycle t is acted on at t+1. At full rate R loads a younger group at t+1 and shows it on ``dsp_valid``, and a decode transfer at t+1 would be renamed against the restored map.
     - high
     - ``dsp_valid`` is gated by the registered flush, ``dec_ready`` is low from t+1 until the restore ends, and decode's transfer in t is dropped.
     - ``flush_ckpt``, ``flush_walk`` and ``review`` (R2): flushes with ``dsp_ready`` high and low and ``dec_valid`` in every cycle around the flush, the scoreboard rejecting any wrong-path group
   * - R3
     - A walk flush at full rate: the group that loads R at the flush edge has written the map but its record is only staged, and the group that loads F has advanced T without a record. A walk that misses both leaves a dead mapping and loses 8 or more registers each time, until the pool is empty.
     - high
     - The walk starts from the staged record, then the SRAM, and subtracts from T_R, the count as of the last group that reached R.
     - ``flush_walk`` and ``review`` (R3): repeated walk flushes at full rate, the free-count check and a long run afterwards
   * - R4
     - Group g1 has branches in slots 2 and 5 and no checkpoint. The slot-5 flush (keep 6) walks and restores, and a later slot-2 flush (keep 3) walks g1's whole record again, undoing slots 3 to 5 twice and giving one register two owners.
     - high
     - After a flush with keep below ``SLOTS`` the record of the flush group is written back with destination valid cleared from slot keep on.
     - ``flush_walk`` and ``review`` (R4): two flushes into one group without a checkpoint, keep decreasing, then the free-count check
   * - R5
     - Constant entry 4 holds V and x3 maps to p5. Rewriting entry 4 to W changes x3 and every p5 tag in flight, the two 32-bit halves can be matched torn, and nothing loads p5 in the register file.
     - high
     - A value write is accepted only while the entry is invalid, the block is idle and no map entry holds the entry's register. Valid is set by its own write, which first sends the value on ``dsp_const_*``.
     - ``ahb`` and ``review`` (R5): rewrites of a referenced and an unreferenced entry, the ERROR response, ``dsp_const_*`` and the tags that follow
   * - R6
     - 1007 = 31 x 32 + 15, so word 31 of each bank is partly filled at reset. The first gathered word overwrites its lanes 0 and 1 with a valid code, losing 15 registers and adding copies.
     - medium
     - Initialization writes 31 words a bank and preloads each gather buffer with the remaining registers.
     - ``full_tables`` and ``review`` (R6): more than 1,024 allocations with frees after reset, the scoreboard checking that no register has two owners
   * - R7
     - With the pool nearly empty, a bank's prefetch reads the word that its gather buffer has not written yet and returns numbers from one lap earlier.
     - high
     - Each bank keeps a written-word pointer that the head and the prefetch never pass, and rename stalls on the allocatable count.
     - ``full_tables`` and ``review`` (R7): the pool drained to empty with a long commit delay, then refilled, with the two-owner check
   * - R8
     - Stage I as first planned held compare, producer select, fold add, fit check, allocation prefix and head select, about 1,240 ps against about 790 ps available.
     - medium
     - The work is split into I (compare, producer select) and F (fold, fit, allocation) at the inner corner. Latency is 3 of the 4 cycles allowed.
     - placed timing at SS, worst path per stage, in the first placement's run record
   * - R9
     - A checkpoint restore after 20 groups must re-read the head words. Reading them after the history record arrives puts the first allocation in cycle 5.
     - medium
     - The head words are re-read from cycle 1, addressed from the checkpoint's T and allocation mask in flops.
     - ``flush_ckpt`` and ``review`` (R9): every checkpoint restore ends (``dec_ready`` high) within 4 cycles of the flush
   * - R10
     - Fed only at the outline, at 10% of M7 and 6% of M6 per rail, the north-west arm's checkpoint SRAMs alone drop 65 mV against 18.9 mV allowed.
     - high
     - No change of limits. The chip grid meets the block on its M7 straps, which are the block's supply pins, so sign-off feeds those straps. The block's 3% is counted from its M7 pins down, and the integration notes give each strap's current for the chip's share.
     - sign-off ir check on the routed layout: VDD 2.77%, VSS 2.13% of the supply (estimates, run ``signoff-second``), after the free-list banks got a grid of their own (16.7% and 8.7% before, run ``signoff-first``); the integration notes give the average current per strap
   * - R11
     - ``dsp_ready`` cannot simply enter a register, because a group shown with ``dsp_ready`` high must leave in that cycle, which steers about 1,220 output flops along the south edge.
     - low
     - R is a two-entry buffer with pointer-selected outputs, so ``dsp_ready`` drives only pointers, and D writes data into a free entry whenever there is one.
     - placed timing of the ``dsp_ready`` and ``dec_valid`` paths in the first placement's run record
   * - C1
     - Groups up to 60 have reached R and T_R is 500. A checkpoint flush keeps 3 slots of group 50 and restores T to 440. Before a new group reaches R, a walk flush at (49, 8) should undo only group 50's three kept slots (T = 437). If restores move T but not T_R, and the walk starts from a staging register that still holds squashed group 60, the walk writes group 60's old mappings and subtracts from 500, so squashed registers stay mapped and free registers are lost.
     - high
     - Every restore moves Y and T_R to the restored point and empties the staging registers, and a walk takes its first record from the staging register only while it holds Y.
     - ``review`` (second flush before renaming resumes)
   * - C2
     - Slot 0 renames r1 from p100 to p200 and slot 1 renames r1 to p201 in one group. A walk that writes old mappings through the rename ports with the later slot winning leaves r1 at p200, which the restored T hands out again.
     - high
     - Where several undone slots of one record write one register, the earliest slot's old mapping wins, so the walk feeds the write ports in reverse slot order.
     - ``review`` (walk with a repeated destination)
   * - C3
     - The fabric half has raised a write request when ``fabric_rst_n`` is asserted alone. If the held address, data and write flag reset with the request, the core half can sample them while they change and write a mix of old and cleared bits into the wrong register.
     - high
     - The held address, data and write flag are not reset, so a fabric reset clears only the request, and the minimum fabric reset lets the core half finish and drop its acknowledge.
     - ``review`` (fabric reset during a write) and ``reset_min``
