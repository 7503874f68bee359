#!/usr/bin/env python3
# Cone of the bank-stall fix
#
# Stage F of release 1.4 asks a bank head for every slot that can need a register. The fix asks only for
# the slots that take one: the stall's sort reads the allocation mask (need & ~fold_any) in place of need.
# Since fold_any does not depend on the destination's valid bit, the stall logic of the fix equals the old
# stall logic read with i_dst_valid[s] & ~fold_any[s] in place of i_dst_valid[s]. This script finds the
# logic that serves the stall alone (every cell whose loads all lead to the stall's AND), finds the nets
# that enter it from shared logic and carry need, and gives each of them the value that it takes under
# that substitution, built by new cells from register I's flops and each slot's need. The edits are
# written as Tcl data for the layout stage. Values are compared over random patterns, and the edited
# netlist's registers, SRAM pins and outputs are compared with the patched synthesis; the proof of the
# fix's netlist against the patched RTL follows in its own step.

import argparse
import itertools
import random
import re
import sys

from eco_cones import PATTERN_BITS, REGISTER_SUFFIX, CellLibrary, Simulation, compile_function
from netlist import Netlist, NetlistError

SLOTS = 7
BANKS = 8
MASK = (1 << PATTERN_BITS) - 1

# cells that the fix may add, with their input pins, functions and delays (ps) estimated at SS for a
# load of a few gates
CELL_KINDS = [
    ("NAND2x1", ["A", "B"]),
    ("NOR2x1", ["A", "B"]),
    ("AND2x2", ["A", "B"]),
    ("OR2x2", ["A", "B"]),
    ("NAND3x1", ["A", "B", "C"]),
    ("NOR3x1", ["A", "B", "C"]),
    ("AND3x1", ["A", "B", "C"]),
    ("OR3x1", ["A", "B", "C"]),
    ("AOI21x1", ["A1", "A2", "B"]),
    ("OAI21x1", ["A1", "A2", "B"]),
    ("AO21x1", ["A1", "A2", "B"]),
    ("OA21x2", ["A1", "A2", "B"]),
    ("AOI22x1", ["A1", "A2", "B1", "B2"]),
    ("OAI22x1", ["A1", "A2", "B1", "B2"]),
    ("AO22x1", ["A1", "A2", "B1", "B2"]),
    ("OA22x2", ["A1", "A2", "B1", "B2"]),
]
CELL_FUNCTIONS = {
    "INVx2": lambda v: MASK ^ v[0],
    "NAND2x1": lambda v: MASK ^ (v[0] & v[1]),
    "NOR2x1": lambda v: MASK ^ (v[0] | v[1]),
    "AND2x2": lambda v: v[0] & v[1],
    "OR2x2": lambda v: v[0] | v[1],
    "NAND3x1": lambda v: MASK ^ (v[0] & v[1] & v[2]),
    "NOR3x1": lambda v: MASK ^ (v[0] | v[1] | v[2]),
    "AND3x1": lambda v: v[0] & v[1] & v[2],
    "OR3x1": lambda v: v[0] | v[1] | v[2],
    "AOI21x1": lambda v: MASK ^ ((v[0] & v[1]) | v[2]),
    "OAI21x1": lambda v: MASK ^ ((v[0] | v[1]) & v[2]),
    "AO21x1": lambda v: (v[0] & v[1]) | v[2],
    "OA21x2": lambda v: (v[0] | v[1]) & v[2],
    "AOI22x1": lambda v: MASK ^ ((v[0] & v[1]) | (v[2] & v[3])),
    "OAI22x1": lambda v: MASK ^ ((v[0] | v[1]) & (v[2] | v[3])),
    "AO22x1": lambda v: (v[0] & v[1]) | (v[2] & v[3]),
    "OA22x2": lambda v: (v[0] | v[1]) & (v[2] | v[3]),
}
CELL_DELAY = {
    "INVx2": 12, "NAND2x1": 16, "NOR2x1": 18, "AND2x2": 25, "OR2x2": 25, "NAND3x1": 20, "NOR3x1": 26,
    "AND3x1": 28, "OR3x1": 30, "AOI21x1": 20, "OAI21x1": 20, "AO21x1": 28, "OA21x2": 28, "AOI22x1": 24,
    "OAI22x1": 24, "AO22x1": 30, "OA22x2": 30,
}
WIRE_DELAY = 6
# threshold voltage of the fix's cells
CELL_SUFFIX = "_ASAP7_75t_SL"


