#!/usr/bin/env python3
# Reset X check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate as simulate_run  # noqa: E402

CONTROL_OUTPUTS = ["dec_ready", "dsp_valid", "dsp_slot_valid", "dsp_dst_valid", "dsp_ckpt_valid", "dsp_const_valid",
                   "ahb_hreadyout", "ahb_hresp"]

failures = []


def say(message):
    print(f"check_xprop: {message}", flush=True)


def fail(rule, message):
    failures.append(rule)
    say(f"FAIL: {rule}: {message}")


def read_log(design, log, code):
    verdict = None
    start = None
    seen = set()
    first = {}
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("XPROP"):
                continue
            if line in ("XPROP PASS", "XPROP FAIL"):
                verdict = line
            elif match := re.fullmatch(r"XPROP START (\d+) of (\d+) control outputs unknown", line):
                start = int(match.group(1))
                say(f"{design}: {start} of {match.group(2)} control outputs unknown before the first clock edge")
                if start == 0:
                    fail("start", f"{design}: every control output is known before the first clock edge, "
                                  "so the run did not start from X")
            elif match := re.fullmatch(r"XPROP RESET (\w+) released at (\d+)", line):
                say(f"{design}: {match.group(1)} released at {int(match.group(2)) / 1000:.2f} ns")
            elif match := re.fullmatch(r"XPROP UNKNOWN (\w+) first in (\w+ cycle \d+) at (\d+)", line):
                first[match.group(1)] = match.group(2)
            elif match := re.fullmatch(r"XPROP OUTPUT (\w+) unknown in (\d+) of (\d+) (\w+) cycles", line):
                name, unknown, cycles, clock = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
                seen.add(name)
                if unknown:
                    fail(f"{design} {name}", f"unknown in {unknown} of {cycles} {clock} cycles after reset, "
                                             f"first in {first.get(name, '?')}")
                else:
                    say(f"{design}: {name} known in all {cycles} {clock} cycles after reset")
            elif match := re.fullmatch(r"XPROP DATA (\w+) (\d+) of (\d+) bits unknown", line):
                if int(match.group(2)):
                    say(f"{design}: note {match.group(1)} has {match.group(2)} of {match.group(3)} bits unknown at the end")
            else:
                fail("simulation", f"{design}: unparsed line: {line}")
    if start is None:
        fail("simulation", f"{design}: no count of the unknown outputs at the start")
    missing = [name for name in CONTROL_OUTPUTS if name not in seen]
    if missing:
        fail("simulation", f"{design}: no result for {', '.join(missing)}")
    if code != 0:
        fail("simulation", f"{design}: the simulator exited with {code}, see {log}")
    if verdict is None:
        fail("simulation", f"{design}: the bench gave no result, see {log}")
    elif verdict == "XPROP FAIL" and not any(rule.startswith(design) for rule in failures):
        fail(f"{design} bench", "the bench failed")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", nargs="+", default=[], help="RTL sources, in compile order")
    parser.add_argument("--rtl-cell", action="append", default=[], help="cell model that the RTL instantiates")
    parser.add_argument("--swap", action="append", default=[], help="ORIGINAL=REPLACEMENT among the RTL sources")
    parser.add_argument("--macro", action="append", default=[], help="SRAM model")
    parser.add_argument("--netlist", help="netlist to check as well")
    parser.add_argument("--cells", help="folder of the kit's cell models")
    parser.add_argument("--rtl-sim", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--gate-sim", help="simulator command for the netlist")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    runs = []

    # RTL, with any swapped unit
    sources = list(args.rtl)
    for swap in args.swap:
        original, _, replacement = swap.partition("=")
        if original not in sources or not os.path.isfile(replacement):
            fail("setup", f"cannot swap {original} for {replacement}")
            continue
        sources[sources.index(original)] = replacement
        say(f"rtl: {original} is replaced by {replacement}")
    if not sources:
        fail("setup", "no RTL sources")
    runs.append(("rtl", args.rtl_sim, sources + args.macro + args.rtl_cell))

    # netlist on the kit's models
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail("netlist", f"{args.netlist} does not exist")
        elif not args.cells or not simulate_run.kit_models(args.cells) or not args.gate_sim:
            fail("setup", "the netlist needs --cells with the kit's models and --gate-sim")
        else:
            copy = os.path.join(args.work, "netlist.v")
            say(f"netlist: {args.netlist}")
            simulate_run.kit_netlist(args.netlist, copy)
            runs.append(("netlist", args.gate_sim, simulate_run.kit_models(args.cells) + args.macro + [copy]))

    missing = [source for _, _, files in runs for source in files + [args.bench] if not os.path.isfile(source)]
    if missing:
        fail("setup", f"missing source {missing[0]}")
    if not failures:
        for design, template, files in runs:
            code, log, _seconds, problem = simulate_run.run(template, files + [args.bench], "xprop_tb", args.work,
                                                            design, args.timeout, say)
            if problem:
                fail("simulation", f"{design}: {problem}")
                continue
            read_log(design, log, code)

    say(f"{len(failures)} failures in {time.time() - start:.0f} s")
    if failures:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
