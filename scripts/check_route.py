#!/usr/bin/env python3
"""Routed layout check"""

import argparse
import re
import sys

MARKERS = re.compile(r"^finish: (\d+) markers left by the detailed router$")
NOTCH = re.compile(r"^finish: (\d+) of them on the notch edges$")
UNROUTED = re.compile(r"^finish: (\d+) of (\d+) signal nets have no wire$")
SLACK = re.compile(r"^finish: (SS|FF) setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps; hold WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$")


def main():
    parser = argparse.ArgumentParser(description="Hold a routed stage to no router marker, no unrouted net and no negative slack.")
    parser.add_argument("log", help="log of the finish stage")
    parser.add_argument("--notch", action="store_true",
                        help="judge only the markers on the notch edges, which the other rules leave out")
    options = parser.parse_args()

    try:
        with open(options.log, encoding="utf-8") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"check_route: FAIL: log: {error}")
        return 1
    print(f"check_route: read {options.log}, {len(lines)} lines")

    markers = None
    notch = None
    unrouted = None
    slack = {}
    for line in lines:
        if not line.startswith("finish: "):
            continue
        if found := MARKERS.match(line):
            markers = int(found.group(1))
        elif found := NOTCH.match(line):
            notch = int(found.group(1))
        elif found := UNROUTED.match(line):
            unrouted = (int(found.group(1)), int(found.group(2)))
        elif found := SLACK.match(line):
            slack[found.group(1)] = [float(value) for value in found.groups()[1:]]

    faults = 0

    def judge(rule, good, text):
        nonlocal faults
        if good:
            print(f"check_route: PASS: {rule}: {text}")
        else:
            print(f"check_route: FAIL: {rule}: {text}")
            faults += 1

    # router markers and unrouted nets
    # The router takes the die's notch for an obstruction, so the markers on the notch edges are
    # judged on their own, by --notch.
    if markers is None or notch is None:
        judge("notch" if options.notch else "markers", False, "no marker count in the log")
    elif options.notch:
        judge("notch", notch == 0, f"{notch} markers on the notch edges")
        print(f"check_route: {'FAIL' if faults else 'PASS'}, {faults} rules broken")
        return 1 if faults else 0
    else:
        judge("markers", markers == notch, f"{markers - notch} markers left by the detailed router off the notch edges "
              f"({notch} on them are judged by --notch)")
    if unrouted is None:
        judge("unrouted", False, "no count of unrouted nets in the log")
    else:
        judge("unrouted", unrouted[0] == 0, f"{unrouted[0]} of {unrouted[1]} signal nets have no wire")

    # setup at the slow corner, hold at the fast one, and both at both
    for corner in ("SS", "FF"):
        if corner not in slack:
            judge(f"slack_{corner}", False, f"no {corner} slack line in the log")
            continue
        setup, setup_total, hold, hold_total = slack[corner]
        judge(f"setup_{corner}", setup >= 0, f"WNS {setup:.1f} ps, TNS {setup_total:.1f} ps")
        judge(f"hold_{corner}", hold >= 0, f"WNS {hold:.1f} ps, TNS {hold_total:.1f} ps")

    print(f"check_route: {'FAIL' if faults else 'PASS'}, {faults} rules broken")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
