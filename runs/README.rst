Runs
====

Each run that decided something has a record in this folder. Figures are at SS unless a column says otherwise. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2, cells + macros)
   * - ``synth-slots``
     - 2e5e077
     - synthesis, SLOTS 5 to 8
     - -92 (estimate at 7)
     - -
     - -
     - -
     - -
     - 11,092 + 7,960 at 7
   * - ``place-s7``
     - ebd19b2
     - detailed placement
     - -135.9
     - -34.4
     - -
     - -
     - -
     - 13,570 + 7,960
   * - ``place-s7-recovery``
     - c566082
     - detailed placement
     - -118.8
     - -22.0
     - -
     - -
     - -
     - about 13,600 + 7,960
   * - ``place-s7-recovery`` (pipeline change)
     - 7c83a92
     - detailed placement
     - -40.5
     - -1.4
     - -
     - -
     - -
     - 14,784 + 7,960
   * - ``route-first`` (earlier SLOTS 8 placement)
     - work tree
     - detailed route and ECO
     - -200.7
     - -92.6
     - +6.6 (FF)
     - 363 tracks
     - 1,969 (router), 2,039 (checker)
     - -
