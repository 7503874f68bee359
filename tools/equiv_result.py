#!/usr/bin/env python3
# Equivalence result

import argparse
import json
import sys


def summarize(report, exit_code):
    comparison = report["comparison"]
    counted = report["counted"]
    resources = report["resources"]
    print(f"equiv: {report['verdict']} (exit {exit_code}) in {resources['wall_s']:.0f} s, "
          f"peak {resources['peak_rss_mb']} MB")
    print(f"equiv: {comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points "
          f"compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} SRAM input pins")
    print(f"equiv: {counted['stores'][0]} stored bits in the reference, {counted['stores'][1]} in the netlist, "
          f"instances dropped {counted['instances_dropped'][0]} and {counted['instances_dropped'][1]}")
    for assumption in report["assumes"]:
        print(f"equiv: assumes {assumption}")
    if report["why"]:
        print(f"equiv: {report['why']}")


def proved(report, exit_code):
    comparison = report["comparison"]
    if exit_code != 0 or report["exit_code"] != 0:
        return "the check did not exit 0"
    if report["verdict"] != "EQUIVALENT" or report["end"] != "pass":
        return f"the verdict is {report['verdict']}, {report['end']}"
    if comparison["compare_points_comparable"] == 0:
        return "no point was compared"
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        return "not every point was compared"
    if comparison["differences_found"]:
        return "a difference was found"
    return ""


def rejected(report, exit_code, suspect):
    if exit_code != 1 or report["exit_code"] != 1:
        return "the check did not exit 1"
    if report["verdict"] != "NOT-EQUIVALENT":
        return f"the verdict is {report['verdict']}"
    if report["comparison"]["differences_found"] < 1:
        return "no difference is listed"
    if suspect and f"suspect cell {suspect} " not in report["why"] + " ":
        return f"the changed cell {suspect} is not named as the suspect"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Reads an equivalence report and judges it.")
    parser.add_argument("report")
    parser.add_argument("exit_code", type=int)
    parser.add_argument("--expect", choices=("equal", "different"), default="equal")
    parser.add_argument("--suspect", help="instance that the difference must be traced to")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        summarize(report, args.exit_code)
        if args.expect == "equal":
            failure = proved(report, args.exit_code)
        else:
            failure = rejected(report, args.exit_code, args.suspect)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"equiv: FAIL: cannot read {args.report}: {error!r} (the check exited {args.exit_code})")
        return 1

    if failure:
        print(f"equiv: FAIL: {failure}")
        return 1
    print("equiv: PASS: " + ("proved equal" if args.expect == "equal" else "the changed netlist was rejected"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
