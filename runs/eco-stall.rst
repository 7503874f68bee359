Bank-stall fix
==============

Release 1.5 makes stage F ask a free-list head only for the slots that take a register (interface
notes, sections Renaming rules and Commit). In release 1.4 the bank check sorted the need bits, which
leave out renaming rules 1 to 3 but not rule 4, so a group whose add immediates fold waited for a head
that it does not use. The RTL patch ``eco/stall/01-rtl.patch`` sorts the allocation mask
(need & ~fold_any) instead. The fix is made on release 1.4's routed database (``build/inject``, DEF
sha256 e76ac81d...) by ``make stall``. This record gives the trials that shaped the stage. Every trial
ran on 8 threads from the same start, and every figure below is the flow's own timing after
extraction at SS unless it says otherwise.

The bench's new test ``fold_stall`` fails on release 1.4's patched RTL, with the case from the
interface notes:

.. code-block:: text

   BENCH FAIL: cycle 250 (217.935 ns): fold stall: folded group 0 taken at edge 212, not offered by edge 250 (38 cycles) with no free sent, expected from edge 215

and all 12 bench runs pass on the patched copy of release 1.5.

The cone
--------

``scripts/eco_stall_cone.py`` finds the stall logic in release 1.4's netlist by simulation. fold_any
does not depend on a slot's destination valid bit, so the new stall equals the old one read with
``i_dst_valid[s] & ~fold_any[s]`` in place of ``i_dst_valid[s]``. The script simulates the netlist
both ways over 4,096 patterns, in which register I and the head buffers' valid bits are biased so that
most slots need a register, and takes as the stall's roots the cells that join a bank's ready bit with
a value that the substitution changes (7 cells). The first nets that every root reaches are the
stall's tops: the placement's restructuring split the final AND into three (``_091259_``,
``_091261_`` and ``_091265_``). 63 cells drive nothing but the tops, and 9 nets enter them from logic
that other paths share and carry need: need of slots 4, 5 and 6 and the first two levels of the sort
over slots 0 to 3. The fix gives each of those 9 nets' pins in the stall logic the value that the net
takes under the substitution, and the script checks the edited tops against the substituted ones and
every register, clock gate, SRAM and output pin (18,394) against the patched synthesis. The proof of
the routed netlist against the patched RTL follows in its own step.

.. code-block:: text

   eco_stall_cone: 10 nets carry the banks' ready bits; 7 stall roots: _161436_ (AO33x2_ASAP7_75t_SL), ...
   eco_stall_cone: 3 stall tops: _091259_ (remap32649 AND2x4_ASAP7_75t_SL, 7 loads), _091261_ (remap19276 AO21x2_ASAP7_75t_SL, 3 loads), _091265_ (remap19278 AO31x2_ASAP7_75t_SL, 1 loads)
   eco_stall_cone: 63 cells serve the stall alone
   eco_stall_cone: 9 nets enter it from shared logic and carry need
   eco_stall_cone: the 3 edited stall tops equal the substituted ones in all 4096 patterns
   eco_stall_cone: 18394 register, clock gate, SRAM and output pins equal to the patched synthesis

Timing of the stall path
------------------------