def fail(message):
    sys.exit(f"eco_stall_cone: FAIL: {message}")


# Register I and the bank heads' buffers get patterns in which most slots need a register and most heads
# are ready. Even patterns leave a group of five or more needing slots too rare to tell a count apart.
BIASED = {}
for slot in range(SLOTS):
    BIASED[f"u_stage_i.i_dst_valid[{slot}]"] = 0.85
    for name in ("zero", "inline", "const"):
        BIASED[f"u_stage_i.i_{name}[{slot}]"] = 0.08
    BIASED[f"u_stage_i.i_fold_source[{slot}]"] = 0.5
    BIASED[f"u_stage_i.i_fold_fits[{slot}]"] = 0.6
    BIASED[f"u_stage_i.i_fold_zero[{slot}]"] = 0.3
BIASED["u_stage_i.i_zero_enable"] = 0.8
BIASED["u_stage_i.i_inline_enable"] = 0.8
for bank in range(BANKS):
    for word in range(2):
        BIASED[f"u_free_list.g_bank[{bank}].u_bank.buffer_valid[{word}]"] = 0.8


def biased_value(key, share):
    source = random.Random("biased " + key)
    value = 0
    for bit in range(PATTERN_BITS):
        if source.random() < share:
            value |= 1 << bit
    return value


class BiasedSimulation(Simulation):
    """The netlist's values with biased registers, values forced on some registers, and some cells
    taken as sources."""

    def __init__(self, netlist, library, label, forced=None, cut=None):
        self.forced = forced or {}
        self.cut = cut or {}
        super().__init__(netlist, library, label)

    def key_value(self, key):
        match = re.match(r"state (.*) (QN|Q|Y)$", key)
        if match:
            name, pin = match.groups()
            if name in self.cut:
                return self.cut[name]
            if name in self.forced:
                value = self.forced[name]
                return MASK ^ value if pin == "QN" else value
            if name in BIASED:
                value = biased_value(name, BIASED[name])
                return MASK ^ value if pin == "QN" else value
        return Simulation.key_value(key)

    def is_state(self, instance):
        return REGISTER_SUFFIX.sub("", instance) in self.cut or super().is_state(instance)


def register_value(simulation, name):
    """True value of a register of register I, from its QN or Q net."""
    for pin, invert in (("QN", True), ("Q", False)):
        key = f"state {name} {pin}"
        for net, net_key in simulation.source_key.items():
            if net_key == key:
                value = simulation.values[net]
                return MASK ^ value if invert else value
    fail(f"register {name} is not in the netlist")


