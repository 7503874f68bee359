Goatfish-RNM interface
======================

Goatfish-RNM renames one group of up to ``SLOTS`` micro-ops per ``core_clk`` cycle. This document gives what is seen at the ports and in the AHB-Lite registers, fully enough to verify the block from its pins. Widths are given for ``SLOTS`` = 7, the size at which the block is built. Every bus is flat and packed with slot 0 in the low bits, and the sources of a slot are packed with source 0 in the low bits. A field is ignored while the valid bit that qualifies it is low. The micro-architecture behind these rules is in the Goatfish-RNM specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``core_clk``
     - in
     - 1.15 GHz (870 ps) rename clock, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a synchronizer on ``core_clk``
   * - ``fabric_clk``
     - in
     - 400 MHz (2.5 ns) clock of the AHB-Lite bus, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - fabric reset, active low, asserted asynchronously, released through a synchronizer on ``fabric_clk``

All ports other than ``ahb_*`` are sampled and driven on the rising edge of ``core_clk``. The ``ahb_*`` ports are on the rising edge of ``fabric_clk``.

Both clocks run while either reset is asserted and while the core initializes. At other times either clock may stop between edges, and an AHB transfer that needs the stopped side waits in wait states.

Register space and tags
-----------------------

There are 1024 physical registers. Register p0 reads as zero, p1 to p16 hold the values of constant-table entries 0 to 15, and p17 to p1023 (1007 registers) form the free pool.

A tag is 12 bits. The same format is used in the map table and on every tag port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11
     - kind
     - 0 for a physical register, 1 for an inline immediate
   * - 10:1
     - payload
     - register number, or the immediate as a 10-bit two's complement value
   * - 0
     - ready
     - 1 for an inline immediate, p0 and p1 to p16; 0 for a register taken from the pool

