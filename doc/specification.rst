Goatfish-RNM specification
==========================

Goatfish-RNM is the register rename stage of the wide out-of-order core. It renames one group of up to ``SLOTS`` micro-ops in every cycle of ``core_clk`` (870 ps at SS, 0.63 V, 100 C), binds zeroing idioms to physical register p0, turns small immediates into inline tags, matches large constants against a 16-entry shared table, and folds one level of add-immediate inside a group. It is one flat hardened level, ``goatfish_rnm``, on ASAP7 cut to seven metal layers. The ports, registers and ordering rules are in the Goatfish-RNM interface document. This document gives the micro-architecture, the clocking and reset scheme, the floorplan and the budgets.

The size parameter is ``SLOTS``, the number of rename slots in a group, accepted from 5 to 8. The block is built at ``SLOTS`` = 7, the value whose first synthesis came nearest the 85,000 cells first estimated for the block (83,359 cells, run record ``runs/synth-slots.rst``). The cell counts of the requirements are estimates, and the planned size is the synthesized count at ``SLOTS`` = 7: 92,182 cells in release 1.1 (the timing changes to stages I and F added 8,800 cells, runs ``signoff-first`` and ``signoff-fifth``) and 92,499 with the counters ECO of release 1.2 (run ``signoff-counters``), both by sign-off's count.

.. list-table:: Synthesized cells by size (estimates, before scan, tree and repair)
   :header-rows: 1

   * - ``SLOTS``
     - Cells
     - Registers
     - Area (um\ :sup:`2`, with macros)
   * - 8
     - 93,006
     - 14,463
     - 20,278
   * - 7
     - 83,359
     - 13,398
     - 19,052
   * - 6
     - 74,165
     - 12,341
     - 17,836
   * - 5
     - 65,521
     - 11,292
     - 16,655

Figures below are for ``SLOTS`` = 7 where a width depends on it. A group then has 28 map reads (21 sources and 7 old mappings) and the map table has 7 write ports.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - decode buffer
     - ``rnm_decode_buffer``
     - register D, two group entries, the upper-bit sum check of every pair of immediates that enter on the same notch edge, ``dec_ready`` flop
   * - stage I
     - ``rnm_stage_i``
     - idiom detector, constant compare (match bits), in-group dependence matrix, producer select, upper-bit sum check of the pairs across the two notch edges, fold check completed with the low ten bits, register I
   * - stage F
     - ``rnm_stage_f``
     - inline fold value, constant index encode, allocation count and bank select, one-hot map-read selects, checkpoint and group number, register F
   * - map table
     - ``rnm_map_table``, ``rnm_map_entry``
     - 64 entries of 12 bits in flops, one clock gate per entry, one write port per slot and the restore load
   * - resolver
     - ``rnm_resolver``
     - AND-OR of the map under the registered one-hot selects with the in-group bypass, old mappings, the history record
   * - dispatch buffer
     - ``rnm_dispatch_buffer``
     - register R, two group entries with pointer-selected outputs
   * - free list
     - ``rnm_free_list``, ``rnm_free_bank``, ``rnm_ecc_encode``, ``rnm_ecc_decode``
     - eight banks of ``fakeregfile_32x46`` with head and gather buffers, the single-error-correcting code, initialization
   * - checkpoints
     - ``rnm_checkpoints``
     - snapshot staging register, twelve ``fakeram7_128x64``, the allocation count and allocation mask of each checkpoint in flops
   * - history
     - ``rnm_history``
     - record staging register, four ``fakeram_256x64``, group pointers, checkpoint flags
   * - recovery
     - ``rnm_recovery``
     - flush register, checkpoint restore, history walk, pending flush
   * - AHB-Lite target
     - ``rnm_ahb_fabric``, ``rnm_ahb_core``, ``rnm_registers``
     - fabric half, core half of the four-phase bridge, the registers and the constant table
   * - wrappers
     - ``rnm_sram_2p_32x46``, ``rnm_sram_1p_128x64``, ``rnm_sram_1p_256x64``, ``rnm_clock_gate``, ``rnm_sync``, ``rnm_reset_sync``
     - every SRAM, clock gate and synchronizer

Pipeline
--------

