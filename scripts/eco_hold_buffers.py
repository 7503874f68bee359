#!/usr/bin/env python3
# Hold buffers of an ECO by the endpoint they protect

import argparse
import collections
import re
import statistics
import sys

from netlist import Netlist, NetlistError

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram|fakeregfile)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")

# endpoint classes; the first rule that matches binds
CLASSES = [
    ("SRAM inputs", lambda inst, pin, cell: bool(MACRO.match(cell))),
    ("scan inputs (SI)", lambda inst, pin, cell: pin == "SI"),
    ("synchronizers", lambda inst, pin, cell: re.search(r"(_sync\.|^u_core_reset\.|^u_fabric_reset\.)", inst)),
    ("counters", lambda inst, pin, cell: re.search(r"(count|fold_q|read_pointer|write_pointer)", inst)),
    ("map table", lambda inst, pin, cell: inst.startswith("u_map_table.")),
    ("dispatch buffer", lambda inst, pin, cell: inst.startswith("u_dispatch_buffer.")),
    ("free list", lambda inst, pin, cell: inst.startswith("u_free_list.")),
    ("AHB registers", lambda inst, pin, cell: inst.startswith(("u_ahb_core.", "u_ahb_fabric.", "u_registers."))),
    ("checkpoint staging", lambda inst, pin, cell: inst.startswith("u_checkpoints.staging")),
    ("decode buffer", lambda inst, pin, cell: inst.startswith("u_decode_buffer.")),
    ("recovery", lambda inst, pin, cell: inst.startswith("u_recovery.")),
    ("output ports", lambda inst, pin, cell: cell == "port"),
    ("others", lambda inst, pin, cell: True),
]


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            sys.exit(f"eco_hold_buffers: {path}: header {header[:len(columns)]}, expected {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"eco_hold_buffers: {path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"eco_hold_buffers: {path}:{number}: cannot read: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"eco_hold_buffers: {path}: no endpoint")
    print(f"eco_hold_buffers: {path}: {len(slacks)} endpoints")
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                if len(fields) < 7:
                    sys.exit(f"eco_hold_buffers: {path}:{number}: short slack row")
                slack = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"eco_hold_buffers: {path}: no hold slack")
    print(f"eco_hold_buffers: {path}: {len(slacks)} hold endpoints")
    return slacks


def pin_name(netlist, instance, pin):
    if instance is None:
        return pin
    return f"{instance}/{pin}"


def endpoints(netlist, buffer, buffers, limit=4000):
    # follow the buffer's output through logic to sequential pins and output ports
    found = set()
    seen = set()
    nets = [netlist.net(buffer, "Y")]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            sys.exit(f"eco_hold_buffers: the cone of {buffer} passes {limit} nets")
        if netlist.port_bits.get(net) == "output":
            found.add((None, net, "port"))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if SEQUENTIAL.match(cell):
                found.add((instance, pin, cell))
                continue
            outputs = [name for name in netlist.pins[instance] if name in ("Y", "CON", "SN", "H", "L")]
            if not outputs:
                sys.exit(f"eco_hold_buffers: {instance} ({cell}) has no output pin that the reader knows")
            for name in outputs:
                nets.append(netlist.net(instance, name))
    return found


def classify(instance, pin, cell):
    bare = re.sub(r"\[\d+\]$", "", pin)
    for name, rule in CLASSES:
        if rule(instance or "", bare, cell):
            return name
    raise AssertionError("no class matched")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of an ECO by the endpoint they protect")
    parser.add_argument("--before", required=True, help="netlist before the ECO")
    parser.add_argument("--after", required=True, help="netlist after the ECO")
    parser.add_argument("--names", help="write the new buffers' names to this file and stop")
    parser.add_argument("--delays", help="buffer delays at FF (scripts/buffer_delays.tcl)")
    parser.add_argument("--slack-before", help="endpoint hold slacks before the ECO (ps)")
    parser.add_argument("--slack-after", help="endpoint hold slacks after the ECO (ps)")
    parser.add_argument("--signoff", help="sign-off's FF timing facts (sta.tsv)")
    parser.add_argument("--prefix", default="hold", help="name prefix of the repair's hold buffers")
    parser.add_argument("--list", help="write each buffer, its endpoint and class to this file")
    args = parser.parse_args()

    try:
        print(f"eco_hold_buffers: reading {args.before}")
        before = Netlist(args.before)
        print(f"eco_hold_buffers: reading {args.after}")
        after = Netlist(args.after)
    except (OSError, NetlistError) as error:
        sys.exit(f"eco_hold_buffers: {error}")

    buffers = sorted(name for name in after.cells if name not in before.cells and name.startswith(args.prefix))
    other_new = sorted(name for name in after.cells if name not in before.cells and not name.startswith(args.prefix))
    removed = [name for name in before.cells if name not in after.cells]
    resized = sorted(name for name in after.cells if name in before.cells and before.cells[name] != after.cells[name])
    print(f"eco_hold_buffers: {len(buffers)} new cells named {args.prefix}*, {len(other_new)} other new cells, "
          f"{len(removed)} removed, {len(resized)} resized")
    if not buffers:
        sys.exit("eco_hold_buffers: no hold buffer found")
    if args.names:
        with open(args.names, "w") as handle:
            handle.write("\n".join(buffers) + "\n")
        print(f"eco_hold_buffers: wrote {len(buffers)} names to {args.names}")
        return
    for option in ("delays", "slack_before", "slack_after", "signoff"):
        if getattr(args, option) is None:
            sys.exit(f"eco_hold_buffers: --{option.replace('_', '-')} is needed unless --names is given")

    delays = {row["instance"]: row for row in read_table(args.delays, ["instance", "master", "driver"])}
    missing = [name for name in buffers if name not in delays]
    if missing:
        sys.exit(f"eco_hold_buffers: {len(missing)} buffers have no delay, first {missing[0]}")
    slack_before = read_slacks(args.slack_before)
    slack_after = read_slacks(args.slack_after)
    signoff = read_signoff(args.signoff)

    # Give each buffer to the endpoint of its cone that is tightest after the ECO.
    new = set(buffers)
    protected = {}
    for buffer in buffers:
        reached = endpoints(after, buffer, new)
        if not reached:
            sys.exit(f"eco_hold_buffers: {buffer} reaches no endpoint")
        timed = [(slack_after[pin_name(after, instance, pin)], instance, pin, cell)
                 for instance, pin, cell in reached if pin_name(after, instance, pin) in slack_after]
        if not timed:
            sys.exit(f"eco_hold_buffers: no endpoint of {buffer} has a hold slack")
        protected[buffer] = min(timed)[1:]

    def cell_delay(name):
        row = delays[name]
        return statistics.mean([float(row["out_rise"]) - float(row["in_rise"]),
                                float(row["out_fall"]) - float(row["in_fall"])])

    classes = collections.OrderedDict((name, {"buffers": [], "ends": set()}) for name, _ in CLASSES)
    for buffer, (instance, pin, cell) in protected.items():
        name = classify(instance, pin, cell)
        classes[name]["buffers"].append(buffer)
        classes[name]["ends"].add(pin_name(after, instance, pin))

    direct = sum(1 for buffer, (instance, pin, cell) in protected.items()
                 if any(load == (instance, pin) for load in after.loads.get(after.net(buffer, "Y"), [])))
    print(f"eco_hold_buffers: {direct} of {len(buffers)} buffers drive their endpoint directly")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("buffer\tmaster\tclass\tendpoint\tdelay_ps\tslack_before\tslack_after\tslack_signoff\n")
            for buffer, (instance, pin, cell) in sorted(protected.items()):
                end = pin_name(after, instance, pin)
                handle.write(f"{buffer}\t{after.cells[buffer]}\t{classify(instance, pin, cell)}\t{end}\t"
                             f"{cell_delay(buffer):.2f}\t{slack_before.get(end, float('nan')):.2f}\t"
                             f"{slack_after[end]:.2f}\t{signoff.get(end, float('nan')):.2f}\n")
        print(f"eco_hold_buffers: wrote {args.list}")

    print("eco_hold_buffers: class | buffers | endpoints | buffers a chain, max | buffer delay mean, sum (ps) | "
          "hold before min, mean | after min, mean | sign-off after min | added mean (ps)")
    total = 0
    for name, entry in classes.items():
        if not entry["buffers"]:
            print(f"eco_hold_buffers: {name} | 0")
            continue
        ends = sorted(entry["ends"])
        chain = collections.Counter(protected[buffer][:2] for buffer in entry["buffers"])
        cells = [cell_delay(buffer) for buffer in entry["buffers"]]
        unmatched = [end for end in ends if end not in slack_before]
        if unmatched:
            sys.exit(f"eco_hold_buffers: {len(unmatched)} endpoints have no slack before the ECO, first {unmatched[0]}")
        before_slacks = [slack_before[end] for end in ends]
        after_slacks = [slack_after[end] for end in ends]
        signoff_slacks = [signoff[end] for end in ends if end in signoff]
        added = [slack_after[end] - slack_before[end] for end in ends]
        total += len(entry["buffers"])
        print(f"eco_hold_buffers: {name} | {len(entry['buffers'])} | {len(ends)} | {max(chain.values())} | "
              f"{statistics.mean(cells):.1f}, {sum(cells):.0f} | {min(before_slacks):.1f}, {statistics.mean(before_slacks):.1f} | "
              f"{min(after_slacks):.1f}, {statistics.mean(after_slacks):.1f} | "
              f"{min(signoff_slacks):.1f} | {statistics.mean(added):+.1f}")
    if total != len(buffers):
        sys.exit(f"eco_hold_buffers: {total} buffers classified of {len(buffers)}")
    print(f"eco_hold_buffers: {total} buffers classified")


if __name__ == "__main__":
    main()
