#!/usr/bin/env python3
# Put the fix's routed nets into the patched DEF

import argparse
import re
import sys
from collections import Counter

NET_START = re.compile(r"^\s*-\s+(\S+)")
LAYER = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)(.*)$")


def say(message):
    print(f"eco_splice: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_splice: FAIL: {message}")


def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    entries = {}
    spans = {}
    index = 0
    in_nets = False
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = NET_START.match(line) if in_nets else None
        if not match:
            index += 1
            continue
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[match.group(1)] = lines[start:index]
        spans[match.group(1)] = (start, index)
    return lines, entries, spans


def split_entry(entry):
    head = []
    wiring = []
    for line in entry:
        text = line.strip().rstrip(";").strip()
        if text.startswith("+ ROUTED") or text.startswith("NEW"):
            wiring.append(re.sub(r"^(\+ ROUTED|NEW)\s+", "", text))
        else:
            head.append(text)
    return " ".join(head), wiring


# the mask layers of one wiring statement: a via's cut and both of its metals, or the wire's layer
def via_layers(statement):
    layer = statement.split()[0]
    via = re.search(r"\)\s+VIA(\d)(\d)\b", statement)
    if via:
        return [f"M{via.group(1)}", f"V{via.group(1)}", f"M{via.group(2)}"]
    return [layer]


def main():
    parser = argparse.ArgumentParser(description="Replaces the fix's nets in the patched DEF by their routed wiring")
    parser.add_argument("patched", help="the DEF with the fix's netlist and the held wiring")
    parser.add_argument("routed", help="the DEF of the fix's own routing")
    parser.add_argument("--nets", required=True, help="the fix's nets, one a line")
    parser.add_argument("--layers", required=True, help="layers on which the fix may add or take wiring")
    parser.add_argument("--branches", required=True,
                        help="start nets whose new pins the router joined by a net of their own (start net, branch net)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        fix = [line.strip() for line in handle if line.strip()]
    allowed = set(args.layers.split(","))
    lines, patched, spans = read_nets(args.patched)
    _, routed, _ = read_nets(args.routed)
    say(f"read {args.patched}: {len(patched)} nets; {args.routed}: {len(routed)} nets; {len(fix)} nets of the fix")

    branches = {}
    with open(args.branches) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            start, branch, anchor = line.rstrip("\n").split("\t")
            branches[start] = branch

    # A branch's wiring goes into its start net, whose own wiring the router held.
    for start, branch in branches.items():
        if branch not in routed or start not in patched:
            fail(f"branch {branch} of {start} is missing from a DEF")
        _, wiring = split_entry(routed[branch])
        if not wiring:
            fail(f"branch {branch} of {start} has no wiring")
        entry = [line for line in patched[start]]
        entry[-1] = entry[-1].rstrip("\n").rstrip().rstrip(";").rstrip() + "\n"
        has_wiring = any(line.strip().startswith("+ ROUTED") for line in entry)
        for number, statement in enumerate(wiring):
            prefix = "      NEW " if has_wiring or number > 0 else "      + ROUTED "
            entry.append(prefix + statement + "\n")
        entry[-1] = entry[-1].rstrip("\n") + " ;\n"
        routed[start] = entry
    say(f"{len(branches)} branches joined to their start nets")

    added = Counter()
    removed = Counter()
    problems = []
    for name in fix:
        if name not in patched or name not in routed:
            problems.append(f"{name} is missing from a DEF")
            continue
        head_before, wiring_before = split_entry(patched[name])
        head_after, wiring_after = split_entry(routed[name])
        if head_before != head_after:
            problems.append(f"{name}: pins differ between the two DEF files")
        before = Counter(wiring_before)
        after = Counter(wiring_after)
        for statement in (after - before).elements():
            for layer in via_layers(statement):
                added[layer] += 1
                if layer not in allowed:
                    problems.append(f"{name}: new wiring on {layer}: {statement}")
        for statement in (before - after).elements():
            for layer in via_layers(statement):
                removed[layer] += 1
                if layer not in allowed:
                    problems.append(f"{name}: wiring taken away on {layer}: {statement}")
        if len(wiring_after) == 0 and head_after.count("(") >= 2:
            problems.append(f"{name}: no wiring")
    say("pieces added by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(added.items())))
    say("pieces taken away by the router, by layer: " +
        (", ".join(f"{layer} {count}" for layer, count in sorted(removed.items())) or "none"))
    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        fail(f"{len(problems)} problems")

    # Replace the entries from the end, so that the earlier spans stay valid.
    for name in sorted(fix, key=lambda net: spans[net][0], reverse=True):
        start, end = spans[name]
        lines[start:end] = routed[name]
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
