Pool bound after an abandoned checkpoint restore
================================================

Release 1.6 mends one assertion of the free list. A checkpoint restore loads T of the checkpoint in
its second cycle (``alloc_restore``) and steps over the registers of the kept slots in its third
(``restore_step``). An older checkpoint flush in the second cycle abandons the restore, cancels the
step and loads T again one cycle later (interface notes, section Flush and restore). For that cycle T
holds the abandoned restore's base with no step pending, and when commit has freed registers that the
group itself took, F - T exceeds the pool size of 1,007. The pool-bound assertion in
``rnm_free_list`` allowed for T at the base only in the cycle in which ``restore_step`` is set, so it
failed on legal input, although the map, T, the registers handed out and FREE_COUNT stayed right.

``eco/restore/01-rtl.patch`` checks the bound as before in every cycle but one that loads T right
after a load, where it allows for the up to ``SLOTS`` registers of the cancelled step. The free-bank
bound (``rnm_free_bank``) skips the cycle after every load, and a cancelled step is always followed
by another load, so it holds in this case. It was left as it is and stays live in the new test.
``eco/restore/03-tb.patch`` adds the bench's test ``flush_abandon``, which also runs at the end of
the run ``review``, so the bench keeps 12 runs.

The test
--------

From a core reset, with ``SLOTS`` 7, IDIOM_EN at 0xF and ``dsp_ready`` high, one group writes r18 in
slots 0 to 2 and holds a branch in slot 3. It takes p17 to p19 and checkpoint 0 (T 3). Commit frees
p17 and p18 in one cycle without a retire (F 1009), and flushes (group 0, keep 7) and (group 0, keep
5), both with checkpoint 0, are on the pins in consecutive cycles. The test checks that the second
flush is taken as the older point, that ``dec_ready`` is high again by the third edge after it, and
then T 3, F 1009, FREE_COUNT 1006, the whole map, a group that reads p19 for r18 and takes p20 to
p26, FREE_COUNT after group 0 retires, and every register handed out up to T 1,100, past the ring's
wrap.

.. list-table::
   :header-rows: 1

   * - Sources
     - Simulator (``make bench``)
     - Sign-off's bench
   * - release 1.5 with the new test only
     - ``flush_abandon`` and ``review`` fail: the assertion at the second edge after the edge that
       registers the second flush (edge 119 for flushes at 116 and 117)
     - ``review`` fails, 15 of 16 items
   * - release 1.6
     - all 12 runs pass
     - 16 of 16 items

.. code-block:: text

   ERROR: .../rtl/rnm_free_list.sv:212: [ProcAssertFail] concurrent assertion failed
     flush (0, 7) registered at edge 116, flush (0, 5) at edge 117, dec_ready high from edge 120
   fail run/test=review,seed=10: %Error: rnm_free_list.sv:212: Assertion failed in goatfish_rnm_tb.dut.u_free_list: 'assert' failed.

The first version of the test kept the expected tags in an array with an initializer. Sign-off's
simulator read it as p0 for slot 1, so the run ``review`` failed there with the assertion mended
("slot 1 took p18, expected p0"). The test now compares each tag with ``register_tag(17 + slot, 0)``.

Netlist and function
--------------------

Synthesis of the patched RTL (``make restore-synth``) gives release 1.5's netlist byte for byte,
91,793 cells. ``make restore-equiv`` proves release 1.5's synthesis against the patched RTL (3,425
of 3,425 points, 18 s) and the patched synthesis against release 1.5's (33,551 of 33,551 points,
2 s). Release 1.5's proof of its routed netlist against its synthesis carries over. The bad case,
release 1.4's synthesis against the patched RTL, is found different in 97 s
(``make check-restore-equiv-bad``). Release 1.5's layout is not touched.

``signoff run signoff/goatfish_rnm_restore.toml --only design,bench,coverage,mutants -j 4`` in the
project's checkout, on the sources that fa2b6e4 commits:

.. code-block:: text

   PASS  design       14 of 14 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 312 s
           note: survivor 11 (all): .../rtl/rnm_free_list.sv:195: u_free_list.first_write[0] stuck at 1 in 'inject_armed && first_write[bank]'

Lines and branches are at 100%, mutants 29 of 30 and 20 of 20, as in release 1.5.

Not covered
-----------

The test covers one case: the same group, keep 7 and then keep 5, the second flush in the next cycle,
and F two above the bound. It does not cover a second flush in the restore's third cycle, an older
flush of another group with another checkpoint, three flushes in a row, a walk asked for while the
step is pending, frees in the flush cycles, ``dsp_ready`` low, or F near the mended limit of the pool
size plus 7. The mend changes only assertions, so the test fails only through the simulator's
assertion error and its exit code, and a failing run's log still ends in BENCH PASS. T and F are
compared through the scoreboard, FREE_COUNT and the dispatched tags, not inside the restore's
cycles. The project's gate-level bench was not run, since the netlist is release 1.5's.
