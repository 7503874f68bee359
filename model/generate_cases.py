#!/usr/bin/env python3
# Goatfish-RNM test case generator

import os
import random
import sys

from rename_model import (
    ADDR_CONST_CTRL, ADDR_CONST_VALUE, ADDR_FOLD, ADDR_FREE_COUNT, ADDR_IDIOM_EN,
    ADDR_STATUS, MASK64, OP_ADDI, OP_BRANCH, OP_MOVI, OP_SUB, OP_XOR, SLOTS,
    SOURCES, RenameModel, Slot)

COMMAND = "python3 model/generate_cases.py tests/cases"
RECORD_BITS = 1280
MAGIC = 0x524E4D31

KIND_HEADER = 0x01
KIND_GROUP = 0x02
KIND_FLUSH = 0x03
KIND_COMMIT = 0x04
KIND_AHB_WRITE = 0x05
KIND_AHB_READ = 0x06
KIND_DISPATCH = 0x10
KIND_END = 0xFF

OP_ADD = 1
OP_AND = 3
OP_OR = 4


def pack(fields):
    value = 0
    for field_value, width in fields:
        value = (value << width) | (field_value & ((1 << width) - 1))
    return value


def record(kind, payload):
    return (kind << (RECORD_BITS - 8)) | payload


def decode_word(slots):
    slot_valid = op = src_valid = src = dst_valid = dst = imm = ctrl = 0
    for index, slot in enumerate(slots):
        slot_valid |= slot.valid << index
        op |= slot.op << (5 * index)
        dst_valid |= slot.dst_valid << index
        dst |= slot.dst << (6 * index)
        imm |= (slot.imm & MASK64) << (64 * index)
        ctrl |= slot.ctrl << (24 * index)
        for source in range(SOURCES):
            src_valid |= slot.src_valid[source] << (3 * index + source)
            src |= slot.src[source] << (6 * (3 * index + source))
    return pack([(slot_valid, SLOTS), (op, 5 * SLOTS), (src_valid, 3 * SLOTS), (src, 18 * SLOTS),
                 (dst_valid, SLOTS), (dst, 6 * SLOTS), (imm, 64 * SLOTS), (ctrl, 24 * SLOTS)])


def dispatch_word(dispatch):
    fields = {name: 0 for name in ("slot_valid", "src_tag", "dst_valid", "dst_tag", "old_tag",
                                   "old_free", "folded", "imm", "ctrl")}
    for index, (slot, result) in enumerate(zip(dispatch.slots, dispatch.results)):
        fields["slot_valid"] |= slot.valid << index
        fields["imm"] |= (slot.imm & MASK64) << (64 * index)
        fields["ctrl"] |= slot.ctrl << (24 * index)
        fields["dst_valid"] |= result.dst_valid << index
        fields["dst_tag"] |= result.dst_tag << (12 * index)
        fields["old_tag"] |= result.old_tag << (12 * index)
        fields["old_free"] |= result.old_free << index
        fields["folded"] |= result.folded << index
        for source in range(SOURCES):
            fields["src_tag"] |= result.src_tag[source] << (12 * (3 * index + source))
    return pack([(fields["slot_valid"], SLOTS), (fields["src_tag"], 36 * SLOTS), (fields["dst_valid"], SLOTS),
                 (fields["dst_tag"], 12 * SLOTS), (fields["old_tag"], 12 * SLOTS), (fields["old_free"], SLOTS),
                 (fields["folded"], SLOTS), (fields["imm"], 64 * SLOTS), (fields["ctrl"], 24 * SLOTS),
                 (dispatch.group, 8), (dispatch.ckpt_valid, 1), (dispatch.ckpt, 7)])


def uop(op, dst=None, sources=(), imm=0, ctrl=0):
    slot = Slot(valid=1, op=op, imm=imm & MASK64, ctrl=ctrl)
    for index, register in enumerate(sources):
        if register is not None:
            slot.src_valid[index] = 1
            slot.src[index] = register
    if dst is not None:
        slot.dst_valid = 1
        slot.dst = dst
    return slot


def empty_slot(rng=None):
    slot = Slot()
    if rng:
        slot.op = rng.randrange(32)
        slot.src_valid = [rng.randrange(2) for _ in range(SOURCES)]
        slot.src = [rng.randrange(64) for _ in range(SOURCES)]
        slot.dst_valid = rng.randrange(2)
        slot.dst = rng.randrange(64)
        slot.imm = rng.getrandbits(64)
        slot.ctrl = rng.getrandbits(24)
    return slot