A group moves through four registers. Each stage holds its group until the next stage takes it, so a stall at F or at dispatch backs up into D and lowers ``dec_ready``.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded with
     - Logic before it
   * - D
     - the decode group (two entries), with two bits per pair of immediates from one notch edge that tell whether bits 10 to 63 of their sum are all zeros or all ones
     - the per-bit sum check; the data are written into a free entry in every cycle and ``dec_valid`` drives only the valid bits
   * - I
     - idiom kind and value per slot, the 16 constant match bits, each source's and destination's producer slot, each add-immediate's fold fit and zero bits
     - 64-bit compare of every immediate with 16 entries, 6-bit compares across slots, producer select, low ten bits of the fold sum
   * - F
     - new mapping of each slot, checkpoint, group number, the register count, a one-hot select for each of the map reads
     - inline fold value, allocation count, bank select from the free-list heads, decode of the map-read selects
   * - R
     - the renamed group (two entries)
     - AND-OR of the map table under the registered selects, in-group bypass, old mappings; the map table is written at the same edge

Latency is three cycles from the edge that loads D to the edge that loads R, one less than the four allowed. At the edge that loads R the map table takes the group's new mappings from register F, the snapshot staging register takes the map table as it was before the group (for a group with a checkpoint), and the history staging register takes the group's record. Both staging registers write their SRAMs in the next cycle.

Every map write comes from register F or from recovery, so the map's next state never depends on its own read in the same cycle. The loop is the map entry and its write multiplexer. The next group reads the map one cycle after this group wrote it and needs no bypass between groups. Folding uses only values that the detector knows in the group (zero, inline immediates and constant-table values). A source that comes from the map table, even as an inline tag, is never folded, so the fold needs no map read.

Stage F stalls while the group needs a register from a bank whose head is not allocatable, while 256 groups are in flight, or while register F cannot move into R. The fold check is finished in stages D and I, so stage F takes the fold result from flops, and the bank check and allocation count need no adder. A stall changes when a group is renamed, never which registers it is handed.

``dsp_ready`` steers only the read and write pointers of register R and the ``dec_ready`` flop. ``dsp_valid`` is register R's occupancy gated by the block's ready state, so it falls at the edge that registers a flush.

Free list
---------

The pool is one ring of 1024 entries spread over eight banks in strict rotation. Ring entry n lies in bank n mod 8 at bank position (n div 8) mod 128. A bank holds 32 words of four register numbers and a 6-bit Hamming code, which corrects one bit in the 46-bit code word. Bit 10r to 10r+9 of a word holds the register at word position r, and bits 40 to 45 hold the check bits.

The allocation count T gives every bank's head. The k-th register of a group comes from ring entry T+k, and T advances by the group's register count when it enters F. The free count F gives every bank's tail in the same way, and the k-th accepted free lane of a cycle goes to ring entry F+k. Because both counts move the banks in rotation, the banks never differ by more than one entry and no bank holds more than 126 free registers. Restoring T frees every register taken after the restore point without a walk.

Each bank has:

* a head buffer of two words in flops, refilled from its SRAM read port one word ahead of the head,
* a gather buffer that collects freed registers into a word and writes it with its code,
* a written-word pointer. The head buffer and its prefetch never pass it, so a register still in a gather buffer is not allocatable.

A bank's head is allocatable when its head word is in the head buffer. At most 3 registers a bank, 24 in all, wait in gather buffers.

1007 is not a multiple of 32, so initialization writes 31 full words in each bank (p17 to p1008, ring entries 0 to 991) and preloads each gather buffer with the rest of its bank (p1009 to p1023, two registers in banks 0 to 6 and one in bank 7). Then the first two words of each bank are read into its head buffer. ``dec_ready`` stays low and STATUS.ready stays 0 until that is done, 36 cycles after the core reset ends.

The code is checked on every word read into a head buffer. A single-bit error is corrected and counted in ECC_COUNT. ECC_INJECT inverts one bit of the next word that a gather buffer writes, so the correction path can be tested from the bus.

Checkpoints
-----------

The twelve ``fakeram7_128x64`` hold 128 snapshots of the 768-bit map, one word each. Macro i holds bits 64i to 64i+63 of the map, in which entry e lies in bits 12e to 12e+11. A snapshot is the map at the start of its group. For each checkpoint the allocation count T at the start of the group and the group's allocation mask (the slots that took a register) are kept in flops, 128 x 18 bits.

Checkpoints are taken at F in order and released in order when their group retires. A count C of taken checkpoints is kept at F and a second one at R, so that a flush can drop the checkpoints of groups that never reached R.

