#!/usr/bin/env python3
# Sign-off slack against an earlier release

import argparse
import csv
import json
import sys


def say(message):
    print(f"compare_timing: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--reference", required=True, help="configuration name of the earlier release")
    parser.add_argument("--figure", action="append", required=True, help="figure in ns to compare")
    parser.add_argument("--percent", type=float, default=2.0, help="allowed difference, percent of the period")
    args = parser.parse_args()

    # figures of the earlier release
    reference = {}
    with open(args.record) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == args.reference:
                reference[row["figure"]] = float(row["value"])
    if "period_ns" not in reference:
        sys.exit(f"compare_timing: FAIL: input: no period_ns of {args.reference} in {args.record}")
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"compare_timing: FAIL: input: cannot read the figures of {args.report}: {error}")
    allowed = reference["period_ns"] * args.percent / 100
    say(f"{args.report} against {args.reference} in {args.record}, "
        f"allowed {allowed * 1000:.1f} ps ({args.percent:g}% of {reference['period_ns']} ns)")

    # each figure within the allowance
    failed = 0
    for name in args.figure:
        if name not in reference or name not in figures:
            say(f"FAIL: {name}: missing from {'the record' if name not in reference else 'the report'}")
            failed += 1
            continue
        difference = figures[name] - reference[name]
        verdict = "PASS" if abs(difference) <= allowed else "FAIL"
        say(f"{verdict}: {name}: {figures[name] * 1000:.1f} ps against {reference[name] * 1000:.1f} ps, "
            f"{difference * 1000:+.1f} ps")
        failed += verdict == "FAIL"
    say(f"{len(args.figure) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