# directed groups are written for eight slots, and the block may have fewer
def fill(slots, rng=None):
    slots = list(slots)[:SLOTS]
    return slots + [empty_slot(rng) for _ in range(SLOTS - len(slots))]


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.model = RenameModel()
        self.rng = random.Random(seed)
        self.stimulus = []
        self.expected = []
        self.pending_frees = []
        self.constants = []

    def group(self, slots):
        self.make_room()
        slots = fill(slots, self.rng)
        dispatch = self.model.rename(slots)
        self.stimulus.append(record(KIND_GROUP, decode_word(slots)))
        self.expected.append(record(KIND_DISPATCH, dispatch_word(dispatch)))
        return dispatch

    # keep registers and history entries free for the next group
    def make_room(self):
        while self.model.free_registers() < 48 or len(self.model.history) >= 200:
            if self.pending_frees:
                self.commit(retire=False)
            else:
                self.commit(retire=True)

    def commit(self, retire):
        lanes = sorted(self.rng.sample(range(SLOTS), self.rng.randint(1, SLOTS)))
        free_valid = 0
        free_reg = 0
        for lane in lanes:
            if not self.pending_frees:
                break
            register = self.pending_frees.pop(0)
            self.model.free(register)
            free_valid |= 1 << lane
            free_reg |= register << (10 * lane)
        retired = retire and len(self.model.history) > 0
        if retired:
            self.pending_frees += self.model.retire()
        payload = pack([(int(retired), 1), (free_reg, 10 * SLOTS), (free_valid, SLOTS)])
        self.stimulus.append(record(KIND_COMMIT, payload))

    def flush(self, group, keep, use_ckpt):
        position = self.model.find(group)
        dispatch = self.model.history[position].dispatch
        ckpt_valid = int(use_ckpt and dispatch.ckpt_valid)
        ckpt = dispatch.ckpt if ckpt_valid else 0
        self.model.flush(group, keep)
        payload = pack([(ckpt, 7), (ckpt_valid, 1), (keep, 4), (group, 8)])
        self.stimulus.append(record(KIND_FLUSH, payload))

    def random_flush(self):
        history = self.model.history
        position = self.rng.randrange(max(0, len(history) - 8), len(history))
        target = history[position]
        keep = self.rng.randint(0, target.kept)
        if keep == SLOTS and self.rng.random() < 0.5:
            keep = self.rng.randint(SLOTS + 1, 15)
        self.flush(target.dispatch.group, keep, self.rng.random() < 0.6)

    def write(self, address, data, size=2):
        pulses = len(self.model.const_writes)
        error = self.model.ahb_write(address, data, size)
        pulse = 0
        pulse_reg = 0
        pulse_value = 0
        if len(self.model.const_writes) > pulses:
            pulse = 1
            pulse_reg, pulse_value = self.model.const_writes[-1]
        payload = pack([(pulse_value, 64), (pulse_reg, 10), (pulse, 1), (size, 3), (int(error), 1),
                        (data, 32), (address, 12)])
        self.stimulus.append(record(KIND_AHB_WRITE, payload))
        return error

    def read(self, address, size=2):
        data, error = self.model.ahb_read(address, size)
        payload = pack([(size, 3), (int(error), 1), (data, 32), (address, 12)])
        self.stimulus.append(record(KIND_AHB_READ, payload))

    def set_constant(self, entry, value):
        value &= MASK64
        assert not self.write(ADDR_CONST_VALUE + 8 * entry, value & 0xFFFFFFFF)
        assert not self.write(ADDR_CONST_VALUE + 8 * entry + 4, value >> 32)
        assert not self.write(ADDR_CONST_CTRL + 4 * entry, 1)
        self.constants.append(value)

    def drain(self):
        while self.model.history or self.pending_frees:
            self.commit(retire=bool(self.model.history))
        self.model.self_check()

    def finish(self):
        self.drain()
        for address in ADDR_FOLD:
            self.read(address)
        self.read(ADDR_FREE_COUNT)
        self.read(ADDR_STATUS)
        self.stimulus.append(record(KIND_END, 0))
        self.expected.append(record(KIND_END, self.model.free_registers()))

    def random_slot(self, hot=16):
        rng = self.rng
        if rng.random() < 0.08:
            return empty_slot(rng)
        op = rng.choices([0, OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_MOVI, OP_ADDI, OP_BRANCH,
                          rng.randrange(9, 32)],
                         [10, 8, 8, 4, 4, 8, 18, 18, 8, 4])[0]
        registers = range(hot) if rng.random() < 0.8 else range(64)
        count = rng.randint(0, SOURCES)
        sources = [rng.choice(registers) for _ in range(count)]
        if op in (OP_SUB, OP_XOR) and count >= 2 and rng.random() < 0.5:
            sources[1] = sources[0]
        dst = rng.choice(registers) if rng.random() < 0.85 else None
        slot = uop(op, dst, sources, self.random_immediate(op), rng.getrandbits(24))
        if op not in (OP_MOVI, OP_ADDI) or rng.random() < 0.1:
            slot.src_valid = [int(rng.random() < 0.6) for _ in range(SOURCES)]
        return slot

    def random_immediate(self, op):
        rng = self.rng
        choice = rng.random()
        if op == OP_MOVI and self.constants and choice < 0.25:
            return rng.choice(self.constants)
        if choice < 0.4:
            return rng.randint(-600, 600)
        if choice < 0.5:
            return rng.choice([0, -512, 511, 512, -513, -1])
        return rng.getrandbits(64)

    def random_group(self, hot=16):
        return [self.random_slot(hot) for _ in range(SLOTS)]

    def write_files(self, folder):
        header = "// Generated by %s from model/rename_model.py; do not edit\n" % COMMAND
        for suffix, records in (("stim", self.stimulus), ("expect", self.expected)):
            count = len(records) + 1
            first = record(KIND_HEADER, pack([(len(self.expected) + 1, 16), (count, 16), (MAGIC, 32)]))
            path = os.path.join(folder, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w", newline="\n") as stream:
                stream.write(header)
                for word in [first] + records:
                    stream.write("%0*x\n" % (RECORD_BITS // 4, word))


def idioms_case():
    case = Case("idioms", 11)
    large = 0x123456789ABCDEF0
    for entry, value in ((0, large), (2, 5), (3, 1000), (4, 1000), (5, -1000), (7, 1 << 63),
                         (9, 512), (10, -513)):
        case.set_constant(entry, value)

    # immediates at the edges of each rule
    movi_group = [uop(OP_MOVI, 1, imm=0), uop(OP_MOVI, 2, imm=5), uop(OP_MOVI, 3, imm=511),
                  uop(OP_MOVI, 4, imm=-512), uop(OP_MOVI, 5, imm=512), uop(OP_MOVI, 6, imm=-513),
                  uop(OP_MOVI, 7, imm=1000), uop(OP_MOVI, 8, imm=large)]
    zero_group = [uop(OP_SUB, 9, (1, 1)), uop(OP_XOR, 10, (2, 2)), uop(OP_SUB, 11, (2, 3)),
                  uop(OP_XOR, 12, (4,)), uop(OP_ADD, 13, (5, 5)), uop(OP_AND, 14, (6, 6)),
                  uop(OP_MOVI, 15, imm=1 << 63), uop(OP_MOVI, 16, imm=0x7777)]
    fold_group = [uop(OP_MOVI, 1, imm=5), uop(OP_ADDI, 2, (1,), 7), uop(OP_ADDI, 3, (2,), 1),
                  uop(OP_MOVI, 4, imm=500), uop(OP_ADDI, 5, (4,), 100), uop(OP_MOVI, 6, imm=1000),
                  uop(OP_ADDI, 7, (6,), -1000), uop(OP_XOR, 8, (9, 9))]
    map_group = [uop(OP_ADDI, 9, (8,), 3), uop(OP_XOR, 10, (11, 11)), uop(OP_ADDI, 10, (10,), -3),
                 uop(OP_ADDI, 12, (None, 13), 5), uop(OP_MOVI, 13, imm=-512),
                 uop(OP_ADDI, 14, (13,), -1), uop(OP_MOVI, 15, imm=511), uop(OP_ADDI, 15, (15,), 1)]
    repeat_group = [uop(OP_ADD, 20, (21, 22)), uop(OP_ADD, 20, (20, 20, 20)), uop(OP_SUB, 20, (20, 20)),
                    uop(OP_ADD, 21, (20, 20)), uop(OP_MOVI, 20, imm=7), uop(OP_ADDI, 22, (20,), 1 << 40),
                    uop(OP_BRANCH, None, (20, 21, 22)), uop(OP_ADDI, 20, (20,), -7)]
    chain_group = [uop(OP_MOVI, 30, imm=large), uop(OP_ADDI, 31, (30,), -large), uop(OP_ADDI, 32, (30,), 1),
                   uop(OP_MOVI, 33, imm=1 << 63), uop(OP_ADDI, 34, (33,), 1 << 63),
                   uop(OP_MOVI, 35, imm=-513), uop(OP_ADDI, 36, (35,), 2), uop(OP_ADDI, 37, (36,), 0)]
    bursts = [movi_group, zero_group, fold_group, map_group, repeat_group, chain_group]

    # every enable setting between bursts at idle
    for enable in (0xF, 0x0, 0x1, 0x2, 0x4, 0x8, 0xA, 0x9, 0xC, 0x7, 0xF):
        case.drain()
        case.write(ADDR_IDIOM_EN, 0xFFFFFFF0 | enable)
        case.read(ADDR_IDIOM_EN)
        for burst in bursts:
            case.group(burst)
        case.group([uop(OP_ADD, 40 + n, (n, n + 8, n + 16)) for n in range(SLOTS)])
        case.group(fill([]))
        case.commit(retire=True)

    # constant table rules
    case.write(ADDR_CONST_VALUE + 8 * 11, 0x55)
    case.drain()
    case.group([uop(OP_MOVI, 8, imm=large)])
    case.drain()
    case.write(ADDR_CONST_VALUE, 0)
    case.write(ADDR_CONST_CTRL, 1)
    case.write(ADDR_CONST_CTRL, 0)
    case.read(ADDR_CONST_CTRL)
    case.write(ADDR_CONST_VALUE + 4, 0)
    case.group([uop(OP_MOVI, 8, imm=large), uop(OP_ADD, 1, (8,))])
    case.group([uop(OP_MOVI, 16, imm=0x7777)])
    case.drain()
    case.write(ADDR_CONST_VALUE + 4, 0x01)
    case.write(ADDR_CONST_VALUE, 0x7777)
    case.write(ADDR_CONST_VALUE + 4, 0)
    case.write(ADDR_CONST_CTRL, 1)
    case.read(ADDR_CONST_VALUE)
    case.read(ADDR_CONST_VALUE + 4)
    case.group([uop(OP_MOVI, 16, imm=0x7777), uop(OP_MOVI, 17, imm=large), uop(OP_ADDI, 18, (16,), -0x7777)])
    for address in ADDR_FOLD:
        case.read(address)
        case.write(address, 0x1234)
    for _ in range(4):
        case.group(case.random_group())
    case.finish()
    return case


def flushes_case():
    case = Case("flushes", 12)
    case.set_constant(6, 0xDEADBEEF)

    # every keep, with and without a checkpoint
    for keep in range(0, 16):
        for use_ckpt in (True, False):
            for _ in range(3):
                slots = case.random_group()
                slots[case.rng.randrange(SLOTS)] = uop(OP_BRANCH, None, (1, 2))
                case.group(slots)
            target = case.model.history[-2].dispatch.group
            case.flush(target, keep, use_ckpt)
            case.commit(retire=case.rng.random() < 0.5)

    # a repeated destination undone by a walk and by a checkpoint
    for use_ckpt in (False, True):
        before = case.group([uop(OP_BRANCH, None, (1,)), uop(OP_ADD, 1, (2, 3))])
        case.group([uop(OP_ADD, 1, (1,)), uop(OP_ADD, 1, (1,)), uop(OP_MOVI, 1, imm=3),
                    uop(OP_ADDI, 1, (1,), 4), uop(OP_ADD, 1, (1, 1))])
        case.group(case.random_group())
        case.flush(before.group, 8, use_ckpt)
        case.group([uop(OP_ADD, 2, (1, 1, 1))])

    # two flushes into one group, keep decreasing
    for use_ckpt in (False, True, False):
        slots = case.random_group()
        slots[2] = uop(OP_BRANCH, 5, (1,))
        slots[5] = uop(OP_BRANCH, 6, (2,))
        target = case.group(slots)
        case.group(case.random_group())
        case.flush(target.group, 6, use_ckpt)
        case.flush(target.group, 3, False)
        case.group(case.random_group())

    # random flushes
    while len(case.expected) < 150:
        for _ in range(case.rng.randint(1, 6)):
            case.group(case.random_group())
        case.random_flush()
        for _ in range(case.rng.randint(0, 3)):
            case.commit(retire=case.rng.random() < 0.7)
    case.finish()
    return case


def random_case(name, seed, groups, flush_rate):
    case = Case(name, seed)
    rng = case.rng
    for entry in rng.sample(range(16), 4):
        value = rng.getrandbits(64)
        case.set_constant(entry, value)
    while len(case.expected) < groups:
        case.group(case.random_group(hot=rng.choice([4, 16, 64])))
        choice = rng.random()
        if choice < flush_rate:
            case.random_flush()
        elif choice < 0.6:
            case.commit(retire=rng.random() < 0.8)
        elif choice < 0.62:
            case.drain()
            case.write(ADDR_IDIOM_EN, rng.randrange(16))
    case.finish()
    return case


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    os.makedirs(folder, exist_ok=True)
    # random_b is long enough for the group numbers to wrap
    cases = [idioms_case(), flushes_case(), random_case("random_a", 21, 120, 0.12),
             random_case("random_b", 22, 290, 0.02)]
    for case in cases:
        case.write_files(folder)
        print("%s: %d stimulus records, %d groups" % (case.name, len(case.stimulus), len(case.expected) - 1))


if __name__ == "__main__":
    main()