History
-------

The four ``fakeram_256x64`` hold one 256-bit record per group, addressed by the group number. Record bits 31s to 31s+30 describe slot s, and bits 248 to 255 describe the group.

.. list-table::
   :header-rows: 1

   * - Bits of slot s
     - Field
   * - 31s+30
     - destination valid (a new mapping)
   * - 31s+29 to 31s+24
     - architectural destination
   * - 31s+23 to 31s+12
     - old mapping
   * - 31s+11 to 31s
     - new mapping
   * - 255
     - the group has a checkpoint
   * - 254 to 248
     - checkpoint number

A slot took a register from the pool when its destination is valid and its new mapping is a pool register. The history pointers are the oldest group in flight H, the next group number N (at F), and the youngest group that reached R, Y. T_R is the allocation count as of Y. A 256-bit flag array in flops marks the groups that hold a checkpoint, so that a retire releases it without reading the SRAM.

Recovery
--------

The flush inputs are registered at edge f. From that edge the block is not ready: ``dsp_valid`` and ``dec_ready`` are low, and nothing moves in the pipeline. At edge f+1 every group in D, I, F and R is dropped. The group that loaded R at edge f has written the map and may still be in the staging registers. Its snapshot write is cancelled, and its record is used from the staging register by a walk. The group that loaded F at edge f advanced T, C and N, and those are rolled back to their values at R (T_R, the count C at R, Y+1).

Checkpoint restore (``flush_ckpt_valid`` = 1), for a flush at point (g, k) with checkpoint c:

.. list-table::
   :header-rows: 1

   * - Cycle after edge f
     - Action
   * - 1
     - read record g, load T_R with T(c) from the flops, and register T(c) and the kept slots of the allocation mask
   * - 2
     - read snapshot c, load T with T(c) and start the free-list head re-read at T(c), register the kept slots of record g for the map's write ports, and stage record g with destination valid cleared from slot k on (when k < ``SLOTS``)
   * - 3
     - write the map once (for each entry the new mapping of the latest slot below k of record g that writes it, else the snapshot), step T and T_R over the registers taken by slots 0 to k-1, write record g back, and end the restore, with ``dec_ready`` high from the edge that ends this cycle

The first head word is in place at edge f+3. If the kept registers cross into the next head word, that bank's second word arrives at edge f+4, before any group can reach F. After the restore Y = g, T_R = T, N = g+1 and the checkpoint count is c+1. The staging register of the squashed group that loaded R at edge f never writes its snapshot, and its record never counts, because Y has moved back past it.

Walk (``flush_ckpt_valid`` = 0): the history is walked from Y back to g, one record a cycle, starting one cycle after the flush is decided. The record of the group that loaded R at edge f is written to the SRAM in cycle 1 as usual, so the walk reads every record, the youngest included, from the SRAM. Each record is decoded at the SRAM output into a register per slot (write enable, destination and old mapping) and undone two cycles after its read, and T_R drops in that cycle, so the map's write ports are driven only from flops. Every slot of the records after g, and the slots from k on of record g, are undone: the map entry of the slot's destination takes its old mapping, T_R drops by one for each undone slot that took a register. Every group after g gives back its checkpoint, and g keeps its own, whatever k. When several undone slots of one record write the same register, the earliest slot's old mapping wins, so the walk drives the map write ports in reverse slot order. Records are walked from young to old, so across records the oldest undone mapping is the one that stays. Record g is written back in the cycle it is undone. In the next cycle T = T_R, the head buffers are re-read, Y = g and N = g+1.

Every restore, of either kind, moves Y and T_R to the restored point, and the record staging register then holds the written-back record of g with nothing left to write. A second flush before any new group reaches R therefore walks only what lies between its point and the first one's. During a walk T and FREE_COUNT keep their values from before the flush until the walk ends.

A flush during a restore or walk is compared with the point being restored (and with the waiting point, if any), counting age from H and, within one group, by keep. A younger or equal point is ignored. An older point with a checkpoint abandons the running restore and starts at once, which is safe because it overwrites the whole map and T from its snapshot. An older point without a checkpoint waits and starts when the running restore ends.

Map table
---------

Each of the 64 entries is a 12-bit register behind its own clock gate, enabled when a write port or the restore load names it. The write ports, one per slot, carry (destination, tag) pairs. In rename the latest slot that names an entry wins. In a walk the ports are fed in reverse slot order, so the same priority gives the earliest slot. The restore load writes every entry from the snapshot unless a port writes it in the same cycle. The table drives its 768 bits to the resolver's read ports (four per slot) and to the snapshot staging register.