def main():
    parser = argparse.ArgumentParser(description="cone of the bank-stall fix, as Tcl data")
    parser.add_argument("--netlist", required=True, help="netlist of release 1.4's routed database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--arrivals", required=True, help="arrival and slack of every net of release 1.4 (TSV)")
    parser.add_argument("--output", required=True, help="Tcl data file to write")
    args = parser.parse_args()

    library = CellLibrary(args.lib)
    try:
        old = Netlist(args.netlist)
        new = Netlist(args.patched)
    except NetlistError as error:
        fail(str(error))
    print(f"eco_stall_cone: {len(old.cells)} cells in {args.netlist}, {len(new.cells)} in {args.patched}")

    # values as they are, and with i_dst_valid[s] & ~fold_any[s] in place of i_dst_valid[s]
    base = BiasedSimulation(old, library, "routed netlist")
    values = base.values
    slot = {}
    for name in ("dst_valid", "fold_source", "fold_fits", "fold_zero"):
        slot[name] = [register_value(base, f"u_stage_i.i_{name}[{s}]") if name == "dst_valid" or s > 0 else 0
                      for s in range(SLOTS)]
    zero_enable = register_value(base, "u_stage_i.i_zero_enable")
    inline_enable = register_value(base, "u_stage_i.i_inline_enable")
    forced = {}
    for s in range(SLOTS):
        fold_any = slot["fold_source"][s] & ((inline_enable & slot["fold_fits"][s]) | (zero_enable & slot["fold_zero"][s]))
        forced[f"u_stage_i.i_dst_valid[{s}]"] = slot["dst_valid"][s] & (MASK ^ fold_any)
    substituted = BiasedSimulation(old, library, "routed netlist, allocation mask for need", forced=forced).values

    # outputs, inputs and driver of a cell or net
    def outputs(instance):
        return [old.net(instance, pin) for pin in library.outputs.get(old.cells[instance], {}) if old.net(instance, pin)]

    def inputs(instance):
        return [old.net(instance, pin) for pin in library.inputs.get(old.cells[instance], []) if old.net(instance, pin)]

    driver = {net: drivers[0][0] for net, drivers in old.drivers.items() if drivers}

    # The stall's roots are the gates that join a bank's ready bit (its head buffer's valid bit) with a
    # value that the substitution changes, leaving out those that lie downstream of another.
    ready_nets = set()
    for bank in range(BANKS):
        parity = register_value(base, f"u_free_list.g_bank[{bank}].head_position[2]")
        valid = [register_value(base, f"u_free_list.g_bank[{bank}].u_bank.buffer_valid[{word}]") for word in range(2)]
        ready = (parity & valid[1]) | ((MASK ^ parity) & valid[0])
        found = [net for net, value in values.items() if value in (ready, MASK ^ ready) and old.drivers.get(net)]
        if not found:
            fail(f"no net carries the ready bit of bank {bank}")
        ready_nets.update(found)
    candidates = set()
    for net in ready_nets:
        for instance, pin in old.loads.get(net, []):
            if base.is_state(instance) or old.cells[instance] not in library.outputs:
                continue
            if any(values[output] != substituted[output] for output in outputs(instance)):
                candidates.add(instance)

    def fanout(instances):
        reached = set()
        stack = [net for instance in instances for net in outputs(instance)]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in old.loads.get(net, []):
                if not base.is_state(instance) and old.cells[instance] in library.outputs:
                    stack.extend(outputs(instance))
        return reached

    roots = []
    for instance in sorted(candidates):
        others = fanout(candidates - {instance})
        if not any(net in others for net in outputs(instance)):
            roots.append(instance)
    if not roots:
        fail("no gate joins a bank's ready bit with need")
    print(f"eco_stall_cone: {len(ready_nets)} nets carry the banks' ready bits; {len(roots)} stall roots: "
          + ", ".join(f"{instance} ({old.cells[instance]})" for instance in roots))

    # The stall's tops are the first nets that every root reaches: the placement's restructuring may have
    # split the final AND among several cells.
    reach = [fanout([instance]) for instance in roots]
    common = set.intersection(*reach)
    tops = sorted(net for net in common
                  if driver.get(net) and not base.is_state(driver[net])
                  and not any(source in common for source in inputs(driver[net])))
    if not tops:
        fail("the stall roots reach no common net")
    top_cells = sorted({driver[net] for net in tops})
    print(f"eco_stall_cone: {len(tops)} stall tops: "
          + ", ".join(f"{net} ({driver[net]} {old.cells[driver[net]]}, {len(old.loads.get(net, []))} loads)" for net in tops))

    # cells whose every load lies in the stall's logic
    region = set(top_cells)
    grown = True
    while grown:
        grown = False
        for instance in list(region):
            for net in inputs(instance):
                source = driver.get(net)
                if source is None or source in region or base.is_state(source):
                    continue
                if all(load[0] in region for output in outputs(source) for load in old.loads.get(output, [])):
                    region.add(source)
                    grown = True
    if not set(roots) <= region:
        fail(f"the stall roots {sorted(set(roots) - region)} feed other logic too")
    print(f"eco_stall_cone: {len(region)} cells serve the stall alone")

    # nets of the stall's logic and downstream of it, which the fix must not read
    downstream = fanout(top_cells)
    for instance in region:
        downstream.update(outputs(instance))


    # nets that enter the stall's logic and change under the substitution
    entering = sorted({net for instance in region for net in inputs(instance)
                       if driver.get(net) not in region and values[net] != substituted[net]})
    print(f"eco_stall_cone: {len(entering)} nets enter it from shared logic and carry need")

    # arrival (ps) of each net at SS in release 1.4
    arrival = {}
    with open(args.arrivals) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {args.arrivals}: {line.strip()[:80]}")
            arrival[fields[0]] = float(fields[2])
    print(f"eco_stall_cone: arrivals of {len(arrival)} nets read")

    gates = []           # (name, master, [(pin, signal)])
    signal_value = {}    # signal -> value
    signal_arrival = {}  # signal -> estimated arrival (ps)
    existing = {}        # signal -> net of the netlist
    by_signal_value = {}

    def existing_signal(net):
        name = f"net_{net.strip('_')}" if re.fullmatch(r"_\d+_", net) else f"net_{len(existing)}"
        if name not in existing:
            if net not in arrival:
                fail(f"net {net} has no arrival in {args.arrivals}")
            existing[name] = net
            signal_value[name] = values[net]
            signal_arrival[name] = arrival[net]
        return name

    # the earliest net of the netlist that carries a value, outside the stall's logic
    candidates = {}
    for net in sorted(values):
        if net in downstream or net.startswith("1'b") or net not in arrival:
            continue
        if not (old.drivers.get(net) or old.port_bits.get(net) == "input"):
            continue
        value = values[net]
        if value not in candidates or arrival[net] < arrival[candidates[value]]:
            candidates[value] = net

    def lookup(value):
        best = by_signal_value.get(value)
        net = candidates.get(value)
        if net is not None:
            name = existing_signal(net)
            if best is None or signal_arrival[name] < signal_arrival[best]:
                best = name
        return best

    def add_gate(kind, pins, literals, value, when):
        name = f"g{len(gates)}"
        gates.append((name, kind, list(zip(pins, literals))))
        signal_value[name] = value
        signal_arrival[name] = when
        if value not in by_signal_value or when < signal_arrival[by_signal_value[value]]:
            by_signal_value[value] = name
        return name

    # The one cell over the literals whose output comes earliest by the estimate. A literal is a signal
    # or the inverse of one, which costs an inverter more.
    def best_cell(target, literals):
        options = []
        for signal in literals:
            options.append((signal_value[signal], signal_arrival[signal], signal, False))
            inverse = lookup(MASK ^ signal_value[signal])
            if inverse is not None and signal_arrival[inverse] < signal_arrival[signal] + CELL_DELAY["INVx2"]:
                options.append((signal_value[inverse], signal_arrival[inverse], inverse, False))
            else:
                options.append((MASK ^ signal_value[signal], signal_arrival[signal] + CELL_DELAY["INVx2"], signal, True))
        best = None
        for kind, pins in CELL_KINDS:
            function = CELL_FUNCTIONS[kind]
            for chosen in itertools.combinations(range(len(options)), len(pins)):
                if len({options[index][2] for index in chosen}) < len(chosen):
                    continue
                when = max(options[index][1] for index in chosen) + CELL_DELAY[kind] + WIRE_DELAY
                if best is not None and when >= best[0]:
                    continue
                for order in itertools.permutations(chosen):
                    if function([options[index][0] for index in order]) == target:
                        best = (when, kind, pins, [options[index] for index in order])
                        break
        if best is None:
            return None
        when, kind, pins, chosen = best
        inputs = []
        for value, ready, signal, inverted in chosen:
            if inverted:
                inverse = lookup(value)
                if inverse is None or signal_arrival[inverse] > ready:
                    inverse = add_gate("INVx2", ["A"], [signal], value, ready)
                signal = inverse
            inputs.append(signal)
        return add_gate(kind, pins, inputs, target, when)

    # Each slot's allocation bit, built from register I's own flops and its need, since the netlist's
    # own allocation mask comes late from the fold logic's wide fan-out.
    def flop_signals(name):
        found = []
        for net, key in base.source_key.items():
            if key in (f"state {name} QN", f"state {name} Q"):
                found.append(existing_signal(net))
        for value in [signal_value[signal] for signal in found]:
            for polarity in (value, MASK ^ value):
                signal = lookup(polarity)
                if signal is not None and signal not in found:
                    found.append(signal)
        if not found:
            fail(f"register {name} drives no net")
        return found

    enables = flop_signals("u_stage_i.i_zero_enable") + flop_signals("u_stage_i.i_inline_enable")
    allocated = []
    for s in range(SLOTS):
        flags = 0
        for name in ("zero", "inline", "const"):
            flags |= register_value(base, f"u_stage_i.i_{name}[{s}]")
        need = slot["dst_valid"][s] & (MASK ^ flags)
        folds = slot["fold_source"][s] & ((inline_enable & slot["fold_fits"][s]) | (zero_enable & slot["fold_zero"][s]))
        target = need & (MASK ^ folds)
        literals = [signal for signal in (lookup(need), lookup(MASK ^ need)) if signal is not None]
        if not literals:
            fail(f"no net carries the need of slot {s}")
        if s > 0:
            for polarity in (folds, MASK ^ folds):
                signal = lookup(polarity)
                if signal is not None and signal not in literals:
                    literals.append(signal)
            fold_bits = []
            for name in ("fold_source", "fold_fits", "fold_zero"):
                fold_bits += flop_signals(f"u_stage_i.i_{name}[{s}]")
            keep = MASK ^ ((inline_enable & slot["fold_fits"][s]) | (zero_enable & slot["fold_zero"][s]))
            partial = best_cell(keep, fold_bits + enables)
            literals += [partial] + flop_signals(f"u_stage_i.i_fold_source[{s}]")
        for polarity in (target, MASK ^ target):
            signal = lookup(polarity) if s == 0 else best_cell(polarity, literals)
            if signal is None:
                fail(f"no cell gives the allocation bit of slot {s}")
            allocated.append(signal)
            print(f"eco_stall_cone: slot {s} allocation bit{' inverted' if polarity != target else ''} {signal}, "
                  f"about {signal_arrival[signal]:.0f} ps")

    # a signal with the substituted value of a net, from the allocation bits and the signals built so far
    def provide(net):
        target = substituted[net]
        signal = by_signal_value.get(target)
        if signal is not None:
            return signal
        built = [name for name, kind, pins in gates if name not in allocated]
        signal = best_cell(target, allocated + built[-6:])
        if signal is None:
            instance = driver.get(net)
            if instance is None or base.is_state(instance):
                fail(f"no cell gives the substituted value of {net}")
            for source in inputs(instance):
                if values[source] != substituted[source]:
                    provide(source)
            built = [name for name, kind, pins in gates if name not in allocated]
            signal = best_cell(target, allocated + built[-6:])
        if signal is None:
            fail(f"no cell gives the substituted value of {net} ({old.cells.get(driver.get(net))})")
        return signal

    loads = {}
    for net in sorted(entering, key=lambda net: (arrival.get(net, 0.0), net)):
        signal = provide(net)
        pins = sorted((instance, pin) for instance, pin in old.loads.get(net, []) if instance in region)
        loads.setdefault(signal, []).extend(pins)
        old_arrival = arrival.get(net)
        print(f"eco_stall_cone: {net} ({old.cells[driver[net]]} {driver[net]}) -> {signal}, "
              f"{len(pins)} pins of the stall's logic move; about {signal_arrival[signal]:.0f} ps against "
              f"{old_arrival if old_arrival is not None else float('nan'):.0f} ps")

    # drop the cells that no moved pin needs
    needed = set()
    stack = list(loads)
    kinds = {name: (kind, pins) for name, kind, pins in gates}
    while stack:
        signal = stack.pop()
        if signal in needed or signal not in kinds:
            continue
        needed.add(signal)
        stack.extend(source for pin, source in kinds[signal][1])
    unused = len(gates) - len(needed)
    gates[:] = [gate for gate in gates if gate[0] in needed]
    print(f"eco_stall_cone: {unused} cells built but not needed are dropped")
    for name, kind, pins in gates:
        print(f"eco_stall_cone: cell {name} {kind} " + " ".join(f"{pin}={signal}" for pin, signal in pins)
              + f", about {signal_arrival[name]:.0f} ps")

    # Evaluate the stall's logic with the moved pins, and check its roots against the substituted values.
    moved = {(instance, pin): signal for signal, pins in loads.items() for instance, pin in pins}
    local = dict(values)
    order = []
    placed = set()
    pending = set(region)
    while pending:
        ready = [instance for instance in sorted(pending)
                 if all(driver.get(net) not in pending for net in inputs(instance))]
        if not ready:
            fail("the stall's logic has a loop")
        for instance in ready:
            order.append(instance)
            pending.discard(instance)
    functions = {}
    for instance in order:
        cell = old.cells[instance]
        pins = {}
        for pin in library.inputs[cell]:
            net = old.net(instance, pin)
            if net is None:
                continue
            signal = moved.get((instance, pin))
            pins[pin] = signal_value[signal] if signal is not None else local[net]
        for pin, text in library.outputs[cell].items():
            net = old.net(instance, pin)
            if net is None:
                continue
            code = functions.setdefault((cell, pin), compile(compile_function(text, library.inputs[cell]), cell, "eval"))
            local[net] = eval(code, {"M": MASK, "v": pins})
    for net in tops:
        if local[net] != substituted[net]:
            fail(f"the edited stall top {net} differs from its substituted value in "
                 f"{bin(local[net] ^ substituted[net]).count('1')} patterns")
    print(f"eco_stall_cone: the {len(tops)} edited stall tops equal the substituted ones in all {PATTERN_BITS} patterns")

    # Every register, clock gate and SRAM input and every output of the edited netlist against the
    # patched synthesis, from the same register values.
    cut = {}
    for instance in top_cells:
        if len(outputs(instance)) != 1:
            fail(f"stall top {instance} has {len(outputs(instance))} outputs")
        cut[REGISTER_SUFFIX.sub("", instance)] = local[outputs(instance)[0]]
    edited = BiasedSimulation(old, library, "edited netlist", cut=cut).values
    patched = BiasedSimulation(new, library, "patched synthesis")
    old_state = {REGISTER_SUFFIX.sub("", instance): instance for instance in old.cells
                 if base.is_state(instance) and instance not in top_cells}
    compared = 0
    differing = []
    for instance in new.cells:
        if not patched.is_state(instance):
            continue
        name = REGISTER_SUFFIX.sub("", instance)
        if name not in old_state:
            fail(f"state element {name} of the patched synthesis is not in the routed netlist")
        cell = new.cells[instance]
        output_pins = library.outputs.get(cell, {}) or {"rd_out": None, "rdata_out": None}
        for pin, new_bits in new.pins[instance].items():
            if pin in output_pins or pin in ("CLK", "clk", "rclk", "wclk"):
                continue
            old_bits = old.pins[old_state[name]].get(pin)
            if old_bits is None or len(old_bits) != len(new_bits):
                fail(f"pin {pin} of {name} differs in width between the netlists")
            for new_bit, old_bit in zip(new_bits, old_bits):
                compared += 1
                if edited[old.find(old_bit)] != patched.values[new.find(new_bit)]:
                    differing.append(f"{name}/{pin}")
    for bit, net in new.port_nets("output").items():
        if bit.startswith("scan_out"):
            continue
        old_net = old.port_nets("output").get(bit)
        if old_net is None:
            fail(f"output {bit} is not in the routed netlist")
        compared += 1
        if edited[old_net] != patched.values[net]:
            differing.append(bit)
    if differing:
        fail(f"{len(differing)} of {compared} register, SRAM and output pins differ from the patched synthesis, "
             f"such as {differing[:6]}")
    print(f"eco_stall_cone: {compared} register, clock gate, SRAM and output pins equal to the patched synthesis")

    # Tcl data
    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_stall_cone.py from {args.netlist} and {args.patched}\n")
        handle.write(f"set stall_tops {{{' '.join(tops)}}}\n")
        handle.write("set stall_gates {\n")
        for name, kind, pins in gates:
            handle.write(f"    {name} {kind}{CELL_SUFFIX} {{{' '.join(f'{pin} {signal}' for pin, signal in pins)}}}\n")
        handle.write("}\n")
        used = {signal for name, kind, pins in gates for pin, signal in pins} | set(loads)
        handle.write("set stall_existing {\n")
        for signal, net in sorted(existing.items()):
            if signal not in used:
                continue
            handle.write(f"    {signal} {{{net}}}\n")
        handle.write("}\n")
        handle.write("set stall_loads {\n")
        for signal, pins in sorted(loads.items()):
            handle.write(f"    {signal} {{{' '.join(f'{{{instance}}} {pin}' for instance, pin in pins)}}}\n")
        handle.write("}\n")
    print(f"eco_stall_cone: {len(gates)} new cells, {len(used & set(existing))} nets of the netlist read, "
          f"{sum(len(pins) for pins in loads.values())} pins moved; wrote {args.output}")


if __name__ == "__main__":
    main()
