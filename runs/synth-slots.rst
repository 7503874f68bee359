First synthesis and the choice of SLOTS
=======================================

The RTL was synthesized at full size for every accepted value of ``SLOTS`` with the project's synthesis script (``make synth SLOTS=N``, SS Liberty, LVT first with SLVT allowed, registers kept under their names, 4 threads). The synthesis step's own layout estimate is given for each.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Registers
     - Area (um2, with 7,960 of macros)
     - SLVT share
     - Estimated miss of 870 ps
   * - 8
     - 93,006
     - 14,463
     - 20,278
     - 9.0%
     - 88 ps
   * - 7
     - 83,359
     - 13,398
     - 19,052
     - 7.3%
     - 92 ps
   * - 6
     - 74,165
     - 12,341
     - 17,836
     - not read
     - 86 ps
   * - 5
     - 65,521
     - 11,292
     - 16,655
     - not read
     - 80 ps

``SLOTS`` = 7 gives 83,359 cells, 1,641 below the planned 85,000, against 8,006 above it at 8. The block is built at 7 from here on. The cell area (about 11,100 um2 at 7) is larger than the plan's 9,400 um2 estimate, so the floorplan is sized from the netlist.

The estimated worst path at every size runs from the dispatch buffer's read pointer through the output multiplexer to a ``dsp_`` port (for example ``u_dispatch_buffer.read_pointer[3]`` to ``dsp_ctrl[74]`` at 7). It is the path that the two-entry buffer puts behind the 435 ps output budget, and it is judged at placement.

The netlists were built from the work tree before the top-level testbench passed, so these counts can move with later fixes.
