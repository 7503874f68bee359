#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys
import time
from collections import Counter, defaultdict, namedtuple

import check_floorplan as floorplan

LVT_SUFFIX = "_ASAP7_75t_L"
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
TIE_KIND = "TIELOx1"
STRAP_LAYERS = ("M6", "M7")
PIN_LAYERS = ("M1", "M2")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
SPARE_NAME = re.compile(r"^spare_x(\d+)y(\d+)_([A-Za-z0-9]+)_(\d+)(_tie)?$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STRIPE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(\S+)\s+(\S+)")
SHOWN = 3

UsedPin = namedtuple("UsedPin", "line spare master pin net")

start_time = time.time()
CheckError = floorplan.CheckError


def say(message):
    print(f"check_spares: {message}", flush=True)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, rule, ok, message, offenders=()):
        if offenders:
            shown = "; ".join(offenders[:SHOWN])
            message += f" (first: {shown})"
        say(f"{'PASS' if ok else 'FAIL'}: {rule}: {message}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def kind_of(master):
    return VT_SUFFIX.sub("", master)


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def um(value, units):
    return f"{value / units:.2f}"


# ---------------------------------------------------------------- DEF, streamed

class Cell:
    __slots__ = ("name", "master", "kind", "box", "orient", "centre", "cluster", "point", "index", "tie")

    def __init__(self, name, master, box, orient):
        self.name = name
        self.master = master
        self.kind = kind_of(master)
        self.box = box
        self.orient = orient
        self.centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        self.cluster = None
        self.point = None
        self.index = None
        self.tie = False


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.declared = {}
        self.counts = Counter()
        self.ended = set()
        self.design_ended = False
        self.macros = []
        self.spare_cells = {}
        self.target_names = []
        self.target_points = []
        self.classes = Counter()
        self.areas = Counter()
        self.straps = []
        self.nets = {}
        self.pin_net = {}
        self.component_nets = defaultdict(set)
        self.masters = {}
        self.ports = {}


def read_def(path, lef, wanted=frozenset()):
    layout = Layout()
    section = None
    pending = []
    net_name = None
    net_text = []
    in_connections = False
    in_pins = False
    port = None

    def close_net():
        text = " ".join(net_text)
        if "spare_" in text or "spare_" in net_name or net_name in wanted:
            connections = CONNECTION.findall(text)
            layout.nets[net_name] = connections
            for component, pin in connections:
                layout.pin_net[(component, pin)] = net_name
                layout.component_nets[component].add(net_name)

    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                key = words[0]

                # note port directions, read quietly
                if in_pins:
                    if key == "-" and len(words) > 1:
                        port = words[1]
                    if "DIRECTION" in words[:-1] and port is not None:
                        layout.ports[port] = words[words.index("DIRECTION") + 1]
                    if words[:2] == ["END", "PINS"]:
                        in_pins = False
                    continue
                if key == "PINS" and len(words) == 3 and words[2] == ";":
                    in_pins = True
                    continue
                if key in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = key
                    layout.declared[key] = int(words[1])
                    say(f"reading {key} ({int(words[1]):,} declared) at {time.time() - start_time:.0f} s")
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(w) for w in words[1:] if w not in ("(", ")", ";")]
                    layout.die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[:2] == ["END", "DESIGN"]:
                    layout.design_ended = True
                continue

            stripped = line.strip()
            if stripped == f"END {section}":
                if section == "NETS" and net_name is not None:
                    close_net()
                if pending:
                    raise CheckError(f"{section} ends inside a statement: {' '.join(pending)[:80]}")
                layout.ended.add(section)
                say(f"read {section}: {layout.counts[section]:,} statements at {time.time() - start_time:.0f} s")
                section = None
                continue

            if section == "COMPONENTS":
                pending.append(stripped)
                if stripped.endswith(";"):
                    read_component(" ".join(pending).split(), layout, lef)
                    layout.counts[section] += 1
                    pending = []
            elif section == "NETS":
                if stripped.startswith("- "):
                    if net_name is not None:
                        close_net()
                    layout.counts[section] += 1
                    words = stripped.split(None, 2)
                    net_name = words[1]
                    rest = words[2] if len(words) > 2 else ""
                    in_connections = True
                    net_text = []
                elif not in_connections:
                    continue
                else:
                    rest = stripped
                if in_connections:
                    cut = min((at for at in (rest.find("+"), rest.find(";")) if at >= 0), default=-1)
                    if cut >= 0:
                        net_text.append(rest[:cut])
                        in_connections = False
                    else:
                        net_text.append(rest)
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    layout.counts[section] += 1
                if "STRIPE" in stripped and any(layer in stripped for layer in STRAP_LAYERS):
                    match = STRIPE.search(stripped)
                    if match and match.group(1) in STRAP_LAYERS:
                        layout.straps.append(strap_box(match))
    check_sections(layout, path)
    return layout


