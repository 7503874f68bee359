#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import math
import re
import sys
from collections import defaultdict

# Limits of the requirements, and of the floorplan as the layout flow's guide derives them
HALO_ROWS = 4
UTILIZATION_RANGE = (54.0, 65.0)
# The fixed outline of the specification (Floorplan): box side and quadrant in um, and the bounding
# box's area goal of the sign-off limits
OUTLINE_SIDE_UM = 222.48
OUTLINE_QUADRANT_UM = 111.24
DIE_AREA_GOAL_UM2 = 49500.0
STRAP_SHARE_LIMITS = {"M6": 12.0, "M7": 20.0}
FORBIDDEN_LAYERS = {"M8", "M9", "V7", "V8"}
CORNER_REACH_UM = 5.0
CHAINS = 16
FABRIC_CHAIN = 15
PIN_FACING = {"fakeram7_128x64": "E", "fakeram_256x64": "W", "fakeregfile_32x46": "E"}
DISPATCH_SLOT_FIELDS = ["dsp_slot_valid", "dsp_src_tag", "dsp_dst_valid", "dsp_dst_tag", "dsp_old_tag",
                        "dsp_old_free", "dsp_folded", "dsp_imm", "dsp_ctrl"]
WEST_PREFIXES = ("cmt_", "flush_", "ahb_", "scan_")
WEST_PORTS = {"core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- LEF

class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}


def read_lef(path, lef):
    lines = [line.split("#", 1)[0] for line in open(path).read().splitlines()]
    i = 0
    while i < len(lines):
        words = lines[i].split()
        if not words or words[0].startswith("#"):
            i += 1
            continue
        if words[0] == "LAYER" and len(words) == 2:
            i = read_lef_layer(lines, i, words[1], lef)
        elif words[0] == "VIA" and len(words) >= 2:
            i = read_lef_via(lines, i, words[1], lef)
        elif words[0] == "SITE" and len(words) == 2:
            i = read_lef_site(lines, i, words[1], lef)
        elif words[0] == "MACRO" and len(words) == 2:
            i = read_lef_macro(lines, i, words[1], lef)
        else:
            i += 1


def read_lef_layer(lines, i, name, lef):
    layer = {"type": None, "pitch": None, "width": None, "spacing": [], "direction": None}
    i += 1
    while i < len(lines) and lines[i].split()[:2] != ["END", name]:
        words = lines[i].replace(";", " ").split()
        if words and words[0] == "TYPE":
            layer["type"] = words[1]
        elif words and words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words and words[0] == "PITCH":
            layer["pitch"] = float(words[1])
        elif words and words[0] == "WIDTH" and layer["width"] is None and len(words) == 2:
            layer["width"] = float(words[1])
        elif words and words[0] == "SPACING" and len(words) == 2:
            layer["spacing"].append((0.0, float(words[1])))
        elif words and words[0] == "WIDTH" and len(words) == 3 and layer["type"] == "ROUTING":
            layer["spacing"].append((float(words[1]), float(words[2])))
        i += 1
    lef.layers[name] = layer
    return i + 1


def read_lef_via(lines, i, name, lef):
    layers = set()
    i += 1
    while i < len(lines) and lines[i].split()[:2] != ["END", name]:
        words = lines[i].replace(";", " ").split()
        if words and words[0] == "LAYER":
            layers.add(words[1])
        i += 1
    lef.vias[name] = layers
    return i + 1


def read_lef_site(lines, i, name, lef):
    i += 1
    while i < len(lines) and lines[i].split()[:2] != ["END", name]:
        words = lines[i].replace(";", " ").split()
        if words and words[0] == "SIZE":
            lef.sites[name] = (float(words[1]), float(words[3]))
        i += 1
    return i + 1


