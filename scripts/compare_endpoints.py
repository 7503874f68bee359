#!/usr/bin/env python3
# Endpoint slacks of a fix against its start

import argparse
import re
import sys

# an endpoint line of report_checks -format end: pin, required, arrival, slack, (MET) or (VIOLATED)
END_LINE = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")


def say(message):
    print(f"compare_endpoints: {message}", flush=True)


def read_report(path):
    slacks = {}
    unread = 0
    with open(path) as handle:
        for line in handle:
            match = END_LINE.match(line)
            if match:
                pin = match.group(1)
                slack = float(match.group(4))
                slacks[pin] = min(slack, slacks.get(pin, slack))
            elif re.search(r"\((MET|VIOLATED)\)", line):
                unread += 1
    if unread:
        sys.exit(f"compare_endpoints: FAIL: {path}: {unread} endpoint lines not read")
    if not slacks:
        sys.exit(f"compare_endpoints: FAIL: {path}: no endpoint")
    say(f"read {path}: {len(slacks)} endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compares every endpoint's slack of a fix with its start")
    parser.add_argument("--before", required=True, help="prefix of the start's .setup and .hold reports")
    parser.add_argument("--after", required=True, help="prefix of the fix's .setup and .hold reports")
    parser.add_argument("--fix", required=True, help="endpoints that a net of the fix reaches, one a line")
    parser.add_argument("--limit", type=float, required=True, help="largest change allowed elsewhere (ps)")
    args = parser.parse_args()

    with open(args.fix) as handle:
        reached = {line.strip() for line in handle if line.strip()}
    say(f"read {args.fix}: {len(reached)} endpoints reached by the fix")
    failed = 0
    for side in ("setup", "hold"):
        before = read_report(f"{args.before}.{side}")
        after = read_report(f"{args.after}.{side}")
        lost = sorted(set(before) - set(after))
        gained = sorted(set(after) - set(before))
        if lost or gained:
            say(f"FAIL: {side}: {len(lost)} endpoints only in the start, {len(gained)} only in the fix "
                f"(first {(lost + gained)[0]})")
            failed += 1
            continue
        outside = [(after[pin] - before[pin], pin) for pin in before if pin not in reached]
        inside = [(after[pin] - before[pin], pin) for pin in before if pin in reached]
        over = [(delta, pin) for delta, pin in outside if abs(delta) > args.limit]
        worst_outside = max(outside, key=lambda item: abs(item[0])) if outside else (0.0, "none")
        worst_after = min((slack, pin) for pin, slack in after.items())
        say(f"{side}: {len(outside)} endpoints outside the fix, largest change {worst_outside[0]:+.2f} ps "
            f"({worst_outside[1]}), {len(over)} beyond {args.limit} ps")
        if inside:
            low = min(inside)
            high = max(inside)
            worst_inside = min((after[pin], pin) for delta, pin in inside)
            say(f"{side}: {len(inside)} endpoints reached by the fix, change {low[0]:+.2f} to {high[0]:+.2f} ps, "
                f"worst slack {worst_inside[0]:.2f} ps ({worst_inside[1]})")
        say(f"{side}: worst slack of the fix {worst_after[0]:.2f} ps ({worst_after[1]}), "
            f"start {min(before.values()):.2f} ps")
        for delta, pin in sorted(over, key=lambda item: -abs(item[0]))[:10]:
            say(f"FAIL: {side}: {pin} changed by {delta:+.2f} ps")
        if over:
            failed += 1
        if worst_after[0] < 0:
            say(f"FAIL: {side}: negative slack at {worst_after[1]}")
            failed += 1
    if failed:
        sys.exit(f"compare_endpoints: FAIL: {failed} of 2 sides")
    say("PASS: every endpoint outside the fix within the limit, none negative")


if __name__ == "__main__":
    main()
