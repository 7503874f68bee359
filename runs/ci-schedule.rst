CI schedule by step times
=========================

CI's steps wait for the steps whose results they need and start as threads come free. Until now the
ready steps were ranked by the number of steps that wait for them. That starts the layout flow first,
but ranks every check with nothing waiting for it the same, so in the run of e83796c the frozen
checks, the mask comparison and its bad case of the metal fix (each about 310 s on 2 threads) started
only at minute 23 to 26 and ended the run at 1,872 s, while short checks had taken the threads
before them.

Ready steps are now ranked by the longest path of seconds from each step to the end of the steps
that wait for it, with each step's time from a clean-clone run (``scripts/ci_seconds.txt``, written
by ``scripts/ci_seconds.py`` from what ``.ci/run`` printed). Long checks then start as soon as their
stage is routed, and short ones fill the threads left over. ``scripts/ci_replay.py`` replays the
schedule with a run's step times, as the scheduler starts steps, and it gave the real wall time of
each run within 1 s under the old ranking:

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Wall time
     - Replay, old ranking
     - Replay, by seconds
     - Work / 14 threads
   * - e83796c
     - 1,872 s
     - 1,871 s
     - 1,787 s
     - 1,711 s
   * - 4438825
     - 2,043 s
     - 2,043 s
     - 1,962 s
     - 1,868 s
   * - 6e47593 (a probe beside it)
     - 2,953 s
     - 2,953 s
     - 2,852 s
     - 2,726 s

Each replay here ranks by the run's own step times. Ranked by the times of e83796c (``--rank-from``), as CI now ranks,
the other two runs gained the same (80 and 84 s). The work of the steps divided by 14 threads
stays the bound, 28.5 to 31.1 minutes in the runs without a probe, so the schedule brings CI near
30 minutes but cannot take it below the work itself.

The first clean-clone run with the new ranking, of a3d83c4 (times of e83796c), passed all 56 steps
in 1,819 s (30 minutes 19 s), against 1,746 s of work on 14 threads; the replay of its own times
under the old ranking gives 1,934 s. Its checks of the three ECOs all started once the fix was
routed (minute 17), and the run ended with the views' checks and the spares ECO's own checks.
``scripts/ci_seconds.txt`` was then written again from this run, so that it holds the step
``ci_seconds_bad``, which the table of e83796c did not have and which CI ranked as 0 s.

The next run, of 1a6b348 with that table, passed all 56 steps in 2,306 s (38 minutes 26 s). Every
step ran 5 to 60% slower than in the run of a3d83c4 (routing 1,032 s against 634 s, each source
check about 1,000 s against 690 to 760 s), so its steps took 31,205 thread-seconds, 2,229 s on 14
threads; its replay under the old ranking gives 2,406 s. No other run of the project was on the
machine. The run of 58fd832 after it passed all 56 steps in 2,668 s (44 minutes 28 s), with 36,014
thread-seconds of work (2,572 s on 14 threads; routing 1,117 s) and 2,823 s in the replay under the
old ranking. The schedule keeps the wall time within 5% of the work in each of the three runs, and
the work varies with the machine's speed.

Release 1.5
-----------

Release 1.5 adds nine steps (``signoff_lock`` and the bank-stall fix's eight). In the clean-clone run
of c77610d they had no step time and were ranked as steps of 0 s: all 65 steps passed in 38 minutes
53 s (27,024 thread-seconds), and the stall stage waited from +1,238 s, when release 1.4's fix had
passed, to +1,785 s for eight free threads. ``scripts/ci_seconds.txt`` was written again from that run
(42b1d14). In the clean-clone run of 3502ba3 the stall stage started at +1,220 s, as soon as the fix
before it passed, and all 65 steps passed in 33 minutes 33 s (2,013 s, 26,367 thread-seconds, 31.4
minutes on 14 threads), so the work of the steps still bounds the time above the aim of 30 minutes.


Release 1.6
-----------

Release 1.6 adds three steps (``restore_src``, ``restore_function`` and ``restore_equiv``). In the
clean-clone run of 59f7e59 they had no step time and were ranked as steps of 0 s. All 68 steps
passed in 29 minutes 9 s (1,749 s), with 21,237 thread-seconds of work (25.3 minutes on 14 threads),
a fifth less than the 65 steps of the run of 3502ba3 (routing 476 s against 616 s, the function
sign-off of the base sources 573 s against 775 s). ``restore_equiv`` waited from +1,298 s, when the
stall stage had passed, to +1,711 s for four free threads and ended the run.
``scripts/ci_seconds.txt`` was written again from that run.
With that table the clean-clone run of 9bfcd9c passed all 68 steps in 29 minutes 8 s (1,748 s,
20,957 thread-seconds). Ranked by its 38 s, ``restore_equiv`` still started near the end (+1,701 s),
among the short proofs and view checks that ended the run between +1,726 s and +1,748 s.
