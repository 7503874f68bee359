Sign-off of the pool-bound assertion: release 1.6
=================================================

The release run of release 1.6. Commit fa2b6e4 was cloned into an empty folder beside the project's
checkout, with an empty build folder, so that sign-off found the lock and compared it in the same
run. ``make signoff THREADS=8 SIGNOFF_JOBS=5`` built the base layout, the counters ECO, the spares
ECO, the metal fix and the bank-stall fix to the GDS, checked the routed DEF of releases 1.1 to 1.5
against their checksums, ran release 1.5's own checks with the reset check on release 1.6's RTL,
the proofs of releases 1.5 and 1.6, ``signoff run signoff/goatfish_rnm_restore.toml -D build=build
-j 5 --record`` and ``check-restore-signoff-timing``. It took 69 minutes (08:01 to 09:10), the
sign-off itself 50 minutes with ``-j 5``, with nothing beside it. The verdict is **SIGNOFF PASS**:
29 checks pass, ``lock`` among them, and none fails. ``make signoff`` exited 0.

Release 1.6 has release 1.5's layout, so every layout input of sign-off is release 1.5's. The
synthesis of release 1.6's patched RTL in this run equals release 1.5's synthesis byte for byte.

Rebuilt releases and proofs
---------------------------

.. code-block:: text

   sha256sum -c runs/releases.sha256
   build/eco/goatfish_rnm.def: OK
   build/counters/goatfish_rnm.def: OK
   build/spares/goatfish_rnm.def: OK
   build/inject/goatfish_rnm.def: OK
   build/stall/goatfish_rnm.def: OK

   equiv: EQUIVALENT (exit 0) in 17 s   release 1.5's synthesis against release 1.5's RTL
   equiv: EQUIVALENT (exit 0) in 35 s   release 1.5's routed netlist against its synthesis
   equiv: EQUIVALENT (exit 0) in 16 s   release 1.5's synthesis against release 1.6's RTL
   equiv: EQUIVALENT (exit 0) in 2 s    release 1.6's synthesis against release 1.5's

Every own check of release 1.5 passed with release 1.5's figures: router markers 0, notch 0,
floorplan 6 of 6, stack 5 of 5, SLVT 13.1%, clock skew 27.4 ps, scan and reset with 0 failures,
spares 11 of 11, through the fix +13.8 ps, every endpoint outside it within 3.83 ps of release 1.4.

Sign-off
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  frozen       6 of 6 items passed, 418 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  slack        42 of 42 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 2126 s
   PASS  gatesim      24 of 24 items passed, 2535 s
   PASS  drc          3 of 3 items passed, 2925 s
   PASS  mutants      2 of 2 items passed, 2962 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS goatfish_rnm_restore: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   compare_timing: PASS: setup_slack_ns: 28.5 ps against 28.5 ps, +0.0 ps
   compare_timing: PASS: hold_slack_ns: 11.6 ps against 11.6 ps, +0.0 ps

``record`` wrote the run's 15 figures to ``runs/signoff.csv`` as the rows of
``goatfish_rnm_restore``.

Against release 1.5
-------------------

Every item of every check in this run's report reads as in the report of ``signoff-stall``, apart
from the paths of the build folder, and every figure of the report is the same but the RTL
simulation time (6.3 s against 8.6 s). The bench's runs now include ``flush_abandon`` at the end of
``review``. Sign-off's equiv check compares release 1.5's synthesis with release 1.6's RTL, since the
configuration names that netlist.

Sign-off's 24 gate-level runs, ``review`` among them, ran ``flush_abandon`` on release 1.5's
synthesis and routed netlist, which hold no assertion. The project's own gate-level bench was not
run.
