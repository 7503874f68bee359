#!/usr/bin/env python3
# Timing arc changes between two Liberty views

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    """Values of each delay and constraint table, by pin, related pin, timing type and table."""
    found = {}
    pin = related = kind = table = None
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin, related, kind = match.group(1), None, None
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r'timing_type\s*:\s*"?([^";]+)"?', text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(\w+)\s*\(", text)
            if match and match.group(1) in TABLES:
                table, values = match.group(1), []
                continue
            if table and (text.startswith("values") or text.startswith('"')):
                values.extend(float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split("values")[-1]))
                if text.endswith(");"):
                    found[(pin, related, kind, table)] = values
                    table = None
    if not found:
        sys.exit(f"lib_changes: no timing table in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=5, help="largest changes to list")
    args = parser.parse_args()
    before, after = arcs(args.before), arcs(args.after)
    print(f"lib_changes: {len(before)} tables in {args.before}, {len(after)} in {args.after}, "
          f"{len(set(before) ^ set(after))} in one only")

    # The views sample their tables at breakpoints of their own, so the smallest and largest value of
    # each table are compared, which stand at the ends of its index ranges.
    changes = []
    for key in set(before) & set(after):
        change = max(abs(min(after[key]) - min(before[key])), abs(max(after[key]) - max(before[key])))
        changes.append((change, key))
    changes.sort(reverse=True)
    for change, (pin, related, kind, table) in changes[:args.top]:
        print(f"lib_changes: {change:6.2f} ps  {pin} from {related}, {kind}, {table}")
    over = sum(1 for change, _ in changes if change > 1.0)
    print(f"lib_changes: {len(changes)} tables compared, {over} changed by more than 1 ps, largest "
          f"{changes[0][0]:.2f} ps")


if __name__ == "__main__":
    main()