In release 1.4 the tops arrive at 658 ps and the worst path through them has +80.8 ps. The need bits
arrive at 381 to 415 ps, and fold_any at 407 to 490 ps from register I's fold flops, which lie 30 to
100 um from the stall logic, and the netlist's own allocation mask at 490 to 557 ps. The fold bits
therefore cost most of the 80 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Method
     - Setup WNS, TNS at SS
   * - 1
     - metal only: eight spare cells of release 1.3 (NAND2, NOR2, AOI22, INV) rebuild the first two
       levels of the sort from the netlist's allocation mask, routed on M2 and M3 with every other wire
       held
     - -198.1 ps, -126,151 ps: the allocation mask's AND3x2 (95 ps) and three spares of x1 drive, up
       to 25.8 um apart, add 275 ps before the tops
   * - 2
     - 25 new cells (SLVT) chosen by estimated arrival, each slot's allocation bit built from register
       I's fold flops (OA22 of the fold and enable bits, then OA21 with need), placed at the mean of
       their pins; DECAP fill within 1 um taken out for them, the rest of the layout held; repair of
       the new cells on global routes
     - -37.8 ps, -436 ps: the repair read +18.1 ps on the global routes; a fold flop's output, loaded
       with a wire to a cell 40 um away, took 118 ps and a buffer
   * - 3
     - as 2, the fold terms placed at their inputs, repair aiming at +60 ps
     - -52.0 ps, -1,985 ps: the enable flop's output with 18 loads took 133 ps
   * - 4
     - as 3, with the netlist's own fold bits among the choices
     - -48.2 ps, -1,837 ps
   * - 5
     - as 2, and the repair may buffer the 1,799 nets downstream of the tops
     - -30.7 ps, -214 ps: the fold flops' outputs 45 to 64 ps later than in release 1.4, which also
       slowed the fold logic of release 1.4 (fold_any of slot 5 from 464 to 555 ps)
   * - 6 (release 1.5)
     - as 5, and each register output that a new cell reads gets a buffer of its own beside the
       register (20 buffers), the fold terms placed at those buffers
     - +3.7 ps, 0 ps: release 1.4's own worst path (map table to dispatch buffer); through the fix
       +12.5 ps

The flow's estimate on global routes read the start nets' paths short (+40.5 ps after the repair of
trial 6), so the repair sees the fix's paths only roughly. The buffers beside the registers are what
closed the paths: a scan flop of register I has a weak output, and a new load 40 to 100 um away slowed
every path from it.

Results of trial 6
------------------

.. code-block:: text

   eco_stall: 20 register outputs read through a buffer beside the register
   eco_stall: 57 cells added, 203 DECAP cells removed, 0 start cells moved or resized; wires of 34 start nets dropped
   finish: 0 markers left by the detailed router
   finish: 0 of 125490 signal nets have no wire
   finish: SS setup WNS 3.7 ps, TNS 0.0 ps; hold WNS 34.6 ps, TNS 0.0 ps
   finish: FF setup WNS 204.4 ps, TNS 0.0 ps; hold WNS 13.4 ps, TNS 0.0 ps
   report_stall: stall_setup: worst slack 12.5 ps (build/stall/stall_setup.rpt)
   report_stall: stall_hold: worst slack 22.1 ps (build/stall/stall_hold.rpt)

The proof
---------

The project's proof of a routed netlist against the RTL gave no answer for the fix's netlist: with the
patched synthesis as hints it found no relation between the registers within 900 s (twice), within
1,500 s with the resets named, and within 2,400 s. The same proof of the patched synthesis against the
patched RTL passes in 21 s, and so does release 1.4's netlist against its own patched RTL. Random
simulation of the fix's netlist and the patched synthesis, from the same register values, found no
difference at any of 17,203 register, clock gate and SRAM input pins over 8,192 patterns. The proof
of release 1.5 therefore runs in two steps (``make stall-equiv``): the patched synthesis against the
patched RTL, and the fix's netlist against the patched synthesis.

.. code-block:: text

   equiv: EQUIVALENT (exit 0) in 21 s, peak 2241 MB
   equiv: 3425 of 3425 points compared: 1191 outputs, 2036 SRAM input pins
   equiv: EQUIVALENT (exit 0) in 35 s, peak 1019 MB
   equiv: 33551 of 33551 points compared: 1191 outputs, 2036 SRAM input pins

Release 1.4's netlist against release 1.5's synthesis does not pass the second step
(``make check-stall-equiv-bad``, a difference at ``u_checkpoints.entry_count[3]`` in 112 s).

Not done: the bench was not run on the fix's netlist at gate level (sign-off's gate-level check runs
in the release run); the stall logic was not rebuilt as a whole, so its old structure, with the rotation
by T after the sort, stays on the path; the fold terms of each slot are built from register I's flops
and not from the netlist's own fold logic, which lies farther from the stall logic.