AHB-Lite target and registers
-----------------------------

The fabric half decodes the address phase, holds the address, write flag and write data, and raises a request. The core half synchronizes the request through two flops, copies the held address and data into its own flops, registers the address decode in one cycle and performs the access in the next, holds the response and raises an acknowledge. The fabric half synchronizes the acknowledge, completes the bus transfer, and drops the request. The core half drops the acknowledge when it sees the request low. The core's ready state crosses to the fabric half through a third synchronizer, and while it is low the fabric half answers ERROR at once without a request.

The held address, data and write flag are not reset. A fabric reset clears only the request and the response state. The core half therefore sees either a steady request with steady data or no request at all, and a write is performed as issued or not at all.

Fabric reset length
   When ``fabric_rst_n`` falls the request clears at the next ``fabric_clk`` edge, within 2.5 ns. The request then crosses in at most 0.87 ns and takes up to three ``core_clk`` edges (2.61 ns) through the synchronizer, so the core half sees it low within 6.0 ns. If the core half had already taken the request, it has performed the access in that time and drops its acknowledge two cycles later, at 7.8 ns at the latest. The fabric half leaves reset two ``fabric_clk`` edges after ``fabric_rst_n`` rises, and its acknowledge synchronizer restarts from 0. A minimum assertion of 4 ``fabric_clk`` cycles (10 ns) therefore lets the acknowledge fall before the fabric half can start a new request.

Core reset length
   All core logic except the reset synchronizer resets synchronously, and the synchronizer holds its output asserted for two edges after ``core_rst_n`` rises. A minimum assertion of 4 ``core_clk`` cycles gives every flop at least four reset edges. The core's ready state stays low through the 36 initialization cycles, far longer than the 7.5 ns that the fabric half needs to see it, so a transfer that was waiting for the core is always ended with ERROR.

Clocking, test and power
------------------------

``core_clk`` clocks everything but the fabric half of the bridge. Clock gates (``ICGx1`` cells behind ``rnm_clock_gate``, test enable on ``scan_en``) sit on each map entry, on the snapshot staging register and on the history staging register. ASAP7's scan flops have no asynchronous reset, so only the two reset synchronizers use asynchronous flops and every other flop resets synchronously. Full scan is 16 chains. No chain mixes ``core_clk`` and ``fabric_clk``, so chain 15 serves the fabric domain and chains 0 to 14 the core. No chain ends on a synchronizer's first stage.

Every crossing between the clocks goes through ``rnm_sync`` (two flops) or is held data qualified by a synchronized request or acknowledge. Its delay is bounded to 870 ps.

Cells are LVT, with SLVT only where a path needs it, and at most 35% of cells.

The power grid is M1 rails with straps on M6 and M7, at most 12% of M6 tracks and 20% of M7 tracks. The chip grid meets the block on its M7 straps, which are the block's supply pins, and the block's static drop of 3% per rail is counted from those pins down to the cells. The drop in the chip grid above belongs to the chip, and the integration notes give each strap's current. No shape lies on M8, M9, V7 or V8.

ECO readiness
-------------

The block goes into every core, so a logic fault found after the masks are made must be fixable in the metal layers alone. Release 1.3 therefore holds clusters of spare cells in its base layers, and DECAP cells in the row gaps. A metal fix takes a spare near the logic that it changes, cuts the spare's tie wires and wires its pins in metal.

