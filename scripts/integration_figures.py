#!/usr/bin/env python3
# Integration figures

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import check_scan as scan  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

SIGNAL_EDGES = ["west", "south", "notch west-facing", "notch north-facing"]
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["core_clk", "fabric_clk"]
SUPPLY_NETS = ["VDD", "VSS"]
STRAP_LAYER = "M7"

failures = []


def say(message):
    print(f"integration_figures: {message}", flush=True)


def fail(section, message):
    failures.append(section)
    say(f"FAIL: {section}: {message}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def um(value, units):
    return f"{value / units:.2f}"


# ---------------------------------------------------------------- DEF: outline and pins

def read_die(path):
    design = floorplan.Def()
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in floorplan.tokens_of(line)[1:] if re.match(r"-?\d+$", word)]
                design.die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    if not design.die:
        raise floorplan.CheckError(f"{path} has no DIEAREA")
    return design


def read_pins(path, design):
    """Pins of the DEF, read from its PINS section alone."""
    body = []
    declared = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if declared is None:
                if re.match(r"^PINS \d+ ;", line):
                    declared = int(line.split()[1])
            elif line.startswith("END PINS"):
                ended = True
                break
            else:
                body.append(line)
    if declared is None:
        raise floorplan.CheckError(f"{path} has no PINS section")
    if not ended:
        raise floorplan.CheckError(f"the PINS section of {path} has no END PINS")
    floorplan.read_def_pins("".join(body), design)
    if len(design.pins) != declared:
        raise floorplan.CheckError(f"PINS declares {declared} pins and {len(design.pins)} were read")
    for name, pin in design.pins.items():
        if pin["net"] is None or not pin["shapes"] or pin["location"] is None:
            raise floorplan.CheckError(f"unparsed pin {name}: no net, shape or placement")


def outline_section(design, path):
    lines = ["Outline", "=======", f"source: DIEAREA of {path}", ""]
    units = design.units
    outline = floorplan.Outline(design.die)
    box, notch = outline.box, outline.notch
    say(f"outline: box {um(box[2] - box[0], units)} x {um(box[3] - box[1], units)} um, "
        f"notch from ({um(notch[0], units)}, {um(notch[1], units)})")
    rows = [(number + 1, um(x, units), um(y, units)) for number, (x, y) in enumerate(design.die)]
    lines += table(["corner", "x (um)", "y (um)"], rows)
    lines.append("")
    lines += table(["figure", "value"], [
        ("bounding box", f"({um(box[0], units)}, {um(box[1], units)}) to ({um(box[2], units)}, {um(box[3], units)})"),
        ("notch", f"({um(notch[0], units)}, {um(notch[1], units)}) to ({um(notch[2], units)}, {um(notch[3], units)})"),
        ("area of the L", f"{outline.area() / units ** 2:.0f} um2"),
        ("area of the box", f"{(box[2] - box[0]) * (box[3] - box[1]) / units ** 2:.0f} um2"),
    ])
    return outline, lines


def bus_names(names):
    buses = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name].append(None)
    words = []
    for base in sorted(buses):
        bits = buses[base]
        if bits == [None]:
            words.append(base)
        else:
            words.append(f"{base}[{min(bits)}:{max(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]")
    return words


def wrap(words, width):
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def pin_section(design, outline, path):
    lines = ["Pins", "====", f"source: PINS of {path}", ""]
    units = design.units
    groups = defaultdict(list)
    supplies = defaultdict(list)
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            for layer, box in pin["shapes"]:
                supplies[(pin["net"], layer)].append(box)
            continue
        layer, box = pin["shapes"][0]
        edge = outline.edge_of(box)
        groups[(edge if edge in SIGNAL_EDGES else "others", layer)].append(name)

    rows = []
    for edge in SIGNAL_EDGES + ["others"]:
        for (group_edge, layer), names in sorted(groups.items()):
            if group_edge != edge:
                continue
            lines_of_ports = wrap(bus_names(names), 72)
            rows.append((edge, layer, len(names), lines_of_ports[0]))
            rows += [("", "", "", more) for more in lines_of_ports[1:]]
    signal_count = sum(len(names) for names in groups.values())
    lines += table(["edge", "layer", "pins", "ports"], rows)
    lines.append(f"{signal_count} signal pins")
    for edge in SIGNAL_EDGES:
        count = sum(len(names) for (group_edge, _), names in groups.items() if group_edge == edge)
        say(f"pins: {count} on the {edge} edge")
        if count == 0:
            fail("pins", f"no signal pin on the {edge} edge")
    if any(edge == "others" for edge, _ in groups):
        others = [name for (edge, _), names in groups.items() if edge == "others" for name in names]
        say(f"pins: {len(others)} on no edge of the L, first {others[0]}")

    # supply straps
    lines.append("")
    rows = []
    for net in SUPPLY_NETS:
        layers = sorted(layer for supply_net, layer in supplies if supply_net == net)
        if not layers:
            fail("pins", f"no {net} pin")
            continue
        for layer in layers:
            boxes = supplies[(net, layer)]
            widths = sorted({um(min(box[2] - box[0], box[3] - box[1]), units) for box in boxes})
            rows.append((net, layer, len(boxes), " ".join(widths)))
        if STRAP_LAYER not in layers:
            fail("pins", f"{net} has no pin on {STRAP_LAYER}")
    lines += table(["supply", "layer", "straps", "width (um)"], rows)
    return lines, supplies