def strap_box(match):
    width = int(match.group(2))
    x1, y1 = int(match.group(3)), int(match.group(4))
    x2 = x1 if match.group(5) == "*" else int(match.group(5))
    y2 = y1 if match.group(6) == "*" else int(match.group(6))
    half = width // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)


def check_sections(layout, path):
    if layout.units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    if not layout.die:
        raise CheckError(f"{path} has no DIEAREA")
    for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if section not in layout.declared:
            raise CheckError(f"{path} has no {section} section")
        if section not in layout.ended:
            raise CheckError(f"{path} ends inside {section}")
        if layout.counts[section] != layout.declared[section]:
            raise CheckError(f"read {layout.counts[section]:,} of the {layout.declared[section]:,} statements"
                             f" that {section} declares")
    if not layout.design_ended:
        raise CheckError(f"{path} has no END DESIGN")


def read_component(words, layout, lef):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"unparsed component: {' '.join(words)[:80]}")
    name, master = words[1], words[2]
    macro = lef.macros.get(master)
    if macro is None or macro["size"] is None:
        raise CheckError(f"no LEF size for {master} of {name}")
    location = None
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            location = (int(words[at + 2]), int(words[at + 3]))
            orient = words[at + 5]
            break
    kind = macro["class"] or ""
    if kind.startswith(PHYSICAL_CLASSES):
        layout.classes["physical"] += 1
        return
    layout.masters[name] = master
    if location is None:
        raise CheckError(f"{name} ({master}) is not placed")

    units = layout.units
    width, height = round(macro["size"][0] * units), round(macro["size"][1] * units)
    if kind.startswith("BLOCK"):
        box = floorplan.place_box((0, 0, width, height), location, orient, (width, height))
        halo = None
        if "HALO" in words:
            at = words.index("HALO") + 1
            if words[at] == "SOFT":
                at += 1
            halo = tuple(int(w) for w in words[at:at + 4])
        layout.macros.append((name, box, halo))
        layout.classes["macros"] += 1
        return

    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    area = macro["size"][0] * macro["size"][1]
    layout.areas["cells"] += area
    layout.classes["cells"] += 1
    if name.startswith("spare_"):
        box = (location[0], location[1], location[0] + width, location[1] + height)
        layout.spare_cells[name] = Cell(name, master, box, orient)
        layout.areas["spares"] += area
    elif kind.startswith(TIE_CLASSES):
        layout.classes["ties"] += 1
    else:
        layout.target_names.append(name)
        layout.target_points.append((location[0] + width / 2, location[1] + height / 2))


# ---------------------------------------------------------------- rules

def signal_pins(lef, master, direction):
    return sorted(pin for pin, info in lef.macros[master]["pins"].items()
                  if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))


def is_flop(lef, master):
    return any(info["use"] == "CLOCK" for info in lef.macros[master]["pins"].values())


def check_names(layout, mix, report):
    problems = []
    for name, cell in sorted(layout.spare_cells.items()):
        match = SPARE_NAME.match(name)
        if match is None:
            problems.append(f"{name} does not parse")
            continue
        x, y, kind, index, tie = match.groups()
        cell.cluster = f"x{x}y{y}"
        cell.point = (int(x) * layout.units, int(y) * layout.units)
        cell.index = int(index)
        cell.tie = tie is not None
        named = TIE_KIND if cell.tie else kind
        if cell.kind != named:
            problems.append(f"{name} is a {cell.master}")
        elif not cell.tie and kind in mix and cell.index >= mix[kind]:
            problems.append(f"{name} is numbered beyond the mix's {mix[kind]}")
    ties = sum(1 for cell in layout.spare_cells.values() if cell.tie)
    report.result("names", not problems,
                  f"{plural(len(layout.spare_cells) - ties, 'spare')} and {plural(ties, 'tie')};"
                  f" {plural(len(problems), 'bad name')}", problems)


