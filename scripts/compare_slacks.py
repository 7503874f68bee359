#!/usr/bin/env python3
# Endpoint slacks of the flow against sign-off

import argparse
import statistics
import sys


def read_flow(path):
    # read "pin<TAB>slack" lines in ps
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"compare_slacks: {path}:{number}: cannot read: {line.strip()}")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"compare_slacks: {path}:{number}: no slack in: {line.strip()}")
    if not slacks:
        sys.exit(f"compare_slacks: {path}: no endpoint")
    print(f"compare_slacks: {path}: {len(slacks)} endpoints")
    return slacks


def read_signoff(path, side):
    # read sign-off's slack rows in ns; an endpoint in several groups keeps its worst
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                sys.exit(f"compare_slacks: {path}:{number}: short slack row")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                sys.exit(f"compare_slacks: {path}:{number}: no slack in: {line.strip()}")
            pin = fields[5]
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"compare_slacks: {path}: no {side} slack row")
    print(f"compare_slacks: {path}: {len(slacks)} {side} endpoints")
    return slacks


def summary(label, gaps):
    if not gaps:
        return f"{label:<24} none"
    gaps = sorted(gaps)
    share = sum(1 for gap in gaps if gap > 0) / len(gaps)
    return (f"{label:<24} {len(gaps):>6}  mean {statistics.mean(gaps):+7.2f}  median {statistics.median(gaps):+7.2f}  "
            f"p99 {gaps[int(0.99 * (len(gaps) - 1))]:+7.2f}  max {gaps[-1]:+7.2f}  min {gaps[0]:+7.2f}  "
            f"flow above {100 * share:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Endpoint slacks of the flow against sign-off")
    parser.add_argument("--flow", required=True, help="endpoint slacks of the flow's timing (ps)")
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts (sta.tsv)")
    parser.add_argument("--side", choices=["min", "max"], required=True)
    parser.add_argument("--other", action="append", default=[], help="NAME=FILE, more endpoint slacks in ps")
    parser.add_argument("--band", action="append", default=[], help="LOW:HIGH band of the flow's slack (ps)")
    parser.add_argument("--worst", type=int, default=10, help="endpoints listed with the largest gap")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff, args.side)
    others = {}
    for item in args.other:
        if "=" not in item:
            sys.exit(f"compare_slacks: --other {item}: give NAME=FILE")
        name, path = item.split("=", 1)
        others[name] = read_flow(path)

    missing = [pin for pin in flow if pin not in signoff]
    if missing:
        sys.exit(f"compare_slacks: {len(missing)} endpoints of the flow have no sign-off slack, first {missing[0]}")
    for name, slacks in others.items():
        absent = [pin for pin in flow if pin not in slacks]
        if absent:
            sys.exit(f"compare_slacks: {len(absent)} endpoints of the flow are missing in {name}, first {absent[0]}")

    # A gap is the flow's slack less sign-off's, so a positive gap is where the flow is optimistic.
    bands = [(float("-inf"), float("inf"))]
    for band in args.band:
        try:
            low, high = (float(value) for value in band.split(":"))
        except ValueError:
            sys.exit(f"compare_slacks: --band {band}: give LOW:HIGH")
        bands.append((low, high))
    for low, high in bands:
        label = "all" if low == float("-inf") else f"flow {low:g} to {high:g} ps"
        pins = [pin for pin in flow if low <= flow[pin] < high]
        print(f"compare_slacks: {summary(label + ', flow-signoff', [flow[pin] - signoff[pin] for pin in pins])}")
        for name, slacks in others.items():
            print(f"compare_slacks: {summary(label + ', flow-' + name, [flow[pin] - slacks[pin] for pin in pins])}")
            print(f"compare_slacks: {summary(label + ', ' + name + '-signoff', [slacks[pin] - signoff[pin] for pin in pins])}")

    worst = sorted(flow, key=lambda pin: signoff[pin])[:args.worst]
    print("compare_slacks: endpoints worst at sign-off: flow, sign-off, " + ", ".join(others))
    for pin in worst:
        extra = "".join(f" {others[name][pin]:8.2f}" for name in others)
        print(f"compare_slacks:   {pin} {flow[pin]:8.2f} {signoff[pin]:8.2f}{extra}")


if __name__ == "__main__":
    main()
