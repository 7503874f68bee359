#!/usr/bin/env python3
# One path timed twice, stage by stage

import argparse
import re
import sys

PIN = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
TOTAL = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library (?:hold|setup) time|"
                   r"clock source latency|input external delay|max_delay|min_delay)\s*$")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
SKIPPED = re.compile(r"^\s*(-?[\d.]+\s+)?(data (arrival|required) time|slack \((MET|VIOLATED)\))\s*$")


def fail(message):
    sys.exit(f"compare_paths: {message}")


def read_path(path, scale, index=0):
    # read one path of a full_clock_expanded report as launch clock, data and capture clock
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("Startpoint: ")[1:]
    if len(blocks) <= index:
        fail(f"{path}: no path number {index}")
    block = blocks[index]
    header, _, body = block.partition("-" * 20)
    body = body.split("\n", 1)[1] if "\n" in body else ""
    start = header.split()[0]
    end = re.search(r"Endpoint: (\S+)", header)
    if not end:
        fail(f"{path}: no endpoint in path {index}")
    stages = []
    totals = {}
    section = None
    edges = 0
    net = None
    for line in body.split("\n"):
        if not line.strip() or line.startswith("-"):
            continue
        if re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line):
            totals["slack"] = float(line.split()[0]) * scale
            break
        match = EDGE.match(line)
        if match:
            edges += 1
            section = "launch" if edges == 1 else "capture"
            continue
        match = TOTAL.match(line)
        if match:
            totals[match[3]] = float(match[1]) * scale
            if match[3] == "input external delay":
                section = "data"
            continue
        match = NET.match(line)
        if match:
            net = match[1]
            continue
        if SKIPPED.match(line):
            continue
        match = PIN.match(line)
        if not match:
            fail(f"{path}: cannot read: {line.strip()}")
        fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
        if section is None:
            fail(f"{path}: a pin before the first clock edge: {pin}")
        stages.append({"section": section, "pin": pin, "cell": cell, "output": fanout is not None or cap is not None,
                       "cap": float(cap) if cap else None, "slew": float(slew) * scale,
                       "delay": float(delay) * scale, "time": float(time) * scale, "net": net})
        net = None
        # the launching register's own clock pin ends the launch clock
        if section == "launch" and pin.startswith(start + "/"):
            section = "data"
    if "slack" not in totals:
        fail(f"{path}: path {index} has no slack")
    print(f"compare_paths: {path}: path {index} from {start} to {end[1]}, {len(stages)} pins, slack {totals['slack']:.2f} ps")
    return {"start": start, "end": end[1], "stages": stages, "totals": totals}


