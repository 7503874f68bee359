CI and disk space
=================

The landing of 6e47593 failed in CI after 2,463 s. Every step up to the metal fix passed. Then the
views, the frozen check of the counters ECO, the base proof and the counters clock check failed at
once, each with ``No space left on device`` (the parasitics writer of the views, the database
export of the frozen check, the proof's certificate and the clock check's log). The CI clone shares
its file system with the work folders of the layout and sign-off runs, and those had left about
9 GB free. Nothing in the flow or the checks failed on its own.

The work folders of earlier trials and release runs were removed, leaving 84 GB free, and
``.ci/run`` was run again on a clean clone of 6e47593 with an empty home folder. It passed all 54
steps in 49 minutes (2,953 s). A probe of the bench with 4 threads ran beside it, so the time is
not comparable with the 36 minutes of the run of 4568059. The clone's size was read every minute with ``du`` (GB here are 2^30 bytes, as ``scripts/disk_room.sh`` counts them):

.. list-table::
   :header-rows: 1

   * - Minute
     - Clone size (GB)
   * - 5
     - 1.1
   * - 15
     - 3.1
   * - 25
     - 4.9
   * - 30
     - 7.8
   * - 35
     - 10.8
   * - 40
     - 11.5
   * - 45 to 49 (end)
     - 12.8

The peak is 12.8 GB, from minute 45 to the end. The free space of the file system never fell below
69 GB in this run.

CI now checks the free space of the build folder's file system before its first step
(``make check-disk``, ``scripts/disk_room.sh``) and stops at once, with one line that says so,
when less than 20 GB is free, about 1.5 times the measured peak. The bad case (``make check-disk-bad``,
CI step ``disk_bad``) asks for 1,000,000 GB and must fail. A release run (``make signoff``) needs
about 12 GB for its build folder, as the release runs of release 1.4 did.
