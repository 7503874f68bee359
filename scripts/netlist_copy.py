#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


class CopyError(Exception):
    pass


def module_header(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if match is None:
        raise CopyError(f"no module {top}")
    return match


def make_internal(text, top, port):
    header = module_header(text, top)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise CopyError(f"{top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port stays a wire, so that its drivers keep a net and are left unread.
    declaration = re.compile(r"\boutput\s+(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda found: f"wire {found.group(1) or ''}{port};", text)
    if count != 1:
        raise CopyError(f"found {count} output declarations of {port}, not one")
    return text


def read_swap(path):
    swaps = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise CopyError(f"{path}:{number}: expected 'FROM TO', found '{line}'")
        swaps.append(tuple(fields))
    if not swaps:
        raise CopyError(f"{path} names no swap")
    return swaps


def swap_cell(text, old, new):
    # first instance of the cell in any threshold, the threshold kept
    pattern = re.compile(r"^(\s*)" + re.escape(old) + r"(_ASAP7_75t_\w+)(\s+)(\S+)(\s*\()", re.M)
    found = pattern.search(text)
    if found is None:
        raise CopyError(f"no instance of {old}")
    replacement = f"{found.group(1)}{new}{found.group(2)}{found.group(3)}{found.group(4)}{found.group(5)}"
    print(f"netlist_copy: {found.group(4)} changed from {old}{found.group(2)} to {new}{found.group(2)}")
    return text[:found.start()] + replacement + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist, with outputs made internal or cells swapped.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", default="goatfish_rnm")
    parser.add_argument("--internal", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--swap", help="file of 'FROM TO' lines, each changing the first FROM cell to TO")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
        print(f"netlist_copy: read {args.netlist}, {len(text.splitlines())} lines")
        for port in args.internal:
            text = make_internal(text, args.top, port)
            print(f"netlist_copy: {port} is internal")
        if args.swap:
            for old, new in read_swap(args.swap):
                text = swap_cell(text, old, new)
        with open(args.copy, "w") as out:
            out.write(text)
        print(f"netlist_copy: wrote {args.copy}")
    except (OSError, CopyError) as error:
        print(f"netlist_copy: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