def clusters_of(layout):
    clusters = defaultdict(list)
    for cell in layout.spare_cells.values():
        if cell.cluster is not None:
            clusters[cell.cluster].append(cell)
    return clusters


def check_spread(layout, clusters, limit_um, report):
    units = layout.units
    worst_spread, worst_offset = (0, None), (0, None)
    problems = []
    for cluster, cells in sorted(clusters.items()):
        sums = [c.centre[0] + c.centre[1] for c in cells]
        differences = [c.centre[0] - c.centre[1] for c in cells]
        spread = max(max(sums) - min(sums), max(differences) - min(differences))
        point = cells[0].point
        offset = max(abs(c.centre[0] - point[0]) + abs(c.centre[1] - point[1]) for c in cells)
        worst_spread = max(worst_spread, (spread, cluster))
        worst_offset = max(worst_offset, (offset, cluster))
        # A cluster in a narrow channel between macros may straddle a macro, so only the distance of
        # each cell from the cluster's point is judged; the spread between its cells is printed.
        if offset > limit_um * units:
            problems.append(f"{cluster} spread {um(spread, units)} um, {um(offset, units)} um from its point")
    report.result("spread", not problems,
                  f"largest spread between the cells of a cluster {um(worst_spread[0], units)} um ({worst_spread[1]}),"
                  f" largest distance from a cluster's point {um(worst_offset[0], units)} um ({worst_offset[1]}),"
                  f" limit {limit_um:g} um; {plural(len(problems), 'cluster')} over", problems)


def check_mix(clusters, mix, report):
    problems = []
    for cluster, cells in sorted(clusters.items()):
        counts = Counter(cell.kind for cell in cells if not cell.tie)
        wrong = [f"{kind} {counts[kind]} of {mix.get(kind, 0)}" for kind in sorted(set(counts) | set(mix))
                 if counts[kind] != mix.get(kind, 0)]
        if wrong:
            problems.append(f"{cluster}: {', '.join(wrong)}")
    spares = sum(mix.values())
    report.result("mix", bool(clusters) and not problems,
                  f"{plural(len(clusters), 'cluster')} of {spares} spares in {len(mix)} kinds;"
                  f" {plural(len(problems), 'cluster')} off the mix",
                  problems)


def check_vt(layout, report):
    problems = [f"{name} {cell.master}" for name, cell in sorted(layout.spare_cells.items())
                if not cell.master.endswith(LVT_SUFFIX)]
    report.result("vt", not problems,
                  f"{len(problems)} of {len(layout.spare_cells):,} spares and ties not LVT", problems)


def tie_faults(layout, lef, cell, inputs, listed=()):
    """Faults of one spare's inputs against its own tie cell and tie net. Pins that a fix lists are
    judged by the used rule, and a used spare with no input left may have lost its tie net."""
    faults = []
    net = f"{cell.name}_low"
    tie = layout.spare_cells.get(f"{cell.name}_tie")
    expected = {(cell.name, pin) for pin in list(inputs) + list(listed)}
    if tie is None:
        faults.append("no tie cell")
    else:
        expected |= {(tie.name, pin) for pin in signal_pins(lef, tie.master, "OUTPUT")}
    for pin in inputs:
        found = layout.pin_net.get((cell.name, pin))
        if found != net:
            faults.append(f"{pin} on {found or 'no net'}")
    connections = set(layout.nets.get(net, []))
    if not connections:
        if inputs:
            faults.append(f"no net {net}")
    else:
        extra = sorted(f"{component} {pin}" for component, pin in connections - expected)
        if extra:
            faults.append(f"{net} also reaches {', '.join(extra)}")
    return faults


def read_used(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\r\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split("\t")]
            if len(fields) != 4 or not all(fields):
                raise CheckError(f"{path} line {number}: not spare, master, pin and net separated by tabs")
            rows.append(UsedPin(number, *fields))
    return rows


def listed_pins(rows):
    listed = defaultdict(dict)
    for row in rows:
        listed[row.spare].setdefault(row.pin, row.net)
    return listed


def drivers_of(layout, lef, net):
    drivers = []
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            if layout.ports.get(pin) == "INPUT":
                drivers.append(f"port {pin}")
            continue
        master = layout.masters.get(component)
        info = lef.macros[master]["pins"].get(pin) if master else None
        if info is not None and info["direction"] == "OUTPUT":
            drivers.append(f"{component} {pin}")
    return drivers