def read_spef(path, wanted):
    # read total C, coupling C and R of the wanted nets
    ids = {}
    found = {}
    current = None
    part = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                name = ids.get(words[1], words[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    found[current] = {"total": float(words[2]) * 1000.0, "coupling": 0.0, "ground": 0.0,
                                      "resistance": 0.0, "segments": 0}
                part = None
                continue
            if line.startswith("*") and current is None and not line.startswith(("*CAP", "*RES", "*CONN", "*END")):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    ids[words[0]] = words[1]
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith(("*CONN", "*END")):
                part = None
                if line.startswith("*END"):
                    current = None
            elif part and line.strip():
                words = line.split()
                if part == "cap" and len(words) == 3:
                    found[current]["ground"] += float(words[2]) * 1000.0
                elif part == "cap" and len(words) == 4:
                    found[current]["coupling"] += float(words[3]) * 1000.0
                elif part == "res" and len(words) == 4:
                    found[current]["resistance"] += float(words[3])
                    found[current]["segments"] += 1
                else:
                    fail(f"{path}: cannot read in net {current}: {line.strip()}")
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path}: {len(missing)} nets not found, first {missing[0]}")
    print(f"compare_paths: {path}: {len(found)} nets read")
    return found


def main():
    parser = argparse.ArgumentParser(description="One path timed twice, stage by stage")
    parser.add_argument("--path", action="append", required=True, help="NAME=REPORT of the flow's timer, in ps")
    parser.add_argument("--signoff", help="sign-off's report of the same path, in ns")
    parser.add_argument("--signoff-index", type=int, default=0, help="place of the path in sign-off's report")
    parser.add_argument("--spef", action="append", default=[], help="NAME=SPEF to read the path's nets from")
    args = parser.parse_args()

    if len(args.path) != 2:
        fail("give --path twice")
    names, paths = [], []
    for item in args.path:
        if "=" not in item:
            fail(f"--path {item}: give NAME=REPORT")
        name, report = item.split("=", 1)
        names.append(name)
        paths.append(read_path(report, 1.0))
    first, second = paths
    if (first["start"], first["end"]) != (second["start"], second["end"]):
        fail("the two reports are of different paths")
    if [stage["pin"] for stage in first["stages"]] != [stage["pin"] for stage in second["stages"]]:
        fail("the two reports pass different pins")

    signoff = {}
    if args.signoff:
        reference = read_path(args.signoff, 1000.0, args.signoff_index)
        if (reference["start"], reference["end"]) != (first["start"], first["end"]):
            fail(f"sign-off's path {args.signoff_index} is from {reference['start']} to {reference['end']}")
        signoff = {(stage["section"], stage["pin"]): stage for stage in reference["stages"]}

    # print stages, wire delays on input pins and cell delays on output pins
    print(f"compare_paths: stage | kind | cap {names[0]} / {names[1]} (fF) | delay {names[0]} / {names[1]} | "
          f"arrival {names[0]} / {names[1]} | difference (ps)" + (" | sign-off arrival" if signoff else ""))
    for a, b in zip(first["stages"], second["stages"]):
        kind = "cell" if a["output"] else "wire"
        caps = f"{a['cap']:.2f} / {b['cap']:.2f}" if a["cap"] is not None and b["cap"] is not None else "-"
        extra = ""
        if signoff:
            match = signoff.get((a["section"], a["pin"]))
            extra = f" | {match['time']:.1f}" if match else " | -"
        print(f"compare_paths: {a['section']} {a['pin']} | {kind} | {caps} | {a['delay']:.2f} / {b['delay']:.2f} | "
              f"{a['time']:.2f} / {b['time']:.2f} | {a['time'] - b['time']:+.2f}{extra}")

    # sum delays by section and kind
    for section in ("launch", "data", "capture"):
        for kind in ("cell", "wire"):
            sums = [sum(stage["delay"] for stage in path["stages"] if stage["section"] == section
                        and stage["output"] == (kind == "cell")) for path in paths]
            print(f"compare_paths: sum {section} {kind} delay | {sums[0]:.2f} / {sums[1]:.2f} | {sums[0] - sums[1]:+.2f}")
    for key in sorted(set(first["totals"]) | set(second["totals"])):
        values = [path["totals"].get(key) for path in paths]
        if None in values:
            fail(f"{key} is in one report only")
        print(f"compare_paths: {key} | {values[0]:.2f} / {values[1]:.2f} | {values[0] - values[1]:+.2f}")

    # print the parasitics of the path's nets
    if args.spef:
        nets = sorted({stage["net"] for stage in first["stages"] if stage["net"]})
        if not nets:
            fail("the reports name no nets; report them with -fields net")
        readings = []
        for item in args.spef:
            if "=" not in item:
                fail(f"--spef {item}: give NAME=SPEF")
            name, spef = item.split("=", 1)
            readings.append((name, read_spef(spef, set(nets))))
        print("compare_paths: net | " + " | ".join(f"{name} total C, coupling C (fF), R (ohm)" for name, _ in readings))
        for net in nets:
            cells = [f"{values[net]['total']:.2f}, {values[net]['coupling']:.2f}, {values[net]['resistance']:.0f}"
                     for _, values in readings]
            print(f"compare_paths: {net} | " + " | ".join(cells))


if __name__ == "__main__":
    main()
