#!/usr/bin/env python3
# Hand-off views against the block

import argparse
import os
import re
import sys

# Largest difference between a view and the block (ps), on the side that flatters the block and on
# the pessimistic side. The Liberty tables hold 0.01 ps and an output arc is read between the table's
# load points, which costs up to about 0.9 ps. The writer of the views puts a few ps more setup on
# some decode inputs than the block's own timing gives, which is safe, so that side gets more room.
OPTIMISTIC_PS = 1.0
PESSIMISTIC_PS = 5.0
GROUPS = ("dec_", "dsp_", "cmt_", "flush_", "ahb_", "scan_")
TOP_METAL = 7
FORBIDDEN_LAYERS = {"M8", "M9", "V7", "V8"}
OVERLAP_LAYER = "OVERLAP"
# Commands that a delivered SDC may hold, and the object queries inside them
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
                "set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_input_transition",
                "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
                "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units"}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}
KNOWN_ARCS = {"setup_rising", "hold_rising", "rising_edge", "min_pulse_width", "minimum_period",
              "min_clock_tree_path", "max_clock_tree_path"}


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, rule, ok, figure):
        print(f"compare_views: {'PASS' if ok else 'FAIL'}: {rule}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


# ---------------------------------------------------------------- geometry, in database units

def union_area(rects):
    events = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(events, events[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def polygon_rects(points):
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    if len(edges) * 2 != len(points):
        raise ParseError("polygon is not rectilinear")
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) <= low and max(a[1], b[1]) >= high)
        rects.extend((left, low, right, high) for left, right in zip(crossings[0::2], crossings[1::2]))
    return rects


def place(rect, origin, orient):
    x0, y0, x1, y1 = rect
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turns:
        raise ParseError(f"unknown orientation {orient}")
    corners = [turns[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# ---------------------------------------------------------------- DEF: units, die, pins and straps

def read_def(path):
    units = die = None
    pins, straps = {}, {}
    with open(path) as handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
                if len(die) == 2:
                    (x0, y0), (x1, y1) = die
                    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif words[:1] == ["PINS"]:
                body = []
                for number, line in lines:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    body.append((number, line))
                else:
                    raise ParseError(f"{path}: PINS section not closed")
                pins = read_def_pins(path, body, int(words[1]))
            elif words[:1] == ["SPECIALNETS"]:
                straps = read_def_straps(path, lines)
                break
    if units is None or die is None or not pins or not straps:
        raise ParseError(f"{path}: no UNITS, DIEAREA, PINS or SPECIALNETS section")
    return units, die, pins, straps


# top-metal stripes of each supply net
def read_def_straps(path, lines):
    straps = {}
    net = None
    stripe = re.compile(rf"(?:ROUTED|NEW) M{TOP_METAL} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", "SPECIALNETS"]:
            return straps
        if words[:1] == ["-"]:
            net = words[1]
        found = stripe.search(line)
        if found:
            width, x0, y0 = (int(value) for value in found.group(1, 2, 3))
            x1 = x0 if found.group(4) == "*" else int(found.group(4))
            y1 = y0 if found.group(5) == "*" else int(found.group(5))
            if x0 == x1:
                rect = (x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1))
            elif y0 == y1:
                rect = (min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)
            else:
                raise ParseError(f"{path}: line {number}: slanted stripe")
            straps.setdefault(net, []).append((f"M{TOP_METAL}", rect))
    raise ParseError(f"{path}: SPECIALNETS section not closed")


def read_def_pins(path, body, declared):
    tokens = [(number, token) for number, line in body for token in line.replace("(", " ( ").replace(")", " ) ").split()]
    pins = {}
    i = 0

    def take(count):
        nonlocal i
        if i + count > len(tokens):
            raise ParseError(f"{path}: PINS ends inside a pin")
        words = [token for _, token in tokens[i:i + count]]
        i += count
        return words

    while i < len(tokens):
        number, token = tokens[i]
        if token != "-":
            raise ParseError(f"{path}: line {number}: expected a pin, found {token}")
        name = take(2)[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        port = []
        while True:
            number, token = tokens[i]
            i += 1
            if token == ";":
                break
            if token != "+":
                raise ParseError(f"{path}: line {number}: cannot read {token} in pin {name}")
            keyword = take(1)[0]
            if keyword == "NET":
                take(1)
            elif keyword == "SPECIAL":
                pass
            elif keyword == "DIRECTION":
                pin["direction"] = take(1)[0]
            elif keyword == "USE":
                pin["use"] = take(1)[0]
            elif keyword == "PORT":
                port = []
            elif keyword == "LAYER":
                layer, _, x0, y0, _, _, x1, y1, _ = take(9)
                port.append((layer, (int(x0), int(y0), int(x1), int(y1))))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                _, x, y, _, orient = take(5)
                pin["shapes"].extend((layer, place(box, (int(x), int(y)), orient)) for layer, box in port)
                port = []
            else:
                raise ParseError(f"{path}: line {number}: cannot read + {keyword} in pin {name}")
        pins[name] = pin
    if len(pins) != declared:
        raise ParseError(f"{path}: read {len(pins)} of the {declared} pins that PINS declares")
    return pins


# ---------------------------------------------------------------- LEF abstract

def lef_statements(path):
    statements = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if text.startswith(("END", "MACRO", "PIN", "PORT", "OBS", "UNITS")) and not text.endswith(";"):
            statements.append((number, text.split()))
            continue
        if not text.endswith(";"):
            raise ParseError(f"{path}: line {number}: statement without ';': {text}")
        statements.append((number, text[:-1].split()))
    return statements


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": []}
    units = None
    pin = None
    layer = None
    section = "library"
    for number, words in lef_statements(path):
        key = words[0]
        where = f"{path}: line {number}"
        if section == "library":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words in (["UNITS"], ["END", "UNITS"]):
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            elif key == "MACRO":
                macro["name"] = words[1]
                section = "macro"
            elif words == ["END", "LIBRARY"]:
                section = "done"
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)}")
        elif section == "macro":
            if key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key in ("FOREIGN", "ORIGIN", "SYMMETRY"):
                if key == "ORIGIN" and words[1:] != ["0", "0"]:
                    raise ParseError(f"{where}: origin {words[1:]} is not 0 0")
            elif key == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif words == ["END", macro["name"]]:
                section = "library"
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)}")
        elif section in ("pin", "port"):
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE":
                pass
            elif key == "PORT":
                section = "port"
            elif key == "LAYER" and section == "port":
                layer = words[1]
            elif key == "RECT" and section == "port":
                pin["shapes"].append((layer, tuple(round(float(value) * units) for value in words[1:5])))
            elif words == ["END"] and section == "port":
                section = "pin"
            elif key == "END" and section == "pin":
                section = "macro"
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)}")
        elif section == "obs":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                macro["obs"].append((layer, tuple(round(float(value) * units) for value in words[1:5])))
            elif key == "POLYGON":
                values = [round(float(value) * units) for value in words[1:]]
                for rect in polygon_rects(list(zip(values[0::2], values[1::2]))):
                    macro["obs"].append((layer, rect))
            elif words == ["END"]:
                section = "macro"
            else:
                raise ParseError(f"{where}: cannot read {' '.join(words)}")
        else:
            raise ParseError(f"{where}: text after END LIBRARY")
    if section != "done" or units is None or macro["size"] is None:
        raise ParseError(f"{path}: no units, no SIZE or no END LIBRARY")
    return units, macro