def check_used(layout, lef, rows, report):
    problems = []
    seen = {}
    tie_nets = {f"{name[:-len('_tie')]}_low" for name, cell in layout.spare_cells.items() if cell.tie}

    # compare each listed pin with the DEF
    for row in rows:
        key = (row.spare, row.pin)
        cell = layout.spare_cells.get(row.spare)
        if key in seen:
            problems.append(f"{row.spare} {row.pin} listed again on line {row.line}"
                            + ("" if seen[key] == row.net else f", on {row.net} after {seen[key]}"))
            continue
        seen[key] = row.net
        if cell is None or cell.tie or cell.cluster is None:
            problems.append(f"{row.spare} is " + ("a tie cell" if cell and cell.tie else "not a spare of the DEF"))
            continue
        if cell.master != row.master:
            problems.append(f"{row.spare} is {cell.master} in the DEF, listed as {row.master}")
            continue
        if row.pin not in signal_pins(lef, cell.master, "INPUT") + signal_pins(lef, cell.master, "OUTPUT"):
            problems.append(f"{row.spare} has no signal pin {row.pin}")
            continue
        found = layout.pin_net.get(key)
        own_tie = f"{row.spare}_low"
        if found != row.net:
            problems.append(f"{row.spare} {row.pin} on {found or 'no net'}, listed on {row.net}")
        elif row.net in tie_nets or row.net == own_tie:
            problems.append(f"{row.spare} {row.pin} listed on the tie net {row.net}")
        elif key in layout.nets.get(own_tie, []):
            problems.append(f"{row.spare} {row.pin} is on {row.net} and still on its tie net {own_tie}")

    # count the drivers of each listed net
    nets = list(dict.fromkeys(row.net for row in rows))
    for net in nets:
        if net not in layout.nets:
            problems.append(f"net {net} is not in the DEF")
            continue
        drivers = drivers_of(layout, lef, net)
        if not drivers:
            problems.append(f"{net} has no driver")
        elif len(drivers) > 1:
            problems.append(f"{net} has {len(drivers)} drivers: {', '.join(drivers)}")
        else:
            say(f"used: {net} driven by {drivers[0]}, {plural(len(layout.nets[net]) - 1, 'other pin')}")

    for problem in problems:
        say(f"used fault: {problem}")
    spares = len({row.spare for row in rows})
    report.result("used", bool(rows) and not problems,
                  f"{plural(len(rows), 'pin')} of {plural(spares, 'spare')} listed on {plural(len(nets), 'net')};"
                  + (f" {plural(len(problems), 'fault')}" if rows else " the list names no spare"),
                  problems)


def check_ties(layout, lef, report, listed=None):
    problems = []
    spares = ties = used = 0
    for name, cell in sorted(layout.spare_cells.items()):
        if cell.cluster is None:
            continue
        faults = []
        if cell.tie:
            ties += 1
            spare_name = name[:-len("_tie")]
            spare = layout.spare_cells.get(spare_name)
            if cell.kind != TIE_KIND:
                faults.append(f"a {cell.master}")
            if spare is None or not signal_pins(lef, spare.master, "INPUT"):
                faults.append("ties no spare input")
            stray = sorted(layout.component_nets.get(name, set()) - {f"{spare_name}_low"})
            if stray:
                faults.append(f"drives {', '.join(stray)}")
        else:
            inputs = signal_pins(lef, cell.master, "INPUT")
            if not inputs or is_flop(lef, cell.master):
                continue
            spares += 1
            pins = (listed or {}).get(name, {})
            used += bool(pins)
            faults = tie_faults(layout, lef, cell, [pin for pin in inputs if pin not in pins],
                                [pin for pin in inputs if pin in pins])
        if faults:
            problems.append(f"{name}: {', '.join(faults)}")
    scope = f" ({used} of them used, on their unlisted inputs)" if listed is not None else ""
    report.result("ties", not problems,
                  f"{plural(ties, 'tie')}, inputs of {plural(spares, 'spare')} other than flops{scope};"
                  f" {plural(len(problems), 'cell')} at fault", problems)


