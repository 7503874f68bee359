First routed pass at full size
==============================

The back-end stages (``make final``, ``views``, ``eco`` and the own checks) were run end to end on an earlier full-size placement at ``SLOTS`` = 8 (SS WNS -225.6 ps at placement, ideal clocks), to bring the scripts up. The figures describe that layout, not the landed RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - core_clk latency 238 to 246 ps, 878 buffers; after repair SS setup -90.7 ps, hold +16.7 ps
   * - global route, repaired
     - SS WNS -138.9 ps, 363 tracks of overflow on 299 edges, worst over the checkpoint columns
   * - detailed route
     - 1,969 router markers (1,956 at the notch edges); OpenROAD's checker finds 2,039 other faults; SS WNS -200.7 ps, TNS -92.6 ns, hold met
   * - ECO
     - SS WNS -206.9 ps, 2,492 markers, worse than before it
   * - own checks
     - stack 5 of 5 pass (no M8, M9, V7 or V8 in DEF and GDS, M6 1.4%, M7 11.6%), SLVT 17.2%, clock skew 32.1 ps against 30 ps (fail)

The seven-layer LEF keeps V9 and Pad above the removed metals, and OpenROAD's router and checker stop on it (DRT-0233), so sign-off's routing check cannot run yet. The technology script should drop both. Routing is not clean and timing misses, so no sign-off run was made.
