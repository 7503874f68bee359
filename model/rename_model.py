# Goatfish-RNM reference model

from collections import deque
from dataclasses import dataclass, field

SLOTS = 7
SOURCES = 3
ARCH_REGS = 64
CONST_ENTRIES = 16
FIRST_POOL_REG = 17
POOL_REGS = 1007
RING_ENTRIES = 1024
GROUPS = 256
CHECKPOINTS = 128

TAG_ZERO = 0x001
MASK64 = (1 << 64) - 1

OP_SUB = 2
OP_XOR = 5
OP_MOVI = 6
OP_ADDI = 7
OP_BRANCH = 8

RULE_NONE = 0
RULE_ZERO = 1
RULE_INLINE = 2
RULE_CONST = 3
RULE_FOLD = 4
RULE_POOL = 5

ENABLE_ZERO = 1
ENABLE_INLINE = 2
ENABLE_CONST = 4
ENABLE_FOLD = 8

ADDR_STATUS = 0x000
ADDR_IDIOM_EN = 0x004
ADDR_FREE_COUNT = 0x008
ADDR_ECC_COUNT = 0x00C
ADDR_ECC_INJECT = 0x010
ADDR_FOLD = (0x020, 0x024, 0x028, 0x02C)
ADDR_CONST_VALUE = 0x100
ADDR_CONST_CTRL = 0x200


def register_tag(number, ready):
    return (number << 1) | ready


def inline_tag(value):
    return 0x800 | ((value & 0x3FF) << 1) | 1


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def fits_inline(value):
    return -512 <= signed64(value) <= 511


def is_pool_tag(tag):
    return (tag >> 11) == 0 and ((tag >> 1) & 0x3FF) >= FIRST_POOL_REG


@dataclass
class Slot:
    valid: int = 0
    op: int = 0
    src_valid: list = field(default_factory=lambda: [0] * SOURCES)
    src: list = field(default_factory=lambda: [0] * SOURCES)
    dst_valid: int = 0
    dst: int = 0
    imm: int = 0
    ctrl: int = 0


@dataclass
class SlotResult:
    src_tag: list = field(default_factory=lambda: [0] * SOURCES)
    dst_valid: int = 0
    dst_tag: int = 0
    old_tag: int = 0
    old_free: int = 0
    folded: int = 0
    rule: int = RULE_NONE


@dataclass
class Dispatch:
    group: int
    slots: list
    results: list
    ckpt_valid: int
    ckpt: int


@dataclass
class Record:
    dispatch: Dispatch
    map_before: list
    alloc_before: int
    ckpt_next_before: int
    kept: int = SLOTS


class RenameModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.map = [TAG_ZERO] * ARCH_REGS
        self.ring = [0] * RING_ENTRIES
        for entry in range(POOL_REGS):
            self.ring[entry] = FIRST_POOL_REG + entry
        self.alloc_count = 0
        self.free_count = POOL_REGS
        self.group_next = 0
        self.ckpt_next = 0
        self.ckpt_in_use = 0
        self.history = deque()
        self.idiom_enable = 0xF
        self.const_value = [0] * CONST_ENTRIES
        self.const_valid = [0] * CONST_ENTRIES
        self.fold_counters = [0, 0, 0, 0]
        self.ecc_count = 0
        self.ecc_inject = 0
        self.const_writes = []

    # pool registers not allocated
    def free_registers(self):
        return self.free_count - self.alloc_count

    def idle(self):
        return len(self.history) == 0

    def new_mapping(self, slot, writer_of, rules, values):
        enable = self.idiom_enable
        imm = slot.imm & MASK64

        # rules 1 to 3 from the slot alone
        zero_idiom = (slot.op in (OP_SUB, OP_XOR) and slot.src_valid[0]
                      and slot.src_valid[1] and slot.src[0] == slot.src[1])
        zero_idiom = zero_idiom or (slot.op == OP_MOVI and imm == 0)
        if zero_idiom and enable & ENABLE_ZERO:
            return TAG_ZERO, RULE_ZERO, 0
        if slot.op == OP_MOVI and enable & ENABLE_INLINE and fits_inline(imm):
            return inline_tag(imm), RULE_INLINE, imm
        if slot.op == OP_MOVI and enable & ENABLE_CONST:
            for entry in range(CONST_ENTRIES):
                if self.const_valid[entry] and self.const_value[entry] == imm:
                    return register_tag(entry + 1, 1), RULE_CONST, imm

        # rule 4, one level through a writer in the group
        if slot.op == OP_ADDI and enable & ENABLE_FOLD and slot.src_valid[0]:
            writer = writer_of.get(slot.src[0])
            if writer is not None and rules[writer] in (RULE_ZERO, RULE_INLINE, RULE_CONST):
                total = (values[writer] + imm) & MASK64
                if total == 0 and enable & ENABLE_ZERO:
                    return TAG_ZERO, RULE_FOLD, total
                if fits_inline(total) and enable & ENABLE_INLINE:
                    return inline_tag(total), RULE_FOLD, total

        # rule 5
        if self.alloc_count >= self.free_count:
            raise RuntimeError("allocation from an empty pool")
        number = self.ring[self.alloc_count % RING_ENTRIES]
        self.alloc_count += 1
        return register_tag(number, 0), RULE_POOL, None

    def rename(self, slots):
        if len(self.history) >= GROUPS:
            raise RuntimeError("more than 256 groups in flight")
        map_before = list(self.map)
        alloc_before = self.alloc_count
        ckpt_next_before = self.ckpt_next
        writer_of = {}
        rules = [RULE_NONE] * SLOTS
        values = [None] * SLOTS
        results = []

        # slots in order
        for index, slot in enumerate(slots):
            result = SlotResult()
            if slot.valid:
                for source in range(SOURCES):
                    if slot.src_valid[source]:
                        result.src_tag[source] = self.lookup(slot.src[source], writer_of, results)
                if slot.dst_valid:
                    result.old_tag = self.lookup(slot.dst, writer_of, results)
                    tag, rule, value = self.new_mapping(slot, writer_of, rules, values)
                    result.dst_valid = 1
                    result.dst_tag = tag
                    result.old_free = int(is_pool_tag(result.old_tag))
                    result.folded = int(rule != RULE_POOL)
                    result.rule = rule
                    rules[index] = rule
                    values[index] = value
                    writer_of[slot.dst] = index
            results.append(result)

        # map table and fold counters
        for index, slot in enumerate(slots):
            if results[index].dst_valid:
                self.map[slot.dst] = results[index].dst_tag
        for rule in (RULE_ZERO, RULE_INLINE, RULE_CONST, RULE_FOLD):
            count = sum(1 for result in results if result.rule == rule)
            self.fold_counters[rule - 1] = (self.fold_counters[rule - 1] + count) & 0xFFFFFFFF

        # checkpoint and group number
        branch = any(slot.valid and slot.op == OP_BRANCH for slot in slots)
        ckpt_valid = 0
        ckpt = 0
        if branch and self.ckpt_in_use < CHECKPOINTS:
            ckpt_valid = 1
            ckpt = self.ckpt_next
            self.ckpt_next = (self.ckpt_next + 1) % CHECKPOINTS
            self.ckpt_in_use += 1
        dispatch = Dispatch(self.group_next, slots, results, ckpt_valid, ckpt)
        self.group_next = (self.group_next + 1) % GROUPS
        self.history.append(Record(dispatch, map_before, alloc_before, ckpt_next_before))
        return dispatch

    def lookup(self, register, writer_of, results):
        writer = writer_of.get(register)
        if writer is None:
            return self.map[register]
        return results[writer].dst_tag

    def free(self, register):
        if register < FIRST_POOL_REG:
            return
        self.ring[self.free_count % RING_ENTRIES] = register
        self.free_count += 1

    # old registers of the retired group, for commit to free
    def retire(self):
        record = self.history.popleft()
        if record.dispatch.ckpt_valid:
            self.ckpt_in_use -= 1
        registers = []
        for index, result in enumerate(record.dispatch.results):
            if index < record.kept and result.old_free:
                registers.append((result.old_tag >> 1) & 0x3FF)
        return registers

    def find(self, group):
        for position, record in enumerate(self.history):
            if record.dispatch.group == group:
                return position
        raise RuntimeError(f"group {group} is not in flight")

    # a checkpoint restore and a walk give the same state
    def flush(self, group, keep):
        position = self.find(group)
        record = self.history[position]
        keep = min(keep, SLOTS, record.kept)
        self.map = list(record.map_before)
        self.alloc_count = record.alloc_before
        for index in range(keep):
            result = record.dispatch.results[index]
            if result.dst_valid:
                self.map[record.dispatch.slots[index].dst] = result.dst_tag
                if result.rule == RULE_POOL:
                    self.alloc_count += 1
        while len(self.history) > position + 1:
            self.history.pop()
        record.kept = keep
        self.ckpt_next = (record.ckpt_next_before + record.dispatch.ckpt_valid) % CHECKPOINTS
        self.ckpt_in_use = sum(r.dispatch.ckpt_valid for r in self.history)
        self.group_next = (group + 1) % GROUPS

    def const_referenced(self, entry):
        return any((tag >> 11) == 0 and ((tag >> 1) & 0x3FF) == entry + 1 for tag in self.map)

    # returns True for an ERROR response
    def ahb_write(self, address, data, size=2):
        data &= 0xFFFFFFFF
        if size != 2 or address % 4:
            return True
        if address == ADDR_IDIOM_EN:
            self.idiom_enable = data & 0xF
        elif address == ADDR_ECC_COUNT:
            self.ecc_count = 0
        elif address == ADDR_ECC_INJECT:
            self.ecc_inject = data & 0x13F
        elif address in ADDR_FOLD:
            self.fold_counters[ADDR_FOLD.index(address)] = 0
        elif ADDR_CONST_VALUE <= address < ADDR_CONST_VALUE + 8 * CONST_ENTRIES:
            entry = (address - ADDR_CONST_VALUE) // 8
            if self.const_valid[entry] or not self.idle() or self.const_referenced(entry):
                return True
            if address & 4:
                self.const_value[entry] = (self.const_value[entry] & 0xFFFFFFFF) | (data << 32)
            else:
                self.const_value[entry] = (self.const_value[entry] & ~0xFFFFFFFF & MASK64) | data
        elif ADDR_CONST_CTRL <= address < ADDR_CONST_CTRL + 4 * CONST_ENTRIES:
            entry = (address - ADDR_CONST_CTRL) // 4
            if data & 1 and not self.const_valid[entry]:
                self.const_valid[entry] = 1
                self.const_writes.append((entry + 1, self.const_value[entry]))
            elif not data & 1:
                self.const_valid[entry] = 0
        else:
            return True
        return False

    # returns (data, error)
    def ahb_read(self, address, size=2):
        if size != 2 or address % 4:
            return 0, True
        if address == ADDR_STATUS:
            return 1 | (int(self.idle()) << 1), False
        if address == ADDR_IDIOM_EN:
            return self.idiom_enable, False
        if address == ADDR_FREE_COUNT:
            return self.free_registers() % RING_ENTRIES, False
        if address == ADDR_ECC_COUNT:
            return self.ecc_count, False
        if address == ADDR_ECC_INJECT:
            return self.ecc_inject, False
        if address in ADDR_FOLD:
            return self.fold_counters[ADDR_FOLD.index(address)], False
        if ADDR_CONST_VALUE <= address < ADDR_CONST_VALUE + 8 * CONST_ENTRIES:
            entry = (address - ADDR_CONST_VALUE) // 8
            value = self.const_value[entry]
            return (value >> 32 if address & 4 else value) & 0xFFFFFFFF, False
        if ADDR_CONST_CTRL <= address < ADDR_CONST_CTRL + 4 * CONST_ENTRIES:
            return self.const_valid[(address - ADDR_CONST_CTRL) // 4], False
        return 0, True

    # checks that hold at quiescence
    def self_check(self):
        owners = {}
        for tag in self.map:
            if is_pool_tag(tag):
                number = (tag >> 1) & 0x3FF
                if number in owners:
                    raise RuntimeError(f"p{number} mapped twice")
                owners[number] = True
        if self.idle() and self.free_registers() != POOL_REGS - len(owners):
            raise RuntimeError("free count does not match the mapped registers")
        pool = [self.ring[(self.alloc_count + n) % RING_ENTRIES] for n in range(self.free_registers())]
        if len(set(pool)) != len(pool) or any(number in owners for number in pool):
            raise RuntimeError("a register is both free and owned")