def check_flops(layout, lef, report, listed=None):
    problems = []
    flops = 0
    for name, cell in sorted(layout.spare_cells.items()):
        if cell.cluster is None or cell.tie or not is_flop(lef, cell.master):
            continue
        flops += 1
        pins = (listed or {}).get(name, {})
        inputs = [pin for pin in signal_pins(lef, cell.master, "INPUT") if pin not in pins]
        faults = tie_faults(layout, lef, cell, inputs,
                            [pin for pin in signal_pins(lef, cell.master, "INPUT") if pin in pins])
        expected = ({f"{name}_low"} | {layout.pin_net.get((name, pin)) for pin in inputs}
                    | {layout.pin_net.get((name, pin)) for pin in pins})
        stray = sorted(layout.component_nets.get(name, set()) - expected)
        if stray:
            faults.append(f"on {', '.join(stray)}")
        if faults:
            problems.append(f"{name}: {', '.join(faults)}")
    report.result("flops", not problems,
                  f"{plural(flops, 'spare flop')}; {len(problems)} not tied low or on another net", problems)


def check_outputs(layout, lef, report, listed=None):
    problems = []
    outputs = 0
    for name, cell in sorted(layout.spare_cells.items()):
        if cell.tie:
            continue
        for pin in signal_pins(lef, cell.master, "OUTPUT"):
            if pin in (listed or {}).get(name, {}):
                continue
            outputs += 1
            net = layout.pin_net.get((name, pin))
            if net is not None:
                problems.append(f"{name} {pin} on {net}, {plural(len(layout.nets[net]) - 1, 'other pin')}")
    report.result("outputs", not problems, f"{len(problems)} of {outputs:,} spare outputs connected", problems)


def check_halos(layout, report, default_um):
    keep_outs = []
    with_halo = 0
    default = round(default_um * layout.units)
    for name, box, halo in layout.macros:
        if halo is not None:
            with_halo += 1
        else:
            halo = (default,) * 4
        box = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        keep_outs.append((name, box))
    problems = [f"{name} in {macro}" for name, cell in sorted(layout.spare_cells.items())
                for macro, box in keep_outs if floorplan.overlap(cell.box, box)]
    report.result("halos", not problems,
                  f"{plural(len(keep_outs), 'macro')}, keep-out from the COMPONENTS HALO for {with_halo} and the macro"
                  f" box widened by {default_um:g} um for {len(keep_outs) - with_halo} (no HALO given); {len(problems)} of"
                  f" {len(layout.spare_cells):,} spares and ties inside", problems)