# ---------------------------------------------------------------- clock insertion

def read_clock_file(path):
    """{clock: {registers, srams, gates: (count, min, mean, max), reference: (pin, time), period}}"""
    clocks = {}
    current = None
    ended = False
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "spef" and len(words) == 2:
                pass
            elif words[0] == "clock" and len(words) == 4 and words[2] == "period":
                current = clocks.setdefault(words[1], {"period": float(words[3])})
            elif current is not None and words[0] in ("registers", "srams", "gates") and len(words) == 2:
                current[words[0]] = (int(words[1]), None, None, None)
            elif current is not None and words[0] in ("registers", "srams", "gates") and len(words) == 8 \
                    and words[2:7:2] == ["min", "mean", "max"]:
                current[words[0]] = (int(words[1]), float(words[3]), float(words[5]), float(words[7]))
            elif current is not None and words[0] == "reference" and len(words) == 3:
                current["reference"] = (words[1], float(words[2]))
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path} has no end line")
    return corner, clocks


def clock_section(clock_files):
    lines = ["Clock insertion delay", "=====================",
             "source: " + ", ".join(clock_files) + ", each from a session with its corner alone and its SPEF,",
             "latency midway between early and late arrival", ""]
    measured = {}
    for corner, path in zip(CORNERS, clock_files):
        if not os.path.isfile(path):
            fail("clocks", f"{path} does not exist")
            continue
        try:
            named, clocks = read_clock_file(path)
        except ValueError as error:
            fail("clocks", str(error))
            continue
        if named != corner:
            fail("clocks", f"{path} is of corner {named}, not {corner}")
            continue
        for clock in CLOCKS:
            entry = clocks.get(clock)
            if entry is None or "registers" not in entry or "reference" not in entry or "srams" not in entry:
                fail("clocks", f"{path} has no whole record of {clock}")
                continue
            if entry["registers"][0] == 0:
                fail("clocks", f"{path}: {clock} reaches no register")
                continue
            measured[(clock, corner)] = entry
        say(f"clocks: read {path}")

    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            entry = measured.get((clock, corner))
            if entry is None:
                continue
            count, low, mean, high = entry["registers"]
            rows.append((clock, corner, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{high - low:.1f}"))
    lines += table(["clock", "corner", "registers", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)"], rows)
    lines.append("")

    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            entry = measured.get((clock, corner))
            if entry is None or entry["srams"][0] == 0:
                continue
            count, low, mean, high = entry["srams"]
            register_mean = entry["registers"][2]
            rows.append((clock, corner, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                         f"{low - register_mean:+.1f} to {high - register_mean:+.1f}"))
    lines += table(["clock", "corner", "SRAMs", "min (ps)", "mean (ps)", "max (ps)", "from register mean (ps)"],
                   rows)
    lines.append("")

    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            entry = measured.get((clock, corner))
            if entry is None:
                continue
            pin, reference = entry["reference"]
            count, low, mean, high = entry["registers"]
            rows.append((clock, corner, f"{reference:.1f}", f"{reference - mean:+.1f}",
                         f"{low - reference:+.1f} to {high - reference:+.1f}"))
    lines += table(["clock", "corner", "reference (ps)", "from mean (ps)", "registers from reference (ps)"], rows)
    references = sorted({(clock, entry["reference"][0]) for (clock, _), entry in measured.items()})
    for clock, pin in references:
        lines.append(f"reference register of {clock}: {pin}")
    return lines


# ---------------------------------------------------------------- scan chains

def scan_section(netlist_path, spare_pattern=None):
    lines = ["Scan chains", "===========", f"source: {netlist_path}, traced by scripts/check_scan.py", ""]
    if not os.path.isfile(netlist_path):
        fail("scan", f"{netlist_path} does not exist")
        return lines
    say(f"scan: reading {netlist_path}")
    try:
        netlist = Netlist(netlist_path)
    except (NetlistError, ValueError, IndexError) as error:
        fail("scan", f"{netlist_path}: {error}")
        return lines
    chains = scan.trace(netlist, spare_pattern)
    if chains is None or scan.failures:
        fail("scan", f"the chains do not trace: {', '.join(scan.failures) or 'ports missing'}")
        return lines
    rows = []
    for entry in chains:
        if entry["broken"] or not entry["members"]:
            fail("scan", f"chain {entry['chain']} is broken")
            continue
        rows.append((entry["chain"], "+".join(entry["domains"]), len(entry["members"]),
                     "yes" if entry["inversions"] % 2 else "no", entry["members"][0], entry["members"][-1]))
    lines += table(["chain", "clock", "flops", "scan_out inverted", "first flop (from scan_in)",
                    "last flop (to scan_out)"], rows)
    lines.append(f"{sum(row[2] for row in rows)} scan flops in {len(rows)} chains")
    return lines


# ---------------------------------------------------------------- power and strap currents

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]


def strap_currents(path, units):
    """Current in amperes that enters each M7 strap column from below, by x in DEF units, and the via count."""
    currents = defaultdict(float)
    vias = defaultdict(int)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise ValueError(f"{path}: unparsed header: {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                low, high = row[0], row[3]
                x0, y0, x1, y1, current = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {','.join(row)}") from None
            if high == STRAP_LAYER and low != STRAP_LAYER:
                column = round(x1 * units)
                currents[column] += abs(current)
                vias[column] += 1
    return currents, vias


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def power_section(signoff_out, supplies, units, def_file, def_digest):
    report_path = os.path.join(signoff_out, "report.json")
    lines = ["Power and strap currents", "========================",
             f"source: {report_path} and the static IR output {os.path.join(signoff_out, 'ir', 'NET.current.csv')}", ""]
    if not os.path.isfile(report_path):
        fail("power", f"{report_path} is missing, so {signoff_out} holds no sign-off power or IR result")
        return lines
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        power_mw = float(report["figures"]["power_mw"])
        checks = report["checks"]
        power_items = {item["name"]: item["text"] for item in checks["power"]["items"]}
        drops = {item["name"].split("/", 1)[1]: item["text"] for item in checks["ir"]["items"]
                 if item["name"].startswith("drop/")}
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        fail("power", f"{report_path} holds no power figure or IR result ({error!r})")
        return lines
    say(f"power: {power_mw:.1f} mW in {report_path}")

    # Refuse an IR run of another layout, whose straps and currents would not belong to this DEF.
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not layouts:
        fail("power", f"{report_path} names no DEF among its inputs, so its layout is unknown")
        return lines
    if def_digest not in layouts.values():
        fail("power", f"the IR run read {', '.join(layouts)}, which differs from {def_file}")
        return lines

    run = power_items.get("total", "")
    rows = [("total power", f"{power_mw:.1f} mW"), ("run", run.split(" on the run ", 1)[-1] or "not given")]
    for name in ("macro_power_mw", "clock_power_mw", "leakage_power_mw"):
        if name in report["figures"]:
            rows.append((name.replace("_mw", "").replace("_", " "), f"{float(report['figures'][name]):.1f} mW"))
    lines += table(["figure", "value"], rows)
    lines.append("")

    summary = []
    straps = []
    for net in SUPPLY_NETS:
        path = os.path.join(signoff_out, "ir", f"{net}.current.csv")
        if not os.path.isfile(path):
            fail("power", f"{path} is missing, so the current of the {net} straps is unknown")
            continue
        if net not in drops:
            fail("power", f"{report_path} has no static drop of {net}")
            continue
        match = re.match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV", drops[net])
        if not match:
            fail("power", f"{report_path}: unparsed drop of {net}: {drops[net]}")
            continue
        drop_pct, limit_pct, drop_mv = (float(value) for value in match.groups())
        say(f"power: reading {path}")
        try:
            currents, vias = strap_currents(path, units)
        except (OSError, ValueError) as error:
            fail("power", str(error))
            continue
        boxes = supplies.get((net, STRAP_LAYER), [])
        pins = {}
        for box in boxes:
            pins.setdefault((box[0] + box[2]) // 2, []).append(box)
        stray = sorted(set(currents) - set(pins))
        if stray:
            fail("power", f"{len(stray)} {net} columns of the IR output lie on no {STRAP_LAYER} pin of the DEF,"
                          f" first at x {um(stray[0], units)} um")
            continue
        if not currents:
            fail("power", f"{path} has no via into {STRAP_LAYER}")
            continue
        for column in sorted(pins):
            low = min(box[1] for box in pins[column])
            high = max(box[3] for box in pins[column])
            straps.append((net, um(column, units), f"{um(low, units)} to {um(high, units)}",
                           vias.get(column, 0), f"{currents.get(column, 0.0) * 1e3:.2f}"))
        values = [currents.get(column, 0.0) for column in pins]
        total = sum(values)
        largest = max(pins, key=lambda column: currents.get(column, 0.0))
        summary.append((net, len(pins), f"{total * 1e3:.1f}", f"{max(values) * 1e3:.2f}",
                        um(largest, units), f"{total / len(values) * 1e3:.2f}", f"{drop_pct:.2f}",
                        f"{drop_mv:.1f}", f"{limit_pct:g}"))
        say(f"power: {net}: {total * 1e3:.1f} mA over {len(pins)} straps, largest {max(values) * 1e3:.2f} mA")

    lines += table(["net", "straps", "current (mA)", "largest (mA)", "at x (um)", "mean (mA)", "drop (%)",
                    "drop (mV)", "limit (%)"], summary)
    lines.append("")
    lines += table(["net", "strap x (um)", "y (um)", "vias from M6", "current (mA)"], straps)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes from a routed stage.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the stage")
    parser.add_argument("--netlist", required=True, help="netlist of the stage")
    parser.add_argument("--clock", action="append", default=[], help="clock insertion file of SS, TT and FF")
    parser.add_argument("--signoff", required=True, help="sign-off report folder with the static IR output")
    parser.add_argument("--stage", required=True, help="name of the stage, for the header")
    parser.add_argument("--output", required=True)
    parser.add_argument("--spare", help="instance pattern of spare scan flops, which stay off the chains")
    args = parser.parse_args()

    start = time.time()
    if len(args.clock) != len(CORNERS):
        fail("clocks", f"{len(args.clock)} clock insertion files given, one for each of {' '.join(CORNERS)} needed")
    sections = []

    # outline and pins
    supplies = {}
    units = 1000
    def_digest = None
    if not os.path.isfile(args.def_file):
        fail("outline", f"{args.def_file} does not exist")
        fail("pins", f"{args.def_file} does not exist")
    else:
        say(f"reading the outline and pins of {args.def_file}")
        def_digest = file_digest(args.def_file)
        outline = None
        try:
            design = read_die(args.def_file)
            units = design.units
            outline, lines = outline_section(design, args.def_file)
            sections.append(lines)
        except floorplan.CheckError as error:
            fail("outline", str(error))
        if outline is not None:
            try:
                read_pins(args.def_file, design)
                lines, supplies = pin_section(design, outline, args.def_file)
                sections.append(lines)
            except floorplan.CheckError as error:
                fail("pins", str(error))

    if len(args.clock) == len(CORNERS):
        sections.append(clock_section(args.clock))
    sections.append(scan_section(args.netlist, args.spare))
    sections.append(power_section(args.signoff, supplies, units, args.def_file, def_digest))

    header = [f"Integration figures of goatfish_rnm, stage {args.stage}",
              "Generated by make integration-figures (scripts/integration_figures.py).",
              f"Layout: {args.def_file}, sha256 {def_digest or 'unknown'}", ""]
    text = "\n".join(header + [line for lines in sections for line in lines + [""]])

    # Write an incomplete set beside the target, so that make never takes it for the figures.
    incomplete = args.output + ".incomplete"
    if failures:
        with open(incomplete, "w") as handle:
            handle.write(f"INCOMPLETE: {', '.join(sorted(set(failures)))} failed\n\n" + text)
        say(f"wrote {incomplete}")
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        if os.path.exists(incomplete):
            os.remove(incomplete)
        say(f"wrote {args.output}")
    say(f"{len(failures)} failures in {time.time() - start:.0f} s")
    if failures:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
