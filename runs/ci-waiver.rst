Listed misses in CI
===================

CI reports a failed step as a listed miss, and does not fail on it, when ``signoff/pending`` has a row
under the step's name. Up to release 1.4 three such rows stood for the steps that run
``signoff run --only lock,design,bench,coverage,mutants`` on the base sources and on the patched copies
of releases 1.2 and 1.4, so a change that broke the testbench of the tape-out RTL, lowered its
coverage, let a mutant survive or edited a locked file could land with no failed step. Two of the rows
stood for steps that had never failed, and the third, ``signoff_function``, for one failure of unknown
cause in the mutant check's run with no mutant on (record ``race-probe``).

The rows of ``counters_function`` and ``inject_function`` are gone, so any failure of those steps, and
of ``stall_function`` of release 1.5, fails CI. ``lock`` runs in a step of its own
(``signoff_lock``, with the design check, since a run in a clone with no lock beside it would otherwise
judge nothing and fail), and no function step runs it. ``signoff_function`` is marked ``--again`` in
``scripts/ci_steps.sh``: when it fails, it runs once more. Its first failure is a listed miss only when
the second run passes and the step has its row, and a second failure fails CI whether the step is
listed or not. A step without ``--again`` keeps the plain rule, and no such step has a row now.

The schedule was run dry (``CI_DRY_RUN=1``, no tool) on the steps of this commit, with a new
``CI_DRY_FAIL_ONCE`` that fails a step on its first run only:

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``CI_DRY_FAIL_ONCE=signoff_function``
     - exit 0, 64 passed: ``step signoff_function failed ..., so it runs once more``, then
       ``passed its second run ...; its first failure is listed in signoff/pending``
   * - ``CI_DRY_FAIL=signoff_function``
     - exit 1, 63 passed, 1 failed: the second run ``FAILED``
   * - ``CI_DRY_FAIL=stall_function``
     - exit 1, 63 passed, 1 failed
   * - ``CI_DRY_FAIL=signoff_lock``
     - exit 1, 63 passed, 1 failed

A dry run of the steps before release 1.5's were added gave the same for ``counters_function``, which
now fails CI (exit 1). The rerun costs the step's own time, about 12 minutes, and only when it fails.