def compare_abstract(lef_path, def_path, report):
    print(f"compare_views: reading {def_path}")
    def_units, die, def_pins, straps = read_def(def_path)
    print(f"compare_views: reading {lef_path}")
    lef_units, macro = read_lef(lef_path)
    if lef_units != def_units:
        raise ParseError(f"LEF units {lef_units} differ from DEF units {def_units}")
    print(f"compare_views: {len(def_pins)} pins in the DEF, {len(macro['pins'])} in the LEF, "
          f"{len(macro['obs'])} obstruction shapes")

    # outline: SIZE is the die's box and the overlap layer holds the L
    region = polygon_rects(die)
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    l_area = union_area(region)
    notch_area = (box[2] - box[0]) * (box[3] - box[1]) - l_area
    outline = [rect for layer, rect in macro["obs"] if layer == OVERLAP_LAYER]
    same = bool(outline) and union_area(outline) == l_area and union_area(outline + region) == l_area
    report.result("outline", macro["size"] == (box[2] - box[0], box[3] - box[1]) and box[:2] == (0, 0) and same,
                  f"SIZE {macro['size'][0] / lef_units:g} by {macro['size'][1] / lef_units:g} um against the die's "
                  f"box; the {OVERLAP_LAYER} layer {'holds' if same else 'does not hold'} the die's "
                  f"{len(die)}-corner outline, {notch_area / lef_units ** 2:.1f} um2 of notch")

    # layers: nothing above M7, nothing but metal and the overlap layer
    pin_shapes = [(layer, rect) for pin in macro["pins"].values() for layer, rect in pin["shapes"]]
    layers = sorted({layer for layer, _ in pin_shapes + macro["obs"]})
    metals = [f"M{n}" for n in range(1, TOP_METAL + 1)]
    stray = [layer for layer in layers if layer not in metals + [OVERLAP_LAYER]]
    report.result("layers", not stray and not FORBIDDEN_LAYERS & set(layers),
                  f"shapes on {', '.join(layers)}" + (f"; not allowed: {', '.join(stray)}" if stray else ""))

    # Each metal must be obstructed or pinned over all of the L, in the notch nowhere, and not over a pin.
    problems = []
    for layer in metals:
        obs = [rect for name, rect in macro["obs"] if name == layer]
        pinned = [rect for name, rect in pin_shapes if name == layer]
        if not obs:
            problems.append(f"{layer} not obstructed")
            continue
        both = obs + pinned
        outside = union_area(both + region) - l_area
        open_area = l_area - (union_area(both) - outside)
        if outside:
            problems.append(f"{layer} has {outside / lef_units ** 2:.3f} um2 outside the L")
        if open_area:
            problems.append(f"{layer} leaves {open_area / lef_units ** 2:.3f} um2 of the L open")
        if pinned and union_area(obs) + union_area(pinned) != union_area(both):
            problems.append(f"{layer} obstructs a pin")
    report.result("obstructions", not problems,
                  "; ".join(problems) if problems else f"M1 to M{TOP_METAL} cover the L around the pins, "
                  f"nothing in the notch")

    # pins: name, direction, use, layer and box as in the DEF
    missing = sorted(set(def_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(def_pins))
    report.result("pin names", not missing and not extra,
                  f"{len(macro['pins'])} pins; missing {missing[:5]}, extra {extra[:5]}")
    moved = 0
    for name in sorted(set(def_pins) & set(macro["pins"])):
        mine, theirs = macro["pins"][name], def_pins[name]
        # A signal pin must also touch the outline, so that the top reaches it from outside.
        grown = [(r[0] - 1, r[1] - 1, r[2] + 1, r[3] + 1) for _, r in mine["shapes"]]
        edge = theirs["use"] != "SIGNAL" or any(union_area([g] + region) > l_area for g in grown)
        if sorted(mine["shapes"]) != sorted(theirs["shapes"]) or mine["direction"] != theirs["direction"] or \
                (mine["use"] or "SIGNAL") != theirs["use"] or not edge:
            moved += 1
            lef_shape = ", ".join(f"{layer} {tuple(v / lef_units for v in rect)}" for layer, rect in mine["shapes"][:2])
            def_shape = ", ".join(f"{layer} {tuple(v / lef_units for v in rect)}" for layer, rect in theirs["shapes"][:2])
            report.result(f"pin {name}", False, f"LEF {mine['direction']} {mine['use']} {lef_shape}; "
                          f"DEF {theirs['direction']} {theirs['use']} {def_shape}"
                          + ("" if edge else "; not on the outline"))
    if not moved:
        report.result("pins", True, f"{len(def_pins)} pins match the DEF in direction, use, layer and box, signal "
                      f"pins on the outline")

    # The supply pins must be the top-metal straps of their nets, every one of them.
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = [name for name, pin in supplies.items() if sorted(pin["shapes"]) != sorted(straps.get(name, []))]
    report.result("supply pins", bool(supplies) and not problems,
                  ", ".join(f"{name} {pin['use']} {len(pin['shapes'])} shapes, {len(straps.get(name, []))} "
                            f"M{TOP_METAL} straps in SPECIALNETS" for name, pin in supplies.items())
                  + (f"; differ: {problems}" if problems else ""))


# ---------------------------------------------------------------- SDC

def sdc_statements(path):
    statements = []
    pending = ""
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not pending and text.lstrip().startswith("#"):
            continue
        if text.endswith("\\"):
            pending += text[:-1] + " "
            continue
        pending += text
        if pending.strip():
            statements.append((number, pending.strip()))
        pending = ""
    if pending.strip():
        raise ParseError(f"{path}: file ends inside a continued line")
    return statements


def outside_braces(text):
    depth = 0
    kept = []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def clock_periods(path):
    periods = {}
    for number, text in sdc_statements(path):
        if text.split()[0] == "create_clock":
            name = re.search(r"-name\s+(\S+)", text)
            period = re.search(r"-period\s+(\S+)", text)
            if not name or not period or not re.fullmatch(r"[0-9.]+", period.group(1)):
                raise ParseError(f"{path}: line {number}: cannot read the clock: {text}")
            periods[name.group(1)] = float(period.group(1))
    return periods


def compare_sdc(mode, path, source, report):
    print(f"compare_views: reading {path}")
    problems = []
    counts = {}
    for number, text in sdc_statements(path):
        command = text.split()[0]
        bare = outside_braces(text)
        if command not in SDC_COMMANDS:
            problems.append(f"line {number}: {command} is no SDC command")
        if "$" in bare or re.search(r"(^|[\s\[{\"])/\w", text):
            problems.append(f"line {number}: variable or file path: {text[:60]}")
        for query in re.findall(r"\[\s*([A-Za-z_]\w*)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"line {number}: [{query} ...] is no object query")
        counts[command] = counts.get(command, 0) + 1
    periods = clock_periods(path)
    wanted = clock_periods(source)
    if periods != wanted:
        problems.append(f"clocks {periods} differ from the source's {wanted}")
    summary = ", ".join(f"{count} {command}" for command, count in sorted(counts.items()))
    report.result(f"sdc {mode}", not problems,
                  "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
                  if problems else f"stands alone, clocks {periods} as in {source}; {summary}")


# ---------------------------------------------------------------- Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[{}():;,]|[^\s{}():;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}: line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not token[0].isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    i = 0

    def expect(value):
        nonlocal i
        if i >= len(tokens) or tokens[i][0] != value:
            found = tokens[i][0] if i < len(tokens) else "the end"
            raise ParseError(f"{path}: line {tokens[min(i, len(tokens) - 1)][1]}: expected {value!r}, found {found!r}")
        i += 1

    def args():
        nonlocal i
        expect("(")
        found = []
        while tokens[i][0] != ")":
            if tokens[i][0] != ",":
                found.append(tokens[i][0].strip('"'))
            i += 1
        i += 1
        return found

    def group_body(group):
        nonlocal i
        expect("{")
        while tokens[i][0] != "}":
            name = tokens[i][0]
            i += 1
            if tokens[i][0] == ":":
                i += 1
                group.attrs[name] = tokens[i][0].strip('"')
                i += 1
                expect(";")
            elif tokens[i][0] == "(":
                found = args()
                if tokens[i][0] == "{":
                    child = Group(name, found)
                    group_body(child)
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex[name] = found
            else:
                raise ParseError(f"{path}: line {tokens[i][1]}: cannot read {name!r} followed by {tokens[i][0]!r}")
        i += 1

    name = tokens[0][0]
    i = 1
    if name != "library":
        raise ParseError(f"{path}: does not start with a library group")
    library = Group("library", args())
    group_body(library)
    if i != len(tokens):
        raise ParseError(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


def lookup(table, templates, point):
    template = templates.get(table.args[0]) if table.args[0] != "scalar" else None
    rows = [numbers(row) for row in table.complex["values"]]
    if template is None:
        return rows[0][0]
    variables = [template.attrs.get(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template.attrs]
    indexes = [numbers(table.complex.get(f"index_{n}", template.complex.get(f"index_{n}", [""]))[0])
               for n in range(1, len(variables) + 1)]
    at = [point[variable] for variable in variables]

    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        k = 0
        while k < len(index) - 2 and value > index[k + 1]:
            k += 1
        return k, k + 1, (value - index[k]) / (index[k + 1] - index[k])

    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        a, b, f = bracket(indexes[0], at[0])
        return values[a] + f * (values[b] - values[a])
    a, b, f = bracket(indexes[0], at[0])
    c, d, g = bracket(indexes[1], at[1])
    low = rows[a][c] + g * (rows[a][d] - rows[a][c])
    high = rows[b][c] + g * (rows[b][d] - rows[b][c])
    return low + f * (high - low)


def liberty_ports(path, top, corner):
    library = read_liberty(path)
    if library.args != [f"{top}_{corner}"]:
        raise ParseError(f"{path}: library {library.args} is not {top}_{corner}")
    if library.attrs.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != ["1", "fF"]:
        raise ParseError(f"{path}: units are not ps and fF")
    templates = {g.args[0]: g for g in library.groups if g.kind == "lu_table_template"}
    cells = [g for g in library.groups if g.kind == "cell"]
    if len(cells) != 1 or cells[0].args != [top]:
        raise ParseError(f"{path}: holds {[c.args for c in cells]}, not the one cell {top}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in (g for g in group.groups if g.kind == "pin"):
                member.attrs.setdefault("direction", group.attrs.get("direction"))
                pins[member.args[0]] = member
    return templates, pins


def view_port(pin, templates, clock, clock_slews, slew, load):
    arcs = [g for g in pin.groups if g.kind == "timing"]
    unknown = sorted({arc.attrs.get("timing_type") for arc in arcs} - KNOWN_ARCS)
    if unknown:
        raise ParseError(f"pin {pin.args[0]}: arcs of a kind that the block report does not give: {unknown}")
    found = {}
    for arc in arcs:
        kind = arc.attrs["timing_type"]
        related = arc.attrs.get("related_pin")
        if related != clock:
            found.setdefault("other clocks", set()).add(related)
        elif kind in ("setup_rising", "hold_rising"):
            point = {"related_pin_transition": clock_slews[clock], "constrained_pin_transition": slew}
            values = [lookup(t, templates, point) for t in arc.groups if t.kind in ("rise_constraint", "fall_constraint")]
            name = kind.split("_")[0]
            found[name] = max([found.get(name, -1e30)] + values)
        elif kind == "rising_edge":
            point = {"input_net_transition": clock_slews[clock], "total_output_net_capacitance": load}
            values = [lookup(t, templates, point) for t in arc.groups if t.kind in ("cell_rise", "cell_fall")]
            if "sdf_cond" in arc.attrs:
                found["early"] = min([found.get("early", 1e30)] + values)
            else:
                found["late"] = max([found.get("late", -1e30)] + values)
    return found


def read_block(path):
    ports = {}
    clocks = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "corner":
            continue
        if words[0] in ("input", "output") and words[1] in ports:
            raise ParseError(f"{path}: line {number}: {words[1]} is given twice")
        try:
            if words[0] == "clock" and words[2] == "period" and words[4] == "slew" and len(words) == 6:
                clocks[words[1]] = (float(words[3]), float(words[5]))
            elif words[0] == "input" and len(words) == 3 and words[2] == "none":
                ports[words[1]] = ("input", None, {})
            elif words[0] == "input" and words[3] == "slew" and words[5] == "setup" and words[7] == "hold" \
                    and len(words) == 9:
                values = {name: float(value) for name, value in (("setup", words[6]), ("hold", words[8]))
                          if value != "none"}
                ports[words[1]] = ("input", words[2], dict(values, slew=float(words[4])))
            elif words[0] == "output" and words[2] == "none" and words[3] == "load" and len(words) == 5:
                ports[words[1]] = ("output", None, {"load": float(words[4])})
            elif words[0] == "output" and words[3] == "load" and words[5] == "late" and words[7] == "early" \
                    and len(words) == 9:
                ports[words[1]] = ("output", words[2], {"load": float(words[4]), "late": float(words[6]),
                                                       "early": float(words[8])})
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ParseError(f"{path}: line {number}: cannot read {line.strip()}")
    if not ended:
        raise ParseError(f"{path}: no end line, the report was cut short")
    return clocks, ports


def group_of(port):
    return next((prefix + "*" for prefix in GROUPS if port.startswith(prefix)), "others")


# Global cell derates of the delivered SDC, which the top applies to the view's delay arcs as well
def sdc_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    for number, text in sdc_statements(path):
        words = text.split()
        if words[0] == "set_timing_derate" and "[" not in text and "-net_delay" not in words \
                and "-cell_check" not in words:
            side = "early" if "-early" in words else "late" if "-late" in words else None
            if side is None:
                raise ParseError(f"{path}: line {number}: derate without -early or -late: {text}")
            derates[side] = float(words[-1])
    return derates


def off_by(quantity, view, block):
    excess = (view - block) if quantity != "early" else (block - view)
    return excess < -OPTIMISTIC_PS or excess > PESSIMISTIC_PS


def compare_corner(corner, lib_path, block_path, top, derates, report):
    print(f"compare_views: {corner}: reading {block_path}")
    clocks, block = read_block(block_path)
    print(f"compare_views: {corner}: reading {lib_path}")
    templates, pins = liberty_ports(lib_path, top, corner)
    clock_slews = {name: slew for name, (_, slew) in clocks.items()}
    print(f"compare_views: {corner}: {len(block)} ports in the block report, {len(pins)} pins in the view, "
          f"clocks {', '.join(f'{name} {period:g} ps' for name, (period, _) in clocks.items())}")

    missing = sorted(set(block) - set(pins))
    extra = sorted(set(pins) - set(block) - set(clocks))
    report.result(f"{corner} ports", not missing and not extra,
                  f"{len(pins)} view pins; block ports without a pin {missing[:5]}, pins without a port {extra[:5]}")

    rows = {}
    offs = {}
    for name in sorted(set(block) & set(pins)):
        direction, clock, measured = block[name]
        if direction != pins[name].attrs.get("direction"):
            offs.setdefault((group_of(name), "direction"), []).append(name)
            continue
        # An output arc is read at the pin's own load plus the port's, and derated as the top will.
        load = measured.get("load", 0.0) + float(pins[name].attrs.get("capacitance", 0.0))
        view = view_port(pins[name], templates, clock, clock_slews, measured.get("slew", 0.0), load)
        for side in ("late", "early"):
            if side in view:
                view[side] *= derates[side]
        if "other clocks" in view:
            offs.setdefault((group_of(name), "clock"), []).append(f"{name} view {sorted(view['other clocks'])} "
                                                                  f"block {clock}")
        quantities = ("setup", "hold") if direction == "input" else ("late", "early")
        row = rows.setdefault(group_of(name), {"inputs": 0, "outputs": 0})
        row[direction + "s"] += 1
        for quantity in quantities:
            mine, theirs = view.get(quantity), measured.get(quantity)
            if (mine is None) != (theirs is None) or (mine is not None and off_by(quantity, mine, theirs)):
                offs.setdefault((group_of(name), quantity), []).append(
                    f"{name} view {mine if mine is None else round(mine, 2)} block {theirs}")
            if mine is None or theirs is None:
                continue
            pick = min if quantity == "early" else max
            slot = row.setdefault(quantity, [mine, theirs, 0.0])
            row[quantity] = [pick(slot[0], mine), pick(slot[1], theirs), max(slot[2], abs(mine - theirs))]

    # table of the worst of each group, view against block
    print(f"compare_views: {corner}: worst of each group (ps), view / block, and the largest difference of a port")
    print(f"{'group':8} {'in':>5} {'out':>5} {'setup':>17} {'hold':>17} {'clock to out, late':>19} "
          f"{'clock to out, early':>20} {'diff':>6}")
    for group in list(g + "*" for g in GROUPS) + ["others"]:
        row = rows.get(group)
        if row is None:
            continue
        cells = []
        for quantity in ("setup", "hold", "late", "early"):
            slot = row.get(quantity)
            cells.append(f"{slot[0]:8.1f}/{slot[1]:<8.1f}" if slot else f"{'-':>8}/{'-':<8}")
        largest = max([row[q][2] for q in ("setup", "hold", "late", "early") if q in row] + [0.0])
        print(f"{group:8} {row['inputs']:5d} {row['outputs']:5d} {cells[0]:>17} {cells[1]:>17} {cells[2]:>19} "
              f"{cells[3]:>20} {largest:6.2f}")
    for (group, quantity), names in sorted(offs.items()):
        report.result(f"{corner} {group} {quantity}", False, f"{len(names)} ports off: " + "; ".join(names[:3]))
    if not offs:
        compared = sum(row["inputs"] + row["outputs"] for row in rows.values())
        report.result(f"{corner} timing", True, f"{compared} ports within {OPTIMISTIC_PS} ps optimistic and "
                      f"{PESSIMISTIC_PS} ps pessimistic")


# ---------------------------------------------------------------- files

def check_files(args, report):
    views = args.views
    wanted = [f"{args.top}.gds", f"{args.top}.v", f"{args.top}.lef", f"{args.top}.sdc", f"{args.top}_shift.sdc"]
    wanted += [f"{args.top}_{corner}.{kind}" for corner in args.corner for kind in ("lib", "spef")]
    paths = [os.path.join(views, name) for name in wanted]
    paths += [os.path.join(args.reports, f"block_{corner}.rpt") for corner in args.corner] + [args.def_file]
    missing = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    problems = [f"missing or empty: {path}" for path in missing]
    gds = os.path.join(views, f"{args.top}.gds")
    if gds not in missing and open(gds, "rb").read(4) != b"\x00\x06\x00\x02":
        problems.append(f"{gds} does not start with a GDSII header")
    for corner in args.corner:
        spef = os.path.join(views, f"{args.top}_{corner}.spef")
        if spef not in missing:
            head = open(spef).read(200)
            if not head.startswith("*SPEF") or f'*DESIGN "{args.top}"' not in head:
                problems.append(f"{spef} has no SPEF header for {args.top}")
    netlist = os.path.join(views, f"{args.top}.v")
    if netlist not in missing:
        text = open(netlist).read()
        if not re.search(rf"^module {args.top}\b", text, re.M):
            problems.append(f"{netlist} has no module {args.top}")
        physical = len(re.findall(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s", text, re.M))
        if physical:
            problems.append(f"{netlist} holds {physical} fill, decap or tap cells")
    report.result("files", not problems, "; ".join(problems) if problems else
                  f"{len(paths)} files present: GDS, netlist without fill, decap and tap cells, LEF, two SDC, "
                  f"Liberty and SPEF of {', '.join(args.corner)}, and the block reports")
    return not missing


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off views with the routed block.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--reports", required=True, help="folder of the block's port timing, block_CORNER.rpt")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--source-sdc", action="append", required=True, help="functional, then shift SDC")
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        if check_files(args, report):
            for mode, source, name in zip(("func", "shift"), args.source_sdc, ("", "_shift")):
                compare_sdc(mode, os.path.join(args.views, f"{args.top}{name}.sdc"), source, report)
            compare_abstract(os.path.join(args.views, f"{args.top}.lef"), args.def_file, report)
            derates = sdc_derates(os.path.join(args.views, f"{args.top}.sdc"))
            print(f"compare_views: clock-to-output arcs of the views are derated by {derates['late']} late "
                  f"and {derates['early']} early, as in the functional SDC")
            for corner in args.corner:
                compare_corner(corner, os.path.join(args.views, f"{args.top}_{corner}.lib"),
                               os.path.join(args.reports, f"block_{corner}.rpt"), args.top, derates, report)
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        report.result("reading the views", False, f"{type(error).__name__}: {error}")
    print(f"compare_views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