Spare distance
   A fix that puts a spare gate into a net cuts the net beside its load, runs it D um to the spare and D um back. The net's driver then also drives D um of wire and the spare's input, and the spare drives D um and the load. For an x1 driver and a NAND2x1 spare at SS (Liberty tables, input slew 40 ps) on M2 and M3 wire (41.3 ohm/um, 0.169 fF/um, the mean of the two layers' settings), the fix adds 15 ps with the spare beside the load, 57 ps at 20 um, 68 ps at 25 um and 104 ps at 40 um. The fix must keep the ECO's setup margin of 20 ps at 870 ps. Over the 121,455 output pins of standard cells of release 1.2 the worst setup slack through a pin is 274 ps on average, which allows D = 92 um, but a tenth of the pins have less than 92 ps, which allows only 26 um. D is therefore 25 um, so that a fix on nine nets in ten still meets timing (``make spare-distance``, on the routed database of release 1.2).

Clusters
   Every placed standard cell has a spare of each kind of the mix within 25 um, measured between cell centres along x and y, as wires run. The clusters stand on a grid of 22 um over the cell area of the L, one in each square that holds standard cells, at the mean of those cells' centres, with 3 um left for the spread of a cluster. The grid gives 80 clusters. Five more serve the cells that the grid leaves farther than 22 um from a cluster, and six more serve the hold buffers in the 1.3 um channel between the two columns of history SRAMs, which no spare wider than the free stretches there can enter. Release 1.3 has 91 clusters.

.. list-table:: Spares of one cluster
   :header-rows: 1

   * - Cell (LVT)
     - Count
     - Use in a fix
   * - ``INVx2``
     - 2
     - inversion, the most common fix
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater for the fix's wire, or a delay for hold
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a gating term, or an inverter with one input tied
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a select or an AND-OR term, as the block's AO and OA logic uses
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - a compare or a parity bit
   * - ``SDFHx1``
     - 1
     - a state bit, the block's own scan flop
   * - ``TIEHIx1``
     - 1
     - a constant 1 for an input that a fix must hold high

Every spare but the ``TIEHIx1`` has a ``TIELOx1`` of its own beside it, which drives all its inputs and nothing else, so that a fix that takes a spare cuts only that spare's tie wires. Outputs are open. The flop's clock, data, scan input and scan enable are tied low, so it is in no chain and no clock tree. A fix that uses it connects its clock pin to the nearest leaf net of ``core_clk`` in metal. Sign-off's clock, constraint and exception checks take the tied flops as they are (trial of ``eco-spares``, 66,036 timed endpoints as in release 1.2), so the spares need no constraint file of their own. Spares are LVT and never SLVT.

A spare is named ``spare_x<X>y<Y>_<cell>_<n>``, where (X, Y) is its cluster's point in whole um, its tie cell ``spare_x<X>y<Y>_<cell>_<n>_tie`` and the tie net ``spare_x<X>y<Y>_<cell>_<n>_low``.

.. list-table:: Spare figures of release 1.3 (``make check-spares``)
   :header-rows: 1

   * - Item
     - Figure
   * - clusters
     - 91
   * - spares
     - 1,456 (1.6% of the 92,499 synthesized cells, 1.2% of the 121,108 placed standard cells), 172 um\ :sup:`2`
   * - tie cells
     - 1,365, 60 um\ :sup:`2`
   * - spares and ties
     - 2,821 cells, 232 um\ :sup:`2` (1.4% of the standard-cell area)
   * - farthest spare of a kind from a cell
     - 24.6 um (``SDFHx1``)

The spares are placed into the row gaps of the routed layout, with every start cell locked. They stay out of the macros and their halos, the notch and the gcells that the base route left over capacity (run record ``route-congestion``). Each signal pin of a spare has a shape on M1 or M2 that lies clear of every M6 and M7 strap, because the via stacks from the rails up to the straps take M2 and M3 there. Only the tie nets are routed.

Metal fixes
   A metal fix is made on the routed database of the release that it changes, and only its own nets are routed. The fix finds its cone by query, takes for each gate the nearest spare of its kind, one of two in a cluster where the cluster has two, cuts the inputs that it uses from their tie net, and moves the start pins that it changes to the spares' outputs. Before the route the wiring to every pin that left its net is cut back. The router then works with every wire of the layout held as a fixed shape, the fix's own nets included, on M2 and M3 alone. A start net that gains pins gets those pins joined to one of its own pins, where the new wire lands beside the held via, and the new wiring is added to the net's old wiring. No cell moves or changes, and only the masks of V1, M2, V2 and M3 differ. Release 1.4 was made so (run record ``eco-inject``). It took eight spares, and every kind still has a spare within 25 um of every standard cell (``make check-inject-spares``). Of the kinds that it took, ``OAI22x1`` is now the farthest at 24.5 um and ``OAI21x1`` grew most, from 23.3 to 23.9 um; the farthest of all is still ``SDFHx1`` at 24.6 um.

Decoupling fill
   Every row gap that takes a DECAP cell is filled with the widest that fit, and filler cells take the rest. The gaps within 1 um of the clock tree's buffers and gates, the map table, the dispatch buffer and the SRAMs are filled first. A DECAP cell is a pair of LVT transistors with their gates held on, as many fins as an inverter of the same drive, so each ``DECAPxN`` is taken as N times the input capacitance of ``INVx1`` at TT (0.64 fF). The kit's Liberty has no model of a DECAP cell, so its leakage is not in sign-off's power figure.

.. list-table:: DECAP fill of release 1.3 (``make spares``, log of the ECO stage, estimates)
   :header-rows: 1

   * - Item
     - Figure
   * - cells
     - 55,900: 11,891 ``DECAPx10``, 8,808 ``DECAPx6``, 8,041 ``DECAPx4``, 15,139 ``DECAPx2``, 12,021 ``DECAPx1``
   * - area
     - 8,810 um\ :sup:`2`, 88% of the free row space (filler cells take the other 1,254 um\ :sup:`2`)
   * - beside the clock tree, map table, dispatch buffer and SRAMs
     - 16,530, 1,519, 3,737 and 2,749 cells; 31,365 elsewhere
   * - capacitance
     - about 158 pF between VDD and VSS (estimate)

Floorplan
---------

The outline is a square bounding box with its north-east quarter removed. The notch holds decode's micro-op queue, so no cell, row, strap or wire of this block lies there.

The outline is fixed, and the chip keeps a hole of this size for the block. It was derived once from the frozen netlist (RTL at ae0989e, ``SLOTS`` = 7): 12,728 um\ :sup:`2` of cells and 7,960 um\ :sup:`2` of macros at 56% starting utilization give an L of 36,943 um\ :sup:`2`, a box of 221.94 um; the quadrant is rounded up to a whole number of row pairs (103 pairs of 0.54 um rows):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - box side
     - 222.48 um (bounding box 49,497 um\ :sup:`2`, within the goal of 49,500 um\ :sup:`2`)
   * - quadrant (notch corner)
     - 111.24 um, at (111.24, 111.24) from the south-west corner
   * - L
     - 37,123 um\ :sup:`2`, 55.7% starting utilization for the frozen netlist
   * - most starting utilization
     - 60%

The floorplan takes these figures as stated, prints the utilization that the netlist gives over the L, and stops, rather than resize the die, when the netlist fills more than 60% of it or the macro columns need a larger box. The floorplan check holds the die to the same box and quadrant.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north-west arm
     - checkpoint SRAMs in columns against the north and west edges, pins toward the map; decode slots 0 to 2 along the notch edge with their D register and stage I logic
   * - south-east arm
     - history SRAMs against the east edge, pins facing west; decode slots 3 to 6 along the notch edge with their D register and stage I logic
   * - south-west quadrant
     - map table and resolver at the inner corner, free-list banks between the commit pins and stage F, AHB bridge and synchronizers at the west edge, register R along the south edge

Decode slots 0 to 2 (the lower ``SLOTS``/2, rounded down) enter on the notch's west-facing edge and slots 3 to 6 on its north-facing edge, with ``dec_valid`` and ``dec_ready`` nearest the corner. A pair of immediates from the two edges is checked for folding only after register D, in stage I, so that no decode input crosses to the other arm before its first register. Dispatch leaves along the south edge in slot order. Commit, flush, AHB-Lite, clocks, resets and scan are on the west edge.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - period
     - 870 ps at SS 0.63 V 100 C, setup uncertainty 26 ps, hold 8 ps, 5% OCV
   * - inputs
     - decode 350 ps, commit 390 ps, flush 470 ps, ``dsp_ready`` 350 ps, AHB 1.0 ns
   * - outputs
     - dispatch 435 ps, ``dec_ready`` 435 ps, AHB 1.0 ns
   * - crossings
     - at most 870 ps on any synchronized path
   * - port drive and load
     - BUFx4 LVT, 4 fF (10 fF on AHB)
   * - shift
     - 10 ns, scan ports 3.0 ns in and out

Every input goes into a register and every output leaves one, except ``dsp_ready``, ``dsp_valid`` and the raw ``flush_valid`` into the ``dec_ready`` flop. ``dsp_ready`` reaches the pointers of register R and the ``dec_ready`` flop in the same cycle, so its path has 870 - 350 - 26 = 494 ps less setup. The flush input has 870 - 470 - 26 = 374 ps to its register, so it goes into the flush register with no logic ahead of it. ``dsp_valid`` is an AND of two flops, within the 435 ps output budget.
