#!/usr/bin/env python3
# Cones of a functional ECO
#
# Finds the fan-in cones of the changed registers in the resynthesized netlist, and writes them as a Tcl
# data file for the layout stage that puts them into the routed database. A net of the new cone that
# the routed netlist already carries is not built again: both netlists are simulated from the same random
# register, port and SRAM values, and a new net whose values equal those of a routed net is taken from
# there. A net that reads constant is taken only from a tie. The cone stops at such nets, so only the logic that really changed is added. Equal values are
# no proof; the ECO's netlist is proved equal to the patched RTL afterwards.

import argparse
import gzip
import random
import re
import sys

from netlist import Netlist, NetlistError

BLOCK_BITS = 512
BLOCKS = [("or", 1), ("or", 1), ("or", 3), ("and", 3), ("or", 5), ("and", 5), ("or", 8), ("and", 8)]
PATTERN_BITS = BLOCK_BITS * len(BLOCKS)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class CellLibrary:
    """Pin directions and output functions of the kit's cells, and which cells hold state."""

    def __init__(self, paths):
        self.outputs = {}      # cell -> {pin: function text or None}
        self.inputs = {}       # cell -> [pins]
        self.sequential = set()
        for path in paths:
            self._read(path)
        print(f"eco_cones: {len(self.outputs)} cells read from {len(paths)} libraries, "
              f"{len(self.sequential)} of them hold state")

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = self._group(text, match.end() - 1)
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = self._group(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    raise SystemExit(f"eco_cones: FAIL: pin {pin.group(1)} of {name} has no direction in {path}")
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                self.sequential.add(name)

    # text of the brace group that opens at index
    @staticmethod
    def _group(text, index):
        depth = 0
        for position in range(index, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    return text[index:position + 1]
        raise SystemExit("eco_cones: FAIL: unbalanced braces in a Liberty file")


def compile_function(text, inputs):
    """Liberty function text -> Python expression over the input names and the mask M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unparsed function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = f"(M ^ {factor()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in inputs:
            value = f"v['{token}']"
        else:
            raise ValueError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value = f"({value} ^ {factor()})"
        return value

    def term():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def expression():
        value = term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {term()})"
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(f"text after the function {text}")
    return code


class Simulation:
    """Values of every net of a netlist, PATTERN_BITS random patterns at once."""

    def __init__(self, netlist, library, label):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << PATTERN_BITS) - 1
        self.values = {}
        self.source_key = {}   # net -> key of the register, port or SRAM pin that drives it
        self.functions = {}
        self._run(label)

    # Each source takes eight blocks of 512 patterns: two even, and six in which a bit is mostly 1 or
    # mostly 0 (the OR or AND of 3, 5 and 8 even words). Even patterns alone hardly ever set a counter's
    # upper 16 bits all to 1, and the first cones taken from them missed every saturation.
    @staticmethod
    def key_value(key):
        source = random.Random(key)
        value = 0
        for block, (kind, words) in enumerate(BLOCKS):
            word = source.getrandbits(BLOCK_BITS)
            for extra in range(words - 1):
                if kind == "or":
                    word |= source.getrandbits(BLOCK_BITS)
                else:
                    word &= source.getrandbits(BLOCK_BITS)
            value |= word << (block * BLOCK_BITS)
        return value

    def is_state(self, instance):
        cell = self.netlist.cells[instance]
        return cell not in self.library.outputs or cell in self.library.sequential

    def _run(self, label):
        netlist = self.netlist
        self.values["1'b0"] = 0
        self.values["1'b1"] = self.mask
        for constant in ("1'b0", "1'b1"):
            if netlist.find(constant) != constant:
                self.values[netlist.find(constant)] = self.values[constant]
        for bit, net in netlist.port_nets("input").items():
            key = f"port {bit}"
            self.values[net] = self.key_value(key)
            self.source_key[net] = key

        # registers, clock gates and SRAMs: values keyed by register name and pin
        for net, drivers in netlist.drivers.items():
            for instance, pin in drivers:
                if self.is_state(instance):
                    key = f"state {REGISTER_SUFFIX.sub('', instance)} {pin}"
                    self.values[net] = self.key_value(key)
                    self.source_key[net] = key

        waiting = {}
        ready = []
        for instance, cell in netlist.cells.items():
            if self.is_state(instance):
                continue
            inputs = [netlist.net(instance, pin) for pin in self.library.inputs[cell]
                      if netlist.net(instance, pin) is not None]
            missing = [net for net in inputs if net not in self.values]
            waiting[instance] = len(set(missing))
            if not missing:
                ready.append(instance)

        # loads of each net among the cells that wait for it
        users = {}
        for instance, count in waiting.items():
            cell = netlist.cells[instance]
            for net in {netlist.net(instance, pin) for pin in self.library.inputs[cell]}:
                if net is not None and net not in self.values:
                    users.setdefault(net, []).append(instance)

        evaluated = 0
        while ready:
            instance = ready.pop()
            cell = netlist.cells[instance]
            inputs = {pin: self.values[netlist.net(instance, pin)] for pin in self.library.inputs[cell]
                      if netlist.net(instance, pin) is not None}
            for pin, function in self.library.outputs[cell].items():
                net = netlist.net(instance, pin)
                if net is None:
                    continue
                if function is None:
                    raise SystemExit(f"eco_cones: FAIL: output {pin} of {cell} has no function")
                code = self.functions.get((cell, pin))
                if code is None:
                    code = compile(compile_function(function, self.library.inputs[cell]), cell, "eval")
                    self.functions[(cell, pin)] = code
                self.values[net] = eval(code, {"M": self.mask, "v": inputs})
                for user in users.pop(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
            evaluated += 1
        stuck = [instance for instance, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"eco_cones: FAIL: {label}: {len(stuck)} cells never got all their inputs "
                             f"(a loop or an undriven net), such as {stuck[:5]}")
        print(f"eco_cones: {label}: {evaluated} cells simulated over {PATTERN_BITS} patterns, "
              f"{len(self.source_key)} registers, ports and SRAM pins as sources")


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of changed registers, as Tcl data")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--register", action="append", required=True,
                        help="name of a changed register, without its bit and synthesis suffix")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--prefix", default="eco_counters", help="prefix of the new cell and net names")
    parser.add_argument("--output", required=True, help="Tcl data file to write")
    args = parser.parse_args()

    library = CellLibrary(args.lib)
    try:
        old = Netlist(args.old)
        new = Netlist(args.new)
    except NetlistError as error:
        sys.exit(f"eco_cones: FAIL: {error}")
    print(f"eco_cones: {len(old.cells)} cells in {args.old}, {len(new.cells)} in {args.new}")

    # changed registers, found in both netlists by name
    def changed(netlist):
        found = {}
        for instance, cell in netlist.cells.items():
            base = REGISTER_SUFFIX.sub("", instance)
            if re.sub(r"\[\d+\]$", "", base) in args.register and cell in library.sequential:
                found[base] = instance
        return found

    old_registers = changed(old)
    new_registers = changed(new)
    if not new_registers or set(old_registers) != set(new_registers):
        sys.exit(f"eco_cones: FAIL: changed registers differ: {len(old_registers)} in the routed netlist, "
                 f"{len(new_registers)} in the new one")
    print(f"eco_cones: {len(new_registers)} changed registers")

    old_values = Simulation(old, library, "routed netlist")
    new_values = Simulation(new, library, "new netlist")

    # old fan-in cones of the changed registers, which the layout stage may sweep once dead
    old_cone = set()
    stack = [old.net(instance, "D") for instance in old_registers.values()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in old.drivers.get(net, []):
            if old_values.is_state(instance):
                continue
            old_cone.add(instance)
            for input_pin in library.inputs[old.cells[instance]]:
                stack.append(old.net(instance, input_pin))
    print(f"eco_cones: {len(old_cone)} cells in the routed netlist's cones of the changed registers")

    # Cells of those cones whose every load lies in the cones too, or is a changed register's D pin.
    # Their nets are not taken for the new cones, so that the changed logic is built whole from the new
    # synthesis, whose adders already allow for the saturation, and only shared logic is kept.
    register_pins = {(instance, "D") for instance in old_registers.values()}
    exclusive = set(old_cone)
    changed_any = True
    while changed_any:
        changed_any = False
        for instance in list(exclusive):
            for pin in library.outputs[old.cells[instance]]:
                net = old.net(instance, pin)
                if net is None:
                    continue
                loads = old.loads.get(net, [])
                if old.port_bits.get(net) == "output" or any(
                        load not in register_pins and load[0] not in exclusive for load in loads):
                    exclusive.discard(instance)
                    changed_any = True
                    break
    print(f"eco_cones: {len(exclusive)} of them drive nothing but those cones")

    # routed nets by their values: a register's own output first, then nets outside the old cones
    def reference(net):
        for instance, pin in old.drivers.get(net, []):
            return ("pin", instance, pin)
        if old.port_bits.get(net) == "input":
            return ("port", net)
        return None

    by_value = {}
    for net, value in old_values.values.items():
        if net.startswith("1'b") or reference(net) is None:
            continue
        drivers = old.drivers.get(net, [])
        if drivers and drivers[0][0] in exclusive:
            continue
        rank = 2
        if net in old_values.source_key:
            rank = 0
        elif drivers and drivers[0][0] not in old_cone:
            rank = 1
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    # walk the new cones back to nets that the routed netlist has
    cells = {}
    nets = {}
    boundary = {}
    pins = []

    def source(net):
        if net in boundary or net in nets:
            return
        if net in ("1'b0", "1'b1") or new.find("1'b0") == net or new.find("1'b1") == net:
            constant = "1" if new_values.values[net] else "0"
            boundary[net] = ("const", constant)
            return
        value = new_values.values[net]
        key = new_values.source_key.get(net)
        if key is not None:
            matches = [old_net for old_net, old_key in old_values.source_key.items() if old_key == key]
            if not matches:
                sys.exit(f"eco_cones: FAIL: {key} of the new netlist is not in the routed one")
            boundary[net] = reference(matches[0])
            return
        constant = value in (0, new_values.mask)
        tied = any(new.cells[driver].startswith("TIE") for driver, pin in new.drivers.get(net, []))
        if value in by_value and (tied or not constant):
            boundary[net] = reference(by_value[value][1])
            return
        drivers = new.drivers.get(net, [])
        if len(drivers) != 1:
            sys.exit(f"eco_cones: FAIL: net {net} of the new netlist has {len(drivers)} drivers")
        instance, pin = drivers[0]
        nets[net] = f"{args.prefix}_net_{len(nets)}"
        if instance not in cells:
            cells[instance] = f"{args.prefix}_{len(cells)}"
            cell = new.cells[instance]
            for input_pin in library.inputs[cell]:
                input_net = new.net(instance, input_pin)
                if input_net is None:
                    continue
                source(input_net)
                pins.append((cells[instance], input_pin, input_net))
            for output_pin in library.outputs[cell]:
                output_net = new.net(instance, output_pin)
                if output_net is not None and output_net != net and new.loads.get(output_net):
                    nets.setdefault(output_net, f"{args.prefix}_net_{len(nets)}")
                    pins.append((cells[instance], output_pin, output_net))
        pins.append((cells[instance], pin, net))

    sys.setrecursionlimit(100000)
    register_pins = []
    for base, instance in sorted(new_registers.items()):
        net = new.net(instance, "D")
        source(net)
        register_pins.append((old_registers[base], "D", net))

    # the changed registers that each new cell feeds, where the layout stage anchors it
    feeds = {}
    for base, instance in new_registers.items():
        stack = [new.net(instance, "D")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in nets:
                continue
            seen.add(net)
            for driver, pin in new.drivers.get(net, []):
                if driver in cells:
                    feeds.setdefault(cells[driver], set()).add(old_registers[base])
                    for input_pin in library.inputs[new.cells[driver]]:
                        stack.append(new.net(driver, input_pin))

    # Tcl data
    def connection(name, pin, net):
        if net in nets:
            return f"{{{name}}} {pin} net {{{nets[net]}}}"
        kind = boundary[net]
        if kind[0] == "pin":
            return f"{{{name}}} {pin} pin {{{kind[1]}}} {kind[2]}"
        if kind[0] == "port":
            return f"{{{name}}} {pin} port {{{kind[1]}}}"
        return f"{{{name}}} {pin} const {kind[1]}"

    masters = {}
    for instance, name in cells.items():
        masters[new.cells[instance]] = masters.get(new.cells[instance], 0) + 1
    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.new} and {args.old}\n")
        handle.write("set eco_registers {\n")
        for name in sorted(old_registers.values()):
            handle.write(f"    {{{name}}}\n")
        handle.write("}\nset eco_old_cone {\n")
        for name in sorted(old_cone):
            handle.write(f"    {{{name}}}\n")
        handle.write("}\nset eco_cells {\n")
        for instance, name in cells.items():
            handle.write(f"    {{{name} {new.cells[instance]} {{{instance}}}}}\n")
        handle.write("}\nset eco_nets {\n")
        for name in nets.values():
            handle.write(f"    {name}\n")
        handle.write("}\nset eco_anchors {\n")
        for name in cells.values():
            registers = " ".join(f"{{{register}}}" for register in sorted(feeds.get(name, ())))
            handle.write(f"    {name} {{{registers}}}\n")
        handle.write("}\nset eco_pins {\n")
        for name, pin, net in pins + register_pins:
            handle.write(f"    {{{connection(name, pin, net)}}}\n")
        handle.write("}\n")

    kinds = {}
    for kind in boundary.values():
        kinds[kind[0]] = kinds.get(kind[0], 0) + 1
    print(f"eco_cones: {len(cells)} new cells, {len(nets)} new nets, {len(boundary)} nets taken from the routed "
          f"netlist ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:12]:
        print(f"eco_cones:   {count:5d} {master}")
    print(f"eco_cones: wrote {args.output}")


if __name__ == "__main__":
    main()