After a core reset every architectural register maps to p0 with ready set (tag ``12'h001``).

Decode link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dec_valid``
     - in
     - 1
     - a group is offered
   * - ``dec_ready``
     - out
     - 1
     - the group is taken at the rising edge where both are high (driven from a flop)
   * - ``dec_slot_valid``
     - in
     - 7
     - micro-op present in the slot
   * - ``dec_op``
     - in
     - 7 x 5
     - micro-op class (table below)
   * - ``dec_src_valid``
     - in
     - 7 x 3
     - source present
   * - ``dec_src``
     - in
     - 7 x 3 x 6
     - architectural source register
   * - ``dec_dst_valid``
     - in
     - 7
     - the slot writes an architectural register
   * - ``dec_dst``
     - in
     - 7 x 6
     - architectural destination register
   * - ``dec_imm``
     - in
     - 7 x 64
     - immediate
   * - ``dec_ctrl``
     - in
     - 7 x 24
     - control bits, passed to dispatch unchanged

A slot whose ``dec_slot_valid`` bit is 0 is ignored, whatever its other fields hold. Source and destination valid bits count only in a valid slot. A group may have no valid slot. It is then renamed and dispatched like any other group, with a history entry and no registers.

.. list-table:: Micro-op classes
   :header-rows: 1

   * - Code
     - Class
     - Rename treatment
   * - 0
     - other
     - sources renamed, destination allocated
   * - 1, 2, 3, 4, 5
     - register ALU: add, subtract, and, or, exclusive or
     - subtract and exclusive or are zeroing idioms when both source 0 and source 1 are valid and name the same register
   * - 6
     - move immediate
     - destination takes the immediate: zero idiom, inline immediate or constant-table match
   * - 7
     - add immediate
     - destination is source 0 plus the immediate, folded when source 0 is known in the group
   * - 8
     - branch
     - sources renamed, destination allocated if valid, takes a checkpoint for the group
   * - 9 to 31
     - other
     - as code 0

Dispatch link
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dsp_valid``
     - out
     - 1
     - a renamed group is offered
   * - ``dsp_ready``
     - in
     - 1
     - the group is taken at the rising edge where both are high
   * - ``dsp_slot_valid``
     - out
     - 7
     - copy of ``dec_slot_valid``
   * - ``dsp_src_tag``
     - out
     - 7 x 3 x 12
     - renamed source tags
   * - ``dsp_dst_valid``
     - out
     - 7
     - the slot has a new mapping (valid slot with a valid destination)
   * - ``dsp_dst_tag``
     - out
     - 7 x 12
     - new mapping of the destination
   * - ``dsp_old_tag``
     - out
     - 7 x 12
     - mapping that the new one replaces
   * - ``dsp_old_free``
     - out
     - 7
     - the old mapping is a pool register (kind 0, p17 or above), to be freed when the slot commits
   * - ``dsp_folded``
     - out
     - 7
     - the result is known at rename and the micro-op needs no execution
   * - ``dsp_imm``, ``dsp_ctrl``
     - out
     - 7 x 64, 7 x 24
     - copies of ``dec_imm`` and ``dec_ctrl``
   * - ``dsp_group``
     - out
     - 8
     - history index of the group
   * - ``dsp_ckpt_valid``, ``dsp_ckpt``
     - out
     - 1, 7
     - the group took checkpoint ``dsp_ckpt``
   * - ``dsp_const_valid``
     - out
     - 1
     - write ``dsp_const_value`` into register ``dsp_const_reg`` of the register file (no handshake, one cycle)
   * - ``dsp_const_reg``, ``dsp_const_value``
     - out
     - 10, 64
     - register number (1 to 16) and value

Every field of a group on the link is defined, also for absent slots and sources, so that a checker can compare the whole group:

* A source tag is 0 when its slot or its source valid bit is 0.
* ``dsp_dst_valid``, ``dsp_dst_tag``, ``dsp_old_tag``, ``dsp_old_free`` and ``dsp_folded`` are 0 in a slot without a new mapping.
* ``dsp_slot_valid``, ``dsp_imm`` and ``dsp_ctrl`` are copies of the decode fields for every slot, valid or not.
* ``dsp_ckpt`` is 0 when ``dsp_ckpt_valid`` is 0.

While ``dsp_valid`` is low the other ``dsp_`` group fields are undefined. ``dsp_const_*`` is independent of ``dsp_valid``, and ``dsp_const_reg`` and ``dsp_const_value`` are 0 while ``dsp_const_valid`` is low.

Renaming rules
--------------

The slots of a group are renamed in slot order, as if one after the other.

Source tags
   A valid source takes the new mapping of the nearest earlier slot in the same group whose destination is the same architectural register, else the map table's mapping from before the group.

Old mapping
   The old tag of a destination is found the same way: the nearest earlier slot's new mapping for that register, else the map table's.

New mapping
   The destination of a valid slot gets, in this order of priority:

   #. p0 (tag ``12'h001``) for a zeroing idiom, if the zero idiom is enabled. Zeroing idioms are subtract or exclusive or with source 0 and source 1 both valid and equal, and move immediate with an immediate of 0.
   #. An inline immediate (kind 1, payload the low 10 bits, ready) for a move immediate whose 64-bit immediate lies in -512 to 511, if inline immediates are enabled.
   #. Register p(k+1) (ready) for a move immediate whose immediate equals the value of valid constant-table entry k, if the constant table is enabled. The lowest matching entry wins.
   #. For an add immediate, if folding is enabled: when source 0 is valid and its nearest earlier writer in the same group got its new mapping by rule 1, 2 or 3, the sum S of that writer's value and this slot's immediate (64 bits, wrapping) is formed. The writer's value is 0 for a zeroing idiom and its immediate for a move immediate. If S is 0 and the zero idiom is enabled, the destination gets p0. Otherwise, if S lies in -512 to 511 and inline immediates are enabled, it gets the inline immediate S. Otherwise the slot is not folded. Only one level is folded: a writer that was itself folded by this rule, or a source that comes from the map table, is never folded through, whatever its tag.
   #. Otherwise the next register of the free pool, with ready clear.

   ``dsp_folded`` is 1 exactly for slots whose new mapping came from rules 1 to 4. A folded slot takes no register from the pool.

Registers from the pool
   The free pool is one ring of 1024 entries. Allocation takes entries in order from the allocation count T and frees are written in order from the free count F, both modulo 1024. After a core reset entry n holds p(17+n) for n from 0 to 1006, T is 0 and F is 1007. The k-th register that the block allocates is the entry at T, and T then advances by one. The k-th accepted free is written at F, and F then advances by one. The registers of a group are allocated in slot order. A restore sets T back (see Flush and restore) and leaves the ring as it is, so the registers between the restored T and the old T are handed out again, in the same order.

Checkpoints
   A group that contains a valid branch slot takes the next checkpoint if fewer than 128 are in use. Otherwise it goes on without one. Checkpoints are taken in order, 0 to 127 and round again, and the oldest is released when its group retires. A flush releases the checkpoints of the groups after the group that holds its point, and that group keeps its own until it retires.

Group numbers
   Groups are numbered in order, modulo 256, starting from 0 after a core reset. At most 256 groups are in flight (renamed and not retired). Decode is stalled while 256 are in flight. With ``dsp_ready`` high, a group that waits for this limit is offered on the dispatch link from the third edge after the edge that takes the ``cmt_retire`` which makes room.

Fold counters
   When a group is renamed, the counters of the AHB registers FOLD_ZERO, FOLD_INLINE, FOLD_CONST and FOLD_ADDI advance by the number of its slots whose new mapping came from rules 1, 2, 3 and 4. A group that is squashed by a flush before it is offered on the dispatch link may or may not have been counted, and one that was offered has been.

Throughput and latency
   With ``dsp_ready`` high, registers and history entries available and no flush, one group is taken and one is dispatched every cycle. A group taken at edge t is offered on the dispatch link from edge t+3 at the earliest, which is three cycles from the edge that loads it into the decode buffer to the edge that loads the dispatch buffer. ``dsp_ready`` may be held low for any time; the block holds the group and ``dec_ready`` falls when the two-entry buffers fill.

Commit
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmt_free_valid``
     - in
     - 7
     - lane carries a register to free
   * - ``cmt_free_reg``
     - in
     - 7 x 10
     - register number
   * - ``cmt_retire``
     - in
     - 1
     - the oldest group in flight has retired

Commit never waits. Every valid lane is accepted in every cycle, also during a flush, a restore or a walk. Lanes are taken in lane order, lane 0 first. A lane whose register is below p17 is dropped, so p0 and the constant registers never enter the pool. Commit must free only old mappings that dispatch marked with ``dsp_old_free``, each once, and only for slots that are not squashed. ``cmt_retire`` must name a group that dispatch has taken in an earlier cycle. Retiring a group releases its history entry and its checkpoint, if it has one.

A freed register becomes allocatable once the word that holds it has been written to its bank, which takes four frees into that bank. Rename stalls while a group needs more registers than are allocatable. With ``dsp_ready`` high, a group that waits for a freed register is offered on the dispatch link from the sixth edge after the edge that takes the free which completes that register's word. Up to 24 registers can be held back in the gather buffers, so a checker must not expect a register to be handed out again at any particular time.

Flush and restore
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``flush_valid``
     - in
     - 1
     - flush request
   * - ``flush_group``
     - in
     - 8
     - group that holds the flush point
   * - ``flush_keep``
     - in
     - 4
     - number of slots of that group that stay, 0 to ``SLOTS`` (larger values count as ``SLOTS``)
   * - ``flush_ckpt_valid``, ``flush_ckpt``
     - in
     - 1, 7
     - the group's checkpoint, as dispatch received it; 0 means restore by a walk of the history

A flush at point (g, k) discards every micro-op after the first k slots of group g and restores the map table and T to the state after those k slots. The block then renames the next group that decode offers as group g+1.

Flush requests follow these rules:

* ``flush_group`` names a group that dispatch took in an earlier cycle than the flush and that has not retired, nor retires in the same cycle.
* ``flush_ckpt_valid`` may be 1 only if the group took a checkpoint, and ``flush_ckpt`` is then its number. A flush of a group with a checkpoint may still ask for a walk.
* A group that is on the dispatch link in the flush cycle is younger than any flush point, and dispatch must drop it, whether or not it was taken. A decode transfer in the flush cycle is dropped too, because decode flushes its own queue.

The block registers the flush at the first edge after it is on the pins (edge f). From edge f ``dsp_valid`` is low and ``dec_ready`` is low until the restore ends. ``dec_ready`` is also low in the cycle after every cycle in which ``flush_valid`` is high, even when that flush is ignored, so a flush on the pins in the last cycle of a restore ends it one cycle later. Every group held inside the block at edge f is dropped.

A flush with a checkpoint ends within 4 cycles of the flush on the pins: ``dec_ready`` is high again from edge f+3 at the latest, with the map table, T and the free-list head words restored. A flush without a checkpoint walks the history one group a cycle, from the youngest group that reached the dispatch buffer back to group g. A walk of n groups ends with ``dec_ready`` high from edge f+n+5 (from edge 77 for a walk of 2 groups whose flush is registered at edge 70). A walk that waited for a running restore starts as if its flush were registered at the first edge of that restore's last cycle.

When flushes meet, the outcome is defined as follows. Age is counted from the oldest group in flight, and for one group a smaller keep is the older point.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - flush while no restore is running
     - restore to its point
   * - flush during a restore or walk, older point, with a checkpoint
     - the running restore is abandoned and this one starts at once, so it ends within 4 cycles
   * - flush during a restore or walk, older point, without a checkpoint
     - it waits and starts when the running restore ends (only the oldest waiting point is kept)
   * - flush during a restore or walk, same or younger point
     - ignored, because it names work that is already squashed
   * - flush and retire in one cycle
     - both take effect
   * - flush and frees in one cycle, or frees during a restore
     - both take effect, the frees are written at F as usual
   * - two flushes into one group without a checkpoint, keep decreasing
     - the second undoes only the slots between the two keeps

A flush is during a restore when it is on the pins in a cycle after the first flush's while ``dec_ready`` is still low. The branch unit never sends a flush for a squashed group. After a restore has ended (``dec_ready`` high) no flush may name a point younger than the restored one, because those group numbers are used again.

AHB-Lite target
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - target selected
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - only 2 (32 bits) is supported
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the bus is ready (previous data phase complete)
   * - ``ahb_hreadyout``
     - out
     - 1
     - this target's data phase is complete
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR response when 1

A transfer is started by an address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. Bursts of SINGLE and INCR work as single transfers. The target has one transfer outstanding. It inserts wait states (``ahb_hreadyout`` low) while the transfer crosses into the core domain and back, and completes with OKAY or with the two-cycle ERROR response. A read takes 5 ``fabric_clk`` cycles in its data phase and a write 6, at most 7 and 8 when a synchronizer resolves late. A transfer issued right behind one that ended with OKAY waits for its acknowledge to fall and takes 7 or 8 cycles, read or write, and one issued right behind an ERROR takes at most 7, all at most 11 when the synchronizers resolve late. A transfer that the core half refuses (an address outside the register table, or a write that the register does not take) takes one cycle more than these figures, because its ERROR response has two cycles. ``ahb_hrdata`` is 0 except in the last cycle of a read with OKAY.

A transfer gets ERROR, and changes nothing, when:

* ``ahb_hsize`` is not 2 or the address is not a multiple of 4,
* the address is not in the register table, or a write names a read-only register,
* the core is in reset or initializing (until the fabric side has seen the core ready, up to four ``fabric_clk`` cycles after STATUS.ready rises),
* a CONST_LO or CONST_HI write names an entry that is valid or referenced (see below),
* from release 1.4, an ECC_INJECT write with bit 8 set names a bit above 45 (section ECC_INJECT from release 1.4).

Registers
---------

Addresses are byte addresses. Unused bits read as 0 and are ignored on writes. Entry k of the constant table (0 to 15) owns register p(k+1).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - STATUS
     - RO
     - 0
     - [0] ready (out of reset, free list initialized), [1] idle (no group in the pipeline or in flight, and no restore running). A group counts from the edge that takes it from decode until the edge at which it retires, or until the restore that squashes it ends.
   * - 0x004
     - IDIOM_EN
     - RW
     - 0xF
     - [0] zero idiom, [1] inline immediate, [2] constant table, [3] folding
   * - 0x008
     - FREE_COUNT
     - RO
     - 1007
     - [10:0] F - T modulo 1024, the pool registers not allocated
   * - 0x00C
     - ECC_COUNT
     - RW
     - 0
     - [31:0] single-bit errors corrected in free-list words; a write clears it
   * - 0x010
     - ECC_INJECT
     - RW
     - 0
     - [5:0] bit of the 46-bit code word, [8] armed
   * - 0x020
     - FOLD_ZERO
     - RW
     - 0
     - [31:0] slots renamed to p0 by rule 1; a write clears it
   * - 0x024
     - FOLD_INLINE
     - RW
     - 0
     - [31:0] slots renamed to an inline immediate by rule 2; a write clears it
   * - 0x028
     - FOLD_CONST
     - RW
     - 0
     - [31:0] slots renamed to a constant register by rule 3; a write clears it
   * - 0x02C
     - FOLD_ADDI
     - RW
     - 0
     - [31:0] add immediates folded by rule 4; a write clears it
   * - 0x100 + 8k
     - CONST_LO[k]
     - RW
     - 0
     - [31:0] low half of entry k's value
   * - 0x104 + 8k
     - CONST_HI[k]
     - RW
     - 0
     - [31:0] high half of entry k's value
   * - 0x200 + 4k
     - CONST_CTRL[k]
     - RW
     - 0
     - [0] entry k valid

In release 1.1, counters wrap at 2\ :sup:`32`. A write to ECC_COUNT or a FOLD counter sets it to 0, and counts from groups renamed while the write crosses may land before or after the clear. Release 1.2 loads the written value and stops at the top instead (section Counters from release 1.2).

ECC_INJECT: a write with bit 8 set arms the injection. The next code word that the free list writes from its gather buffers (of several written in one cycle, the lowest-numbered bank's) is stored with bit [5:0] inverted, and bit 8 then clears. The words written at initialization never take the error. Bits 0 to 39 are the four register numbers (register r of the word in bits 10r+9 to 10r) and bits 40 to 45 the check bits. Each time that word is read into a head buffer, the error is corrected, the registers come out right, and ECC_COUNT advances by one. A restore can read the word again, so one injection can count more than once. A bit number above 45 inverts nothing but still disarms. Release 1.4 refuses such a write instead (section ECC_INJECT from release 1.4).

Counters from release 1.2
-------------------------

Release 1.2 changes ECC_COUNT and the four fold counters (FOLD_ZERO, FOLD_INLINE, FOLD_CONST and FOLD_ADDI) in two ways, and nothing else. The text above describes release 1.1, whose layout stays as it was signed off. In release 1.2 a write loads the counter with the written value, and a counter stops at 0xFFFF_FFFF instead of wrapping. Software can then preset a counter so that it reaches the top after a chosen number of events, and a large count never wraps to a small one.

Each counter changes only in a ``core_clk`` cycle in which it is written, in which a group is renamed (fold counters), or in which corrected errors are counted (ECC_COUNT). In such a cycle the new value is as follows, where V is the value before the cycle, N is the count of that cycle and W is the written value.

.. list-table::
   :header-rows: 1

   * - In the cycle
     - New value
   * - a write, with or without a count
     - W
   * - a count N and no write, V + N at most 0xFFFF_FFFF
     - V + N
   * - a count N and no write, V + N above 0xFFFF_FFFF
     - 0xFFFF_FFFF
   * - neither
     - V

N is, for a fold counter, the number of slots of the renamed group whose new mapping came from the counter's rule (0 to ``SLOTS``), and for ECC_COUNT the number of code words corrected in that cycle (0 to 8, one for each bank whose word was corrected). A count that would pass the top leaves the counter at 0xFFFF_FFFF, and it stays there, whatever is counted, until a write or a core reset. A write of 0 clears the counter, and a write of 0xFFFF_FFFF sets it at the top.

A write is performed in one ``core_clk`` cycle, after the address phase and before ``ahb_hreadyout`` rises for it. If a group is renamed, or an error is corrected, in that same cycle, the write wins and that cycle's count is lost. Groups renamed and errors corrected in earlier cycles are counted into the old value, which the write replaces. Those in later cycles are counted from W. Seen from the bus, a read that follows the write therefore returns min(W + C, 0xFFFF_FFFF), where C counts at least what was renamed or corrected after the write completed and at most what was renamed or corrected after its address phase.

A read returns the value in the cycle in which the core performs it, and the order between a read and a count in that cycle is free. A core reset sets every counter to 0. A fabric reset changes no counter, and a write that has reached the core half when the fabric reset is asserted is performed with its whole value or not at all. As in release 1.1, a group squashed by a flush before it is offered on the dispatch link may or may not have been counted, and one that was offered has been.

ECC_INJECT from release 1.4
---------------------------

Release 1.4 changes one case of a write to ECC_INJECT, and nothing else. The text above describes releases 1.1 to 1.3. In release 1.1 a write with bit 8 set and a bit number above 45 arms an injection that inverts nothing, so software that tests the correction gets OKAY and sees no corrected error. In release 1.4 such a write is refused.

.. list-table::
   :header-rows: 1

   * - Write to ECC_INJECT
     - Response
     - Effect
   * - bit 8 set, bits [5:0] from 0 to 45
     - OKAY
     - arms the injection at that bit, as in release 1.1
   * - bit 8 set, bits [5:0] from 46 to 63
     - ERROR
     - none: ECC_INJECT keeps its value, armed or not, with its bit number
   * - bit 8 clear, any bit number
     - OKAY
     - disarms, and bits [5:0] take the written value, as in release 1.1

A refused write is the two-cycle ERROR response of any refused transfer. An injection armed before it stays armed and is carried out by the next code word that the free list writes, after which bit 8 clears as in release 1.1. A read of ECC_INJECT, and every other register, the counters of release 1.2 included, behave as in release 1.3.

The resets apply as for any write. During a core reset, and while the core initializes, the write gets ERROR because the core is not ready, whatever its bits. A write that starts in the first cycle after a fabric reset ends is refused or performed as the table says.

Bank stall from release 1.5
---------------------------

Releases 1.1 to 1.4 count a slot that rule 4 folds (an add immediate whose source is known in the group) as one that takes a register when they check the heads of the free-list banks, though it takes none. A group with such a slot is therefore held until the heads of as many banks, counted from the bank of T, as it has slots with a destination outside rules 1 to 3 are allocatable, and with no free from commit it can be held without end. The tags and registers that the group gets, and every other group, are as specified. From release 1.5 a group waits only for the heads of the registers that it takes, as section Commit says, and a group that takes no register never waits for the free list.

Constant table
--------------

A value is written in two halves, CONST_LO and CONST_HI, and the entry is then made valid by a write of 1 to CONST_CTRL. A write to CONST_LO or CONST_HI is accepted only while the entry is invalid, STATUS.idle is 1 and no map table entry holds p(k+1). Otherwise it gets ERROR and changes nothing. This keeps every tag p(k+1) that is in flight or in the map table bound to one value.

A write of 1 to CONST_CTRL of an invalid entry writes the value into p(k+1) of the register file on ``dsp_const_*`` (one cycle with ``dsp_const_valid`` high, ``dsp_const_reg`` = k+1) and sets the entry valid. Groups that enter stage I from the next cycle on can match it. A write of 1 to a valid entry changes nothing. A write of 0 clears valid, and groups that enter stage I from the next cycle on no longer match. Groups renamed while a CONST_CTRL or IDIOM_EN write crosses may see the old or the new setting, and every group sees one setting for all its slots.

Reads and writes are performed in the core domain in the order the bus issues them. A read of FREE_COUNT returns the count at the moment the core performs it. During a walk the count keeps its value from before the flush until the walk ends, and in the cycle after a checkpoint restore's map write it can read up to 8 high.

Resets
------

Each reset can be asserted alone, at any time, and for any length at or above its minimum. While a reset is asserted, and until its domain's logic has left reset, the ports of that domain accept no transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum assertion
   * - ``core_rst_n``
     - map table, pipeline, free list (re-initialized), checkpoints, history, AHB registers, the core half of the bridge
     - the contents of the SRAMs, which are rewritten or never read before they are written; the fabric half of the bridge
     - 4 ``core_clk`` cycles
   * - ``fabric_rst_n``
     - the request of the fabric half, its response state and its acknowledge synchronizer
     - every core register, the held address, data and write flag of the bridge, and the synchronizer of the core's ready state
     - 4 ``fabric_clk`` cycles

The core reset ends at the second rising edge of ``core_clk`` after ``core_rst_n`` rises. The block then initializes the free list for 36 cycles with ``dec_ready`` low, and STATUS.ready rises when that is done. Commit, flush and decode must be idle from the assertion of ``core_rst_n`` until ``dec_ready`` first rises after it, because the block keeps nothing of the groups from before the reset. Inputs on these ports during that time are ignored, except that ``dec_ready`` stays low while ``flush_valid`` is high.

While the core is in reset or initializing, every AHB transfer gets ERROR and nothing is written. A transfer that is waiting for the core when ``core_rst_n`` is asserted ends with ERROR. One that the core has already answered may end with OKAY, and a read then returns the value from before the reset. Either way the core reset clears every register afterwards.

The fabric reset ends at the second rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises, and the first transfer may start in the next cycle. While the fabric half is in reset, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 (from the first ``fabric_clk`` edge after ``fabric_rst_n`` falls, because the outputs come from flops) and every address phase is ignored. A fabric reset clears only the request, so a write that has reached the core half is performed as issued, with its held address and data, or not at all, and never with mixed bits. The minimum length lets the core half finish that transfer and drop its acknowledge before the fabric half leaves reset. The derivation is in the specification.

Both resets together leave the block as after power-up.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, 0 until the chains are stitched in the layout

Chain 15 holds the ``fabric_clk`` flops and chains 0 to 14 the ``core_clk`` flops. In shift mode both clocks run at 10 ns.