def pin_boxes(layout, lef, cell):
    units = layout.units
    macro = lef.macros[cell.master]
    size = (round(macro["size"][0] * units), round(macro["size"][1] * units))
    for pin, info in macro["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in info["rects"]:
            box = tuple(round(value * units) for value in rect)
            yield pin, layer, floorplan.place_box(box, cell.box[:2], cell.orient, size)


def check_straps(layout, lef, report):
    """Every signal pin of a spare has a shape on M1 or M2 clear of every M6 and M7 strap, where the via
    stacks down to the rails take M2 and M3; a spare may straddle a strap with no pin under it."""
    units = layout.units
    problems = []
    straddling = 0
    for name, cell in sorted(layout.spare_cells.items()):
        straps = [strap for strap in layout.straps if floorplan.overlap(cell.box, strap)]
        if not straps:
            continue
        straddling += 1
        shapes = {}
        for pin, layer, box in pin_boxes(layout, lef, cell):
            if layer in PIN_LAYERS:
                shapes.setdefault(pin, []).append(box)
        covered = sorted(pin for pin, boxes in shapes.items()
                         if all(any(floorplan.overlap(box, strap) for strap in straps) for box in boxes))
        if covered:
            problems.append(f"{name}: pins {' '.join(covered)} wholly under the strap at x "
                            f"{um((straps[0][0] + straps[0][2]) / 2, units)} um")
    report.result("straps", bool(layout.straps) and not problems,
                  f"{plural(len(layout.straps), 'M6 and M7 strap')}; {straddling} of"
                  f" {len(layout.spare_cells):,} spares and ties straddle one, {len(problems)} with a signal pin"
                  " wholly under it", problems)


def nearest(points, targets, bucket):
    """Manhattan distance from each target to its nearest point, None where there is no point."""
    if not points:
        return [None] * len(targets)
    reach = 2 * bucket
    candidates = {}
    distances = []
    for x, y in targets:
        key = (int(x // bucket), int(y // bucket))
        if key not in candidates:
            # Only points within the nearest distance plus two sides of the square's centre can be
            # nearest to a cell in the square.
            cx, cy = (key[0] + 0.5) * bucket, (key[1] + 0.5) * bucket
            spans = [(abs(px - cx) + abs(py - cy), px, py) for px, py in points]
            closest = min(span for span, _, _ in spans)
            candidates[key] = [(px, py) for span, px, py in spans if span <= closest + reach]
        distances.append(min(abs(px - x) + abs(py - y) for px, py in candidates[key]))
    return distances


def check_reach(layout, mix, distance_um, report, used=None):
    if used is not None:
        return check_reach_left(layout, mix, distance_um, report, used)
    units = layout.units
    limit = distance_um * units
    by_kind = defaultdict(list)
    for cell in layout.spare_cells.values():
        if not cell.tie and cell.kind in mix:
            by_kind[cell.kind].append(cell.centre)
    problems = []
    far_pairs = 0
    for kind in mix:
        distances = nearest(by_kind[kind], layout.target_points, 5 * units)
        if not distances:
            say(f"reach: {kind}: no standard cells to serve")
            continue
        if distances[0] is None:
            far_pairs += len(distances)
            problems.append(f"no {kind} spare")
            say(f"reach: {kind}: no spare of this kind")
            continue
        far = [at for at, value in enumerate(distances) if value > limit]
        worst = max(range(len(distances)), key=distances.__getitem__)
        far_pairs += len(far)
        problems += [f"{layout.target_names[at]}: nearest {kind} {um(distances[at], units)} um" for at in far[:SHOWN]]
        say(f"reach: {kind}: {len(by_kind[kind])} spares, worst {um(distances[worst], units)} um"
            f" ({layout.target_names[worst]}), {plural(len(far), 'cell')} beyond {distance_um:g} um")
    report.result("reach", bool(layout.target_points) and not problems,
                  f"{len(layout.target_points):,} standard cells, {len(mix)} kinds,"
                  f" {plural(far_pairs, 'cell and kind pair')} beyond {distance_um:g} um", problems)


def check_reach_left(layout, mix, distance_um, report, used):
    units = layout.units
    limit = distance_um * units
    every, left = defaultdict(list), defaultdict(list)
    for name, cell in layout.spare_cells.items():
        if not cell.tie and cell.kind in mix:
            every[cell.kind].append(cell.centre)
            if name not in used:
                left[cell.kind].append(cell.centre)
    problems = []
    figures = []
    over = []
    far_pairs = 0
    for kind in mix:
        distances = nearest(left[kind], layout.target_points, 5 * units)
        if not distances:
            say(f"reach: {kind}: no standard cells to serve")
            continue
        if distances[0] is None:
            far_pairs += len(distances)
            over.append(f"{kind} (none left)")
            figures.append(f"{kind} none")
            say(f"reach: {kind}: none of {len(every[kind])} spares left")
            continue
        far = [at for at, value in enumerate(distances) if value > limit]
        worst = max(range(len(distances)), key=distances.__getitem__)
        far_pairs += len(far)
        figures.append(f"{kind} {um(distances[worst], units)} um")
        problems += [f"{layout.target_names[at]}: nearest {kind} {um(distances[at], units)} um" for at in far[:SHOWN]]

        # compare with every spare of the kinds that the fix took from
        before = served = ""
        if len(left[kind]) < len(every[kind]):
            whole = nearest(every[kind], layout.target_points, 5 * units)
            before = f", {um(max(whole), units)} um with every spare"
            lost = [at for at in range(len(whole)) if distances[at] > whole[at]]
            if lost:
                moved = max(lost, key=distances.__getitem__)
                served = (f"; {plural(len(lost), 'cell')} served by the used spares, now up to"
                          f" {um(distances[moved], units)} um ({layout.target_names[moved]})")
        if far:
            over.append(f"{kind} {um(distances[worst], units)} um{before}")
        say(f"reach: {kind}: {len(left[kind])} of {len(every[kind])} spares left,"
            f" worst {um(distances[worst], units)} um ({layout.target_names[worst]}){before},"
            f" {plural(len(far), 'cell')} beyond {distance_um:g} um{served}")
    say(f"reach left: {', '.join(figures)}")
    message = (f"{len(layout.target_points):,} standard cells, {len(mix)} kinds of the spares left,"
               f" {plural(far_pairs, 'cell and kind pair')} beyond {distance_um:g} um")
    if over:
        message += f"; {plural(len(over), 'kind')} over: {'; '.join(over)}"
    report.result("reach", bool(layout.target_points) and not problems and not over, message, problems)


# ---------------------------------------------------------------- main

def parse_mix(values, lef):
    mix = {}
    for value in values:
        master, _, count = value.partition("=")
        if not count.isdigit() or int(count) == 0:
            raise CheckError(f"--kind {value} is not MASTER=COUNT")
        if master not in lef.macros:
            raise CheckError(f"--kind {value}: no LEF for {master}")
        if not master.endswith(LVT_SUFFIX):
            raise CheckError(f"--kind {value}: spares must be LVT masters")
        mix[kind_of(master)] = int(count)
    return mix


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell clusters of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--distance", type=float, required=True,
                        help="um, Manhattan, within which every standard cell has a spare of each kind")
    parser.add_argument("--kind", action="append", required=True, help="MASTER=COUNT of every cluster")
    parser.add_argument("--halo", type=float, default=0.0, help="macro halo in um where the DEF gives none")
    parser.add_argument("--spread", type=float, default=10.0,
                        help="um, Manhattan, the most between cells of a cluster and from its point")
    parser.add_argument("--used", help="TSV of the spare pins that a metal fix connects: spare, master, pin, net")
    args = parser.parse_args()

    report = Report()
    try:
        lef = floorplan.Lef()
        for path in args.lef:
            floorplan.read_lef(path, lef)
        say(f"read {len(args.lef)} LEF files, {len(lef.macros)} masters")
        mix = parse_mix(args.kind, lef)
        say(f"mix of {len(mix)} kinds, {sum(mix.values())} spares a cluster; reach {args.distance:g} um")
        rows = None
        if args.used:
            rows = read_used(args.used)
            spares = len({row.spare for row in rows})
            say(f"read {args.used}: {plural(len(rows), 'pin')} of {plural(spares, 'used spare')}")
    except (OSError, CheckError, ValueError, IndexError) as error:
        report.result("input", False, f"{type(error).__name__}: {error}")
        return 1
    listed = listed_pins(rows) if rows is not None else None
    try:
        layout = read_def(args.def_file, lef, frozenset(row.net for row in rows or ()))
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        report.result("def", False, f"{type(error).__name__}: {error}")
        return 1

    classes = layout.classes
    say(f"read {args.def_file}: {classes['cells']:,} standard cells ({len(layout.spare_cells):,} spare cells,"
        f" {plural(classes['ties'], 'other tie')}), {classes['macros']} macros, {classes['physical']:,} fill, decap and"
        f" tap cells, {len(layout.nets):,} nets on spare cells, {len(layout.straps)} M6 and M7 straps")

    if not layout.spare_cells:
        report.result("mix", False, "no spare cells in the DEF")
        if rows is not None:
            check_used(layout, lef, rows, report)
        check_reach(layout, mix, args.distance, report, listed)
        say("names, spread, vt, ties, flops, outputs, halos and straps not checked, as there are no spare cells")
    else:
        check_names(layout, mix, report)
        clusters = clusters_of(layout)
        check_spread(layout, clusters, args.spread, report)
        check_mix(clusters, mix, report)
        check_vt(layout, report)
        if rows is not None:
            check_used(layout, lef, rows, report)
        check_ties(layout, lef, report, listed)
        check_flops(layout, lef, report, listed)
        check_outputs(layout, lef, report, listed)
        check_halos(layout, report, args.halo)
        check_straps(layout, lef, report)
        check_reach(layout, mix, args.distance, report, listed)

        # counts and shares
        ties = sum(1 for cell in layout.spare_cells.values() if cell.tie)
        spares = len(layout.spare_cells) - ties
        cells, area = classes["cells"], layout.areas["cells"]
        say(f"{len(clusters_of(layout))} clusters, {spares:,} spares, {ties:,} ties: {spares + ties:,} of {cells:,}"
            f" standard cells ({100.0 * (spares + ties) / cells:.2f}%), {layout.areas['spares']:,.1f} of"
            f" {area:,.1f} um2 of standard-cell area ({100.0 * layout.areas['spares'] / area:.2f}%)")
        if listed is not None:
            taken = sum(1 for name in listed if name in layout.spare_cells and not layout.spare_cells[name].tie)
            say(f"{plural(taken, 'spare')} used by the fix, {spares - taken:,} left")

    say(f"{report.passed} passed, {report.failed} failed in {time.time() - start_time:.0f} s")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
