Evaluation-order probe of the base bench
========================================

In one clean-clone CI run of c5e5ffa, sign-off's mutant check of the base sources failed its run
with no mutant on: ``+test=random +seed=2`` on the RTL as Yosys read it stopped at cycle 408, where
dispatched group 11 was one register number away from the scoreboard. The check passed when run
again in that clone and in every other run (``signoff_function`` in ``signoff/pending``). The
netlist of the failing run had its nets named and ordered differently, so an evaluation-order race
between the bench and the design, or inside the design, was suspected.

The probe rebuilt that simulation outside sign-off and varied what a race would depend on. Yosys
read the base RTL as the mutant check reads it (``read_slang`` with the same options, ``proc``,
``flatten``, the same optimisation passes, ``pmuxtree``, ``bwmuxmap``, ``write_verilog -noattr``),
with empty boxes for the three SRAMs and the clock-gate cell, giving a flat netlist of 51,709 items.
Verilator built it with the SRAM models, the clock-gate model and the bench (``--binary --timing``,
``--x-initial unique --x-assign unique``), and each build ran the 11 runs of ``design.json`` with
``+period_ns=0.87 +verilator+seed+1 +verilator+rand+reset+1``. Yosys gave the same netlist twice
from the same sources (apart from the file paths in ``src`` attributes).

.. list-table::
   :header-rows: 1

   * - Variant
     - Runs
     - Result
   * - flat netlist as written
     - 11
     - all pass (``random``, seed 2, ends at cycle 7,625)
   * - netlist items shuffled, 10 seeds
     - 110
     - all pass, every log equal to the unshuffled one
   * - items and declarations shuffled and every internal net renamed, 4 seeds
     - 44
     - all pass, logs equal
   * - items in reverse order
     - 11
     - all pass, logs equal
   * - bench files first on the command line
     - 11
     - all pass, logs equal
   * - plain RTL, file order as in ``design.json`` and two shuffles
     - 33
     - all pass, logs equal to the flat netlist's
   * - flat netlist, ``+verilator+seed+1`` to ``+30``
     - 30 (``random`` alone)
     - all pass, logs equal
   * - flat netlist in the project's event-driven simulator, 5 seeds, 1 and 4 threads
     - 9 (``random`` alone)
     - all pass, logs equal among themselves

The shuffles did change Verilator's schedule (6,330 of some 7,300 lines of its generated sequence of
assignments differ between two seeds), yet no run moved by a cycle. The generated model shows why:
at a clock edge the bench's ``core_edge()`` runs first, while the design's flops only compute their
next values, so the bench reads the outputs from before the edge; the bench's non-blocking writes
land after every flop has sampled, and only then does the copy process pass them to the pins; the
gated clocks are computed in the same region as the edge, and the cell model's latch is closed
while the clock is high. With ``+verilator+rand+reset+1`` every uninitialised bit starts at one
whatever its name, and the 15 values that ``--x-assign unique`` draws belong to selects of the
free list's head registers whose indices cannot leave their range.

The failure was not reproduced, and its cause is still unknown. In the passing run, a checkpoint
flush starts a restore at cycle 400 that ends at 404, so group 11 is the first group renamed after
a short restore, when the free list's head is read again; that is where a further search should
start.

Weaknesses found on the way
---------------------------

* The bench's own tasks that wait on ``@(posedge bus.core_clk)`` (``run_cycles``, and
  ``set_traffic`` after it) wake on the same edge as ``core_edge()``, and the language leaves their
  order open. Both simulators used here run the task first, whatever the netlist. A copy of the
  bench with ``#0`` after each such wait, which forces the other order, passed all 11 runs, but
  its stimulus moved (the first phase of ``random`` ended at cycle 1,473, not 1,475). The runs'
  pass or fail did not change, but their cycle figures depend on that order.
* With ``+verilator+rand+reset+2`` (random two-state start values, not a setting that sign-off
  uses for the RTL), 7 of 40 seeds fail at power-up, at cycles 2 to 5 (``ahb_hreadyout`` or
  ``ahb_hresp`` during the fabric reset, ``dec_ready`` high before the core reset ended). A reset
  whose start value is 0 gets no falling edge from the bench's first write of 0, so the
  asynchronous resets do not act at the assertion, and the bench's checks during the reset can see
  start values. This cause was read from the failing runs' messages and not traced further.

Not covered: changes to the netlist's content (only its order and names were varied; sign-off's netlist for the run with no mutant on also holds its drawn mutants, switched off, which the probe's netlist did not), other
Verilator versions and options, and rarer failures than 16 reorderings can find. The probe's
scripts were run in a work folder and are not part of the repository; the commands above repeat
it.