def read_lef_macro(lines, i, name, lef):
    macro = {"class": None, "size": None, "pins": {}}
    i += 1
    pin = None
    layer = None
    while i < len(lines) and lines[i].split()[:2] != ["END", name]:
        words = lines[i].replace(";", " ").split()
        if not words:
            pass
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
        elif pin is not None and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [float(v) for v in words[1:5]]
            macro["pins"][pin]["rects"].append((layer, values))
        i += 1
    lef.macros[name] = macro
    return i + 1


# ---------------------------------------------------------------- DEF

class Def:
    def __init__(self):
        self.units = 1000
        self.die = []
        self.rows = []
        self.tracks = defaultdict(list)
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.special_wires = []
        self.wires = []
        self.nets = {}


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path, lef):
    return read_def_text(open(path).read(), lef)


def read_def_text(text, lef):
    design = Def()
    design.lef_layers = lef.layers
    header = text.split("\nCOMPONENTS", 1)[0]
    for statement in header.split(";"):
        words = tokens_of(statement)
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design.units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words[1:] if w not in "()"]
            design.die = list(zip(numbers[0::2], numbers[1::2]))
        elif words[0] == "ROW":
            x, y, count_x, count_y = int(words[3]), int(words[4]), int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            design.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))
        elif words[0] == "TRACKS":
            design.tracks[(words[-1], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
    if len(design.die) == 2:
        (x1, y1), (x2, y2) = design.die
        design.die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    for name, body in sections(text):
        if name == "VIAS":
            read_def_vias(body, design)
        elif name == "COMPONENTS":
            read_def_components(body, design)
        elif name == "PINS":
            read_def_pins(body, design)
        elif name == "SPECIALNETS":
            read_def_nets(body, design, special=True)
        elif name == "NETS":
            read_def_nets(body, design, special=False)
    if not design.die:
        raise CheckError("the DEF has no DIEAREA")
    return design


def sections(text):
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        yield match.group(1), match.group(2)


def statements(body):
    for statement in body.split(";"):
        words = tokens_of(statement)
        if words and words[0] == "-":
            yield words[1:]


def read_def_vias(body, design):
    for words in statements(body):
        layers = set()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers.update(words[at + 1:at + 4])
        for at, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                layers.add(words[at + 1])
        design.vias[words[0]] = layers


def read_def_components(body, design):
    for words in statements(body):
        name, master = words[0], words[1]
        location, orient, status = None, "N", None
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                location = (int(words[at + 2]), int(words[at + 3]))
                orient = words[at + 5]
        design.components[name] = {"master": master, "location": location, "orient": orient, "status": status}


def read_def_pins(body, design):
    for words in statements(body):
        pin = {"net": None, "use": "SIGNAL", "shapes": [], "location": None, "orient": "N"}
        layer_shapes = []
        at = 1
        while at < len(words):
            word = words[at]
            if word == "NET":
                pin["net"] = words[at + 1]
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "LAYER":
                numbers = [int(w) for w in words[at + 2:at + 10] if w not in "()" and re.match(r"-?\d+$", w)]
                layer_shapes.append((words[at + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[at + 2]), int(words[at + 3]))
                orient = words[at + 5]
                for layer, box in layer_shapes:
                    pin["shapes"].append((layer, place_box(box, location, orient, None)))
                layer_shapes = []
                pin["location"] = location
            at += 1
        design.pins[words[0]] = pin


def read_def_nets(body, design, special):
    for words in statements(body):
        name = words[0]
        connections = []
        at = 1
        while at < len(words) and words[at] == "(":
            connections.append((words[at + 1], words[at + 2]))
            at += 4
        if not special:
            design.nets[name] = connections
        read_routing(words[at:], name, design, special)


def read_routing(words, net, design, special):
    layer, width, point, shape = None, 0, None, None
    at = 0
    while at < len(words):
        word = words[at]
        if word == "SHAPE":
            shape = words[at + 1]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[at + 1]
            at += 2
            width = 0
            point = None
            shape = None
            if special and at < len(words) and re.match(r"\d+$", words[at]):
                width = int(words[at])
                at += 1
            continue
        if word == "(":
            values = []
            at += 1
            while words[at] != ")":
                values.append(words[at])
                at += 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                wire_width = width if special else round(lef_width(design, layer) * design.units)
                target = design.special_wires if special else design.wires
                target.append({"net": net, "layer": layer, "width": wire_width, "from": point, "to": (x, y),
                               "shape": shape})
            point = (x, y)
        elif word == "RECT" and words[at + 1] == "(":
            target = design.special_wires if special else design.wires
            numbers = [int(w) for w in words[at + 2:at + 8] if re.match(r"-?\d+$", w)]
            box = (point[0] + numbers[0], point[1] + numbers[1], point[0] + numbers[2], point[1] + numbers[3]) \
                if point else tuple(numbers[:4])
            target.append({"net": net, "layer": layer, "box": box})
        elif point is not None and word not in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE",
                                                 "PADRING", "IOWIRE", "USE", "POWER", "GROUND", "SIGNAL", "CLOCK",
                                                 "MASK", "VIRTUAL", "SOURCE", "WEIGHT", "TIMING", "DIST", "NETLIST",
                                                 "TEST", "USER") and not re.match(r"-?\d+$", word):
            target = design.special_wires if special else design.wires
            target.append({"net": net, "via": word, "at": point})
        at += 1


def lef_width(design, layer):
    return design.lef_layers.get(layer, {}).get("width") or 0


# ---------------------------------------------------------------- geometry

ORIENTS = {"N": (1, 0, 0, 1), "FN": (-1, 0, 0, 1), "S": (-1, 0, 0, -1), "FS": (1, 0, 0, -1),
           "E": (0, 1, -1, 0), "W": (0, -1, 1, 0), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def place_box(box, location, orient, size):
    # Pin boxes of a DEF pin turn about the pin's point; cell boxes are moved to keep the origin at the corner.
    a, b, c, d = ORIENTS[orient]
    corners = [(a * x + b * y, c * x + d * y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [p[0] for p in corners]
    ys = [p[1] for p in corners]
    if size is not None:
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        all_corners = [(a * x + b * y, c * x + d * y) for x in (0, size[0]) for y in (0, size[1])]
        shift_x = -min(p[0] for p in all_corners)
        shift_y = -min(p[1] for p in all_corners)
        xs = [x + shift_x for x in xs]
        ys = [y + shift_y for y in ys]
    return (location[0] + min(xs), location[1] + min(ys), location[0] + max(xs), location[1] + max(ys))


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 0 and min(a[3], b[3]) - max(a[1], b[1]) > 0


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def wire_box(wire):
    if "box" in wire:
        return wire["box"]
    (x1, y1), (x2, y2) = wire["from"], wire["to"]
    half = wire["width"] // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)


class Outline:
    """The die as a square box less its north-east quarter."""

    def __init__(self, points):
        xs = sorted({p[0] for p in points})
        ys = sorted({p[1] for p in points})
        if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
            raise CheckError(f"the die is not an L of six corners: {points}")
        self.box = (xs[0], ys[0], xs[2], ys[2])
        corner = (xs[2], ys[2])
        if corner in points or (xs[1], ys[1]) not in points:
            raise CheckError(f"the die's missing quarter is not the north-east one: {points}")
        self.notch = (xs[1], ys[1], xs[2], ys[2])
        self.inner_x, self.inner_y = xs[1], ys[1]

    def area(self):
        box, notch = self.box, self.notch
        return (box[2] - box[0]) * (box[3] - box[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])

    def inside(self, box):
        return (box[0] >= self.box[0] and box[1] >= self.box[1] and box[2] <= self.box[2]
                and box[3] <= self.box[3] and not overlap(box, self.notch))

    def vertical_length(self, x):
        if x < self.box[0] or x > self.box[2]:
            return 0
        top = self.inner_y if x > self.inner_x else self.box[3]
        return top - self.box[1]

    def horizontal_length(self, y):
        if y < self.box[1] or y > self.box[3]:
            return 0
        right = self.inner_x if y > self.inner_y else self.box[2]
        return right - self.box[0]

    def edge_of(self, box):
        x1, y1, x2, y2 = box
        if x1 == self.box[0]:
            return "west"
        if y1 == self.box[1]:
            return "south"
        if x2 == self.box[2]:
            return "east"
        if y2 == self.box[3]:
            return "north"
        if x2 == self.inner_x and y1 >= self.inner_y:
            return "notch west-facing"
        if y2 == self.inner_y and x1 >= self.inner_x:
            return "notch north-facing"
        return None


# ---------------------------------------------------------------- checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, figure):
        word = "PASS" if ok else "FAIL"
        print(f"check_floorplan: {word}: {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def component_box(design, lef, component):
    master = lef.macros.get(component["master"])
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF size for {component['master']}")
    if component["location"] is None:
        raise CheckError(f"component of {component['master']} is not placed")
    units = design.units
    size = (round(master["size"][0] * units), round(master["size"][1] * units))
    return place_box((0, 0, size[0], size[1]), component["location"], component["orient"], size)


def check_outline(design, lef, outline, report, boxes):
    units = design.units
    x1, y1, x2, y2 = outline.box
    width, height = (x2 - x1) / units, (y2 - y1) / units
    quadrant_x, quadrant_y = (outline.inner_x - x1) / units, (outline.inner_y - y1) / units
    fixed = all(abs(value - OUTLINE_SIDE_UM) < 0.0005 for value in (width, height)) and \
        all(abs(value - OUTLINE_QUADRANT_UM) < 0.0005 for value in (quadrant_x, quadrant_y)) and (x1, y1) == (0, 0)
    area = width * height
    report.result("fixed outline", fixed and area <= DIE_AREA_GOAL_UM2,
                  f"box {width:.2f} x {height:.2f} um from ({x1 / units:.2f}, {y1 / units:.2f}), quadrant"
                  f" {quadrant_x:.2f} x {quadrant_y:.2f} um, bounding box {area:.0f} um2; the specification's"
                  f" {OUTLINE_SIDE_UM:.2f} um box with {OUTLINE_QUADRANT_UM:.2f} um quadrants, at most"
                  f" {DIE_AREA_GOAL_UM2:.0f} um2")


def check_utilization(design, lef, outline, report, boxes):
    cells = macros = 0.0
    for name, component in design.components.items():
        master = lef.macros[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] and master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    l_area = outline.area() / design.units ** 2
    utilization = 100 * (cells + macros) / l_area
    low, high = UTILIZATION_RANGE
    report.result("utilization over the L", low <= utilization <= high,
                  f"{utilization:.1f}% ({cells:.0f} um2 cells and {macros:.0f} um2 macros over {l_area:.0f} um2),"
                  f" limits {low:.0f}% to {high:.0f}%")


def check_notch(design, lef, outline, report, boxes):
    offenders = defaultdict(list)
    for name, box in boxes.items():
        if overlap(box, outline.notch) or not outline.inside(box):
            offenders["cells"].append(name)
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        width, height = lef.sites[site]
        box = (x, y, x + max(1, count_x) * (step_x or round(width * design.units)),
               y + max(1, count_y) * (step_y or round(height * design.units)))
        if overlap(box, outline.notch):
            offenders["rows"].append(f"row at ({x}, {y})")
    for kind, wires in (("special wires", design.special_wires), ("wires", design.wires)):
        for wire in wires:
            if "via" in wire:
                box = (wire["at"][0], wire["at"][1], wire["at"][0], wire["at"][1])
                if outline.notch[0] < box[0] < outline.notch[2] and outline.notch[1] < box[1] < outline.notch[3]:
                    offenders[kind].append(f"{wire['net']} via {wire['via']}")
            elif overlap(wire_box(wire), outline.notch):
                offenders[kind].append(f"{wire['net']} on {wire['layer']}")
    for name, pin in design.pins.items():
        for layer, box in pin["shapes"]:
            if not outline.inside(box):
                offenders["pins"].append(name)
    counts = ", ".join(f"{len(offenders[k])} {k}" for k in ("cells", "rows", "special wires", "wires", "pins"))
    first = [f"{k}: {v[0]}" for k, v in offenders.items() if v][:3]
    report.result("nothing in the notch", not any(offenders.values()),
                  counts + (" (first: " + "; ".join(first) + ")" if first else ""))


def check_keepouts(design, lef, outline, report, boxes, macros):
    site = lef.sites[design.rows[0][0]] if design.rows else None
    if site is None:
        raise CheckError("no rows, so the keep-out width is unknown")
    halo = round(HALO_ROWS * site[1] * design.units)
    intruders = []
    for macro_name in macros:
        keep_out = grow(boxes[macro_name], halo)
        for name, box in boxes.items():
            if name not in macros and overlap(box, keep_out):
                intruders.append(f"{name} by {macro_name}")
    report.result("keep-outs around macros", not intruders,
                  f"{len(macros)} macros, {halo / design.units:.2f} um each side, {len(intruders)} cells inside"
                  + (f" (first: {intruders[0]})" if intruders else ""))


def check_macros(design, lef, outline, report, boxes, macros):
    problems = []
    units = design.units
    m4_tracks = design.tracks.get(("M4", "Y"), [])
    for name in macros:
        component = design.components[name]
        master = lef.macros[component["master"]]
        width, height = master["size"]
        sides = set()
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, (x1, y1, x2, y2) in pin["rects"]:
                sides.add("W" if x1 == 0 else "E" if x2 == width else "S" if y1 == 0 else "N" if y2 == height else "?")
        if len(sides) != 1 or "?" in sides:
            problems.append(f"{name}: pins on sides {sorted(sides)}")
            continue
        orient = component["orient"]
        if orient not in ("N", "FN", "S", "FS"):
            problems.append(f"{name}: orientation {orient} is turned")
            continue
        side = sides.pop()
        if side in "EW" and orient in ("FN", "S"):
            side = "E" if side == "W" else "W"
        expected = PIN_FACING.get(component["master"])
        if expected and side != expected:
            problems.append(f"{name}: pins face {side}, not {expected}")
        if component["status"] != "FIXED":
            problems.append(f"{name}: {component['status']}, not FIXED")
        box = boxes[name]
        halo = round(HALO_ROWS * lef.sites[design.rows[0][0]][1] * units) + 2 * units
        front = (box[2], box[1], box[2] + halo, box[3]) if side == "E" else (box[0] - halo, box[1], box[0], box[3])
        if not outline.inside(front):
            problems.append(f"{name}: pins face the outline")
        for other in macros:
            if other != name and overlap(front, boxes[other]):
                problems.append(f"{name}: pins face {other}")
        # pin centres on M4 tracks
        off_track = []
        for pin in master["pins"].values():
            for layer, rect in pin["rects"] if pin["use"] not in ("POWER", "GROUND") else []:
                if layer != "M4":
                    continue
                placed = place_box([round(v * units) for v in rect], component["location"], orient,
                                   (round(width * units), round(height * units)))
                centre = (placed[1] + placed[3]) // 2
                if not any((centre - start) % step == 0 for start, count, step in m4_tracks):
                    off_track.append(centre)
        if off_track:
            problems.append(f"{name}: {len(off_track)} pins off the M4 tracks, first at y {off_track[0] / units}")
    report.result("macro orientation, pins facing the logic", not problems,
                  f"{len(macros)} macros, {len(problems)} problems" + (f" (first: {problems[0]})" if problems else ""))


def bus_bits(design):
    buses = defaultdict(dict)
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        buses[base][index] = name
    return buses


def check_pins(design, lef, outline, report):
    buses = bus_bits(design)
    if "dec_slot_valid" not in buses:
        raise CheckError("no dec_slot_valid port, so the slot count is unknown")
    slots = len(buses["dec_slot_valid"])
    corner = (outline.inner_x, outline.inner_y)
    reach = CORNER_REACH_UM * design.units
    misplaced = []
    counts = defaultdict(int)
    dispatch_slots = defaultdict(list)
    for base, bits in buses.items():
        width = len(bits)
        for index, name in bits.items():
            pin = design.pins[name]
            if not pin["shapes"]:
                misplaced.append(f"{name} has no shape")
                continue
            layer, box = pin["shapes"][0]
            edge = outline.edge_of(box)
            counts[edge] += 1
            if base in ("dec_valid", "dec_ready"):
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                near = math.dist(centre, corner) <= reach
                ok = edge in ("notch west-facing", "notch north-facing") and near
                expected = f"a notch edge within {CORNER_REACH_UM} um of its corner"
            elif base.startswith("dec_"):
                if width % slots:
                    raise CheckError(f"{base} has {width} bits, not a multiple of {slots} slots")
                slot = index // (width // slots)
                expected = "notch west-facing" if slot < slots // 2 else "notch north-facing"
                ok = edge == expected
            elif base.startswith("dsp_"):
                expected = "south"
                ok = edge == expected
                if base in DISPATCH_SLOT_FIELDS:
                    dispatch_slots[index // (width // slots)].append((box[0] + box[2]) / 2)
            elif base.startswith(WEST_PREFIXES) or base in WEST_PORTS:
                expected = "west"
                ok = edge == expected
            else:
                ok, expected = False, "a known edge"
            if not ok:
                misplaced.append(f"{name} on {edge}, expected {expected}")
    order = [(min(dispatch_slots[s]), max(dispatch_slots[s])) for s in range(slots) if dispatch_slots[s]]
    for slot in range(len(order) - 1):
        if order[slot][1] >= order[slot + 1][0]:
            misplaced.append(f"dispatch slot {slot + 1} starts west of slot {slot}'s end")
    figure = ", ".join(f"{n} on the {e or 'no'} edge" for e, n in sorted(counts.items(), key=lambda k: str(k[0])))
    report.result("pins on their edges, dispatch in slot order", not misplaced,
                  f"{figure}; {len(misplaced)} misplaced" + (f" (first: {misplaced[0]})" if misplaced else ""))


def layers_used(design, lef):
    used = defaultdict(set)
    for kind, wires in (("special", design.special_wires), ("signal", design.wires)):
        for wire in wires:
            if "via" in wire:
                via = wire["via"]
                layers = design.vias.get(via) or lef.vias.get(via)
                if layers is None:
                    raise CheckError(f"via {via} of net {wire['net']} is defined nowhere")
                used[kind].update(layers)
            else:
                used[kind].add(wire["layer"])
    for name, pin in design.pins.items():
        for layer, box in pin["shapes"]:
            used["special" if pin["use"] in ("POWER", "GROUND") else "signal"].add(layer)
    return used


def check_layers(design, lef, report):
    used = layers_used(design, lef)
    in_lef = FORBIDDEN_LAYERS & set(lef.layers)
    bad = {kind: sorted(layers & FORBIDDEN_LAYERS) for kind, layers in used.items() if layers & FORBIDDEN_LAYERS}
    figure = "; ".join(f"{kind}: {' '.join(sorted(layers))}" for kind, layers in sorted(used.items()))
    if in_lef:
        figure += f"; the LEF still defines {' '.join(sorted(in_lef))}"
    report.result("no shape or signal on M8, M9, V7, V8", not bad and not in_lef, figure or "no wires")


def check_strap_shares(design, lef, outline, report):
    for layer_name, limit in STRAP_SHARE_LIMITS.items():
        layer = lef.layers.get(layer_name)
        if layer is None:
            raise CheckError(f"no LEF layer {layer_name}")
        vertical = layer["direction"] == "VERTICAL"
        tracks = []
        for start, count, step in design.tracks.get((layer_name, "X" if vertical else "Y"), []):
            tracks.extend(start + k * step for k in range(count))
        if not tracks:
            raise CheckError(f"no {layer_name} tracks in the DEF")
        tracks.sort()
        total = sum(outline.vertical_length(t) if vertical else outline.horizontal_length(t) for t in tracks)
        wire_half = round(layer["width"] * design.units) / 2
        blocked = 0
        straps = 0
        for wire in design.special_wires:
            if wire.get("layer") != layer_name or wire.get("shape") != "STRIPE" or wire.get("width", 0) == 0:
                continue
            (x1, y1), (x2, y2) = wire["from"], wire["to"]
            if (x1 == x2) != vertical:
                continue
            straps += 1
            width_um = wire["width"] / design.units
            spacing = max(s for w, s in layer["spacing"] if w <= width_um) if layer["spacing"] else 0
            reach = wire["width"] / 2 + spacing * design.units + wire_half
            centre = x1 if vertical else y1
            taken = sum(1 for t in tracks if abs(t - centre) < reach)
            blocked += taken * (abs(y2 - y1) if vertical else abs(x2 - x1))
        share = 100.0 * blocked / total
        report.result(f"{layer_name} strap share", share <= limit,
                      f"{share:.1f}% of {layer_name} tracks over the L in {straps} straps, limit {limit:.0f}%")


def check_scan(design, lef, report):
    flops = {}
    for name, component in design.components.items():
        if component["master"].startswith(("SDF", "DFF")):
            flops[name] = component["master"]
    plain = [n for n, m in flops.items() if m.startswith("DFF") and not m.startswith("DFFASR")]
    scan = {n for n, m in flops.items() if m.startswith("SDF")}

    # pins of each net, and the net on each pin
    net_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    driver_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if design.pins.get(pin, {}).get("net") == net and port_direction(design, pin) == "INPUT":
                    driver_of[net] = ("PIN", pin)
            elif pin_direction(design, lef, component, pin) == "OUTPUT":
                driver_of[net] = (component, pin)

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None or net not in driver_of:
                return None
            component, pin = driver_of[net]
            if component == "PIN":
                return pin
            master = design.components[component]["master"]
            if master.startswith("ICG"):
                net = net_of.get((component, "CLK"))
            elif is_repeater(lef, master):
                net = net_of.get((component, "A"))
            else:
                return None
        return None

    domains = {flop: clock_of(flop) for flop in scan}

    def fanin_flops(net, levels):
        found, nets = set(), [net]
        for _ in range(levels + 1):
            following = []
            for net in nets:
                if net not in driver_of or driver_of[net][0] == "PIN":
                    continue
                component = driver_of[net][0]
                if component in flops:
                    found.add(component)
                    continue
                master = lef.macros[design.components[component]["master"]]
                for pin, info in master["pins"].items():
                    if info["direction"] == "INPUT" and (component, pin) in net_of:
                        following.append(net_of[(component, pin)])
            nets = following
        return found

    # scan inputs and ports that a net reaches, through the buffers and inverters that repair put in
    def reached(net):
        inputs, ports, nets = [], set(), [net]
        for _ in range(8):
            following = []
            for net in nets:
                for component, pin in design.nets.get(net, []):
                    if component == "PIN":
                        ports.add(pin)
                    elif pin == "SI" and component in scan:
                        inputs.append(component)
                    elif pin == "A" and is_repeater(lef, design.components[component]["master"]):
                        following.append(net_of.get((component, "Y")))
            nets = [n for n in following if n]
        return inputs, ports

    chains = {}
    problems = []
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = design.pins.get(port_in, {}).get("net")
        members = []
        ended = False
        while net is not None and len(members) <= len(scan):
            inputs, ports = reached(net)
            if members and port_out in ports and not inputs:
                ended = True
                break
            if len(inputs) != 1:
                problems.append(f"chain {chain} forks or stops at net {net} ({len(inputs)} scan inputs)")
                break
            members.append(inputs[0])
            net = net_of.get((inputs[0], "QN"))
        if not ended:
            problems.append(f"chain {chain} does not reach {port_out}")
        chains[chain] = members
    in_chains = [flop for members in chains.values() for flop in members]
    missing = scan - set(in_chains)
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain (first {sorted(missing)[0]})")
    if len(in_chains) != len(set(in_chains)):
        problems.append("a flop is in two chains")
    for chain, members in chains.items():
        clocks = {domains[f] for f in members}
        wanted = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
        if members and clocks != {wanted}:
            problems.append(f"chain {chain} holds flops of {sorted(map(str, clocks))}, expected only {wanted}")
        if members:
            last = members[-1]
            for source in fanin_flops(net_of.get((last, "D")), 4):
                if source in domains and domains[source] != domains[last]:
                    problems.append(f"chain {chain} ends on {last}, which reads the other clock")
                    break
    if plain:
        problems.append(f"{len(plain)} flops without scan (first {plain[0]})")
    lengths = [len(chains[c]) for c in range(CHAINS)]
    report.result("scan chains", not problems,
                  f"{len(scan)} scan flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}"
                  f" (fabric chain {len(chains[FABRIC_CHAIN])}); {len(problems)} problems"
                  + (f" (first: {problems[0]})" if problems else ""))


def is_repeater(lef, master_name):
    pins = lef.macros[master_name]["pins"]
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    return signals == {"A": "INPUT", "Y": "OUTPUT"}


def port_direction(design, name):
    return design.pin_directions.get(name)


def pin_direction(design, lef, component, pin):
    master = lef.macros.get(design.components[component]["master"])
    if master is None or pin not in master["pins"]:
        return None
    return master["pins"][pin]["direction"]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: only the outline, the notch, the pins, the layers and the strap shares")
    args = parser.parse_args()

    report = Report()
    try:
        lef = Lef()
        for path in args.lef:
            read_lef(path, lef)
        print(f"check_floorplan: read {len(args.lef)} LEF files, {len(lef.macros)} masters")
        design = read_def(args.def_file, lef)
        design.pin_directions = read_pin_directions(args.def_file)
        print(f"check_floorplan: read {args.def_file}: {len(design.components)} components, {len(design.pins)} pins,"
              f" {len(design.special_wires)} special and {len(design.wires)} signal wire pieces")
        outline = Outline(design.die)
        print(f"check_floorplan: box {(outline.box[2] - outline.box[0]) / design.units:.2f} um,"
              f" notch from ({outline.inner_x / design.units:.2f}, {outline.inner_y / design.units:.2f})")
        boxes = {name: component_box(design, lef, c) for name, c in design.components.items()}
        macros = [n for n, c in design.components.items()
                  if (lef.macros[c["master"]]["class"] or "").startswith("BLOCK")]
        check_outline(design, lef, outline, report, boxes)
        if not args.routed:
            check_utilization(design, lef, outline, report, boxes)
        check_notch(design, lef, outline, report, boxes)
        if not args.routed:
            check_keepouts(design, lef, outline, report, boxes, macros)
        check_pins(design, lef, outline, report)
        if not args.routed:
            check_macros(design, lef, outline, report, boxes, macros)
        check_layers(design, lef, report)
        check_strap_shares(design, lef, outline, report)
        if not args.routed:
            check_scan(design, lef, report)
    except Exception as error:
        report.result("reading the design", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 and report.passed > 0 else 1


def read_pin_directions(path):
    directions = {}
    for name, body in sections(open(path).read()):
        if name == "PINS":
            for words in statements(body):
                if "DIRECTION" in words:
                    directions[words[0]] = words[words.index("DIRECTION") + 1]
    return directions


if __name__ == "__main__":
    sys.exit(main())
