#!/usr/bin/env python3
# What crowds a window of the global route

import argparse
import collections
import math
import re
import sys

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
# wide metal spacing that keeps a track off a strap (um)
STRAP_SPACING = 0.072


def fail(message):
    sys.exit(f"congestion_window: {message}")


def read_macros(paths):
    # read macro sizes, obstructions and pin places
    sizes = {}
    blocked = collections.defaultdict(set)
    pin_places = {}
    for path in paths:
        macro = None
        pin = None
        in_obstruction = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 5 and words[0] == "RECT":
                    left, bottom, right, top = (float(value) for value in words[1:5])
                    pin_places.setdefault((macro, pin), ((left + right) / 2, (bottom + top) / 2))
                elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:1] == ["OBS"]:
                    in_obstruction = True
                elif in_obstruction and words[:1] == ["END"]:
                    in_obstruction = False
                elif in_obstruction and words[:1] == ["LAYER"]:
                    blocked[macro].add(words[1])
    if not sizes:
        fail("no macro size in the LEF files")
    return sizes, blocked, pin_places


def read_def(path):
    # read components, pins, supply stripes, tracks and nets
    units = None
    components = {}
    pins = []
    stripes = []
    tracks = {}
    connections = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "TRACKS":
                    if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or words[7] != "LAYER":
                        fail(f"{path}: cannot read: {text}")
                    tracks.setdefault(words[8], {}).setdefault(words[1], []).append(
                        (int(words[2]), int(words[4]), int(words[6])))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if not match:
                    fail(f"{path}: cannot read the component: {body[:120]}")
                components[match[1].replace("\\", "")] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "PINS":
                name = re.match(r"- (\S+)", body)
                layer = re.search(r"\+ LAYER (\S+)", body)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
                if not (name and layer and place):
                    fail(f"{path}: cannot read the pin: {body[:120]}")
                pins.append((name[1], layer[1], int(place[1]), int(place[2])))
            elif section == "SPECIALNETS":
                net = re.match(r"- (\S+)", body)
                if not net:
                    fail(f"{path}: cannot read the supply net: {body[:120]}")
                for layer, width, x0, y0, x1, y1 in re.findall(
                        r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.append((net[1], layer, int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                name = re.match(r"- (\S+)", body)
                if not name:
                    fail(f"{path}: cannot read the net: {body[:120]}")
                head = body.split(" + ")[0]
                connections[name[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                          re.findall(r"\( (\S+) (\S+) \)", head)]
    if units is None or not components or not connections:
        fail(f"{path}: no units, components or nets")
    print(f"congestion_window: {path}: {len(components)} components, {len(pins)} pins, {len(stripes)} supply "
          f"stripes, {len(connections)} nets")
    return units, components, pins, stripes, tracks, connections


def read_guides(path, units):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
            elif words[0] in ("(", ")"):
                continue
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) / units for value in words[:4])
                guides[net].append((x0, y0, x1, y1, words[4]))
            else:
                fail(f"{path}:{number}: cannot read: {line.strip()}")
    print(f"congestion_window: {path}: guides of {len(guides)} nets")
    return guides


def read_report(path):
    entries = []
    text = open(path).read()
    for block in text.split("violation type: ")[1:]:
        counts = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not (counts and box):
            fail(f"{path}: cannot read the entry: {block[:100]}")
        entries.append((block.split("\n")[0].strip(), *(int(value) for value in counts.groups()),
                        *(float(value) for value in box.groups())))
    print(f"congestion_window: {path}: {len(entries)} congested gcells, {sum(entry[3] for entry in entries)} tracks over")
    return entries


def unit(instance):
    # name the design unit of an instance; synthesized gates have none
    if instance == "PIN":
        return "port"
    if ".u_sram.u_macro" in instance:
        return instance.split(".u_sram")[0].replace(".u_bank", "")
    if "." not in instance:
        return None
    return instance.split(".")[0]


def units_of(net, connections, nets_of):
    # find the units that a net serves, one gate away if it has no named pin
    found = {unit(inst) for inst, pin in connections[net]} - {None}
    if found:
        return found
    for inst, pin in connections[net]:
        for other in nets_of.get(inst, ()):
            found |= {unit(neighbour) for neighbour, _ in connections[other]} - {None}
    return found or {"logic"}


def main():
    parser = argparse.ArgumentParser(description="What crowds a window of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed stage's placement")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--guide", required=True, help="route guides of the global route")
    parser.add_argument("--report", help="congestion report of the global route")
    parser.add_argument("--window", action="append", required=True, help="NAME:X0,Y0,X1,Y1 in um")
    parser.add_argument("--nets", type=int, default=12, help="design units listed for each layer")
    parser.add_argument("--detail", action="append", default=[], help="list every net that runs through on this layer")
    args = parser.parse_args()

    windows = []
    for item in args.window:
        match = re.fullmatch(r"([\w-]+):([\d.]+),([\d.]+),([\d.]+),([\d.]+)", item)
        if not match:
            fail(f"--window {item}: give NAME:X0,Y0,X1,Y1")
        windows.append((match[1], *(float(value) for value in match.groups()[1:])))

    sizes, blocked, pin_places = read_macros(args.lef)
    units, components, pins, stripes, tracks, connections = read_def(args.def_file)
    nets_of = collections.defaultdict(list)
    for net, ends in connections.items():
        if len(ends) < 60:
            for inst, pin in ends:
                nets_of[inst].append(net)
    guides = read_guides(args.guide, units)
    report = read_report(args.report) if args.report else []

    # A macro's pin lies where its LEF puts it; a cell's pins are taken at its origin.
    def place(instance, pin):
        master, mx, my, orient = components[instance]
        if master not in sizes:
            return mx / units, my / units
        if (master, pin) not in pin_places:
            fail(f"no place for pin {pin} of {master} in the LEF files")
        px, py = pin_places[(master, pin)]
        width, height = sizes[master]
        if orient == "N":
            return mx / units + px, my / units + py
        if orient == "FN":
            return mx / units + width - px, my / units + py
        fail(f"macro {instance} has orientation {orient}, which the pin places do not follow")

    for name, x0, y0, x1, y1 in windows:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        print(f"congestion_window: window {name}: ({x0}, {y0}) to ({x1}, {y1}) um")

        # list macros under the window
        covering = set()
        for instance, (master, mx, my, orient) in components.items():
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = mx / units, my / units
            if left < x1 and left + width > x0 and bottom < y1 and bottom + height > y0:
                if left <= x0 and left + width >= x1 and bottom <= y0 and bottom + height >= y1:
                    covering |= blocked[master]
                print(f"congestion_window:   macro {instance} {master} {orient} ({left:.3f}, {bottom:.3f}) to "
                      f"({left + width:.3f}, {bottom + height:.3f})")

        # count cells and pins in the window
        cells = collections.Counter()
        for instance, (master, mx, my, orient) in components.items():
            if x0 <= mx / units < x1 and y0 <= my / units < y1 and master not in sizes:
                kind = "fill, decap and tap" if re.match(r"(FILLER|DECAP|TAPCELL)", master) else (unit(instance) or "logic")
                cells[kind] += 1
        print(f"congestion_window:   cells placed in it: {dict(cells.most_common(8)) or 'none'}")
        inside = [pin for pin in pins if x0 <= pin[2] / units <= x1 and y0 <= pin[3] / units <= y1]
        print(f"congestion_window:   block pins in it: {len(inside)}")

        # count tracks, strap tracks and nets on each layer
        for layer in sorted(HORIZONTAL | VERTICAL):
            across = "Y" if layer in HORIZONTAL else "X"
            if layer not in tracks or across not in tracks[layer]:
                fail(f"the DEF has no {across} tracks on {layer}")
            low, high = (y0, y1) if across == "Y" else (x0, x1)
            positions = sorted({(start + step * index) / units for start, count, step in tracks[layer][across]
                                for index in range(count)})
            positions = [position for position in positions if low <= position < high]
            step = min(pattern[2] for pattern in tracks[layer][across])
            taken = set()
            crossing = 0
            for net, stripe_layer, width, sx0, sy0, sx1, sy1 in stripes:
                if stripe_layer != layer or width == 0:
                    continue
                if across == "Y" and sy0 == sy1 and min(sx0, sx1) / units < x1 and max(sx0, sx1) / units > x0:
                    centre = sy0 / units
                elif across == "X" and sx0 == sx1 and min(sy0, sy1) / units < y1 and max(sy0, sy1) / units > y0:
                    centre = sx0 / units
                else:
                    continue
                reach = width / units / 2 + STRAP_SPACING + step / units / 4
                hit = [position for position in positions if abs(position - centre) < reach]
                if hit:
                    crossing += 1
                    taken.update(hit)
            # find guide runs across the window's centre line
            through = collections.Counter()
            nets_through = []
            for net, boxes in guides.items():
                for gx0, gy0, gx1, gy1, guide_layer in boxes:
                    if guide_layer != layer:
                        continue
                    if across == "Y" and gx0 < cx < gx1 and gy0 < y1 and gy1 > y0 and gx1 - gx0 > (gy1 - gy0) * 1.5:
                        nets_through.append(net)
                        break
                    if across == "X" and gy0 < cy < gy1 and gx0 < x1 and gx1 > x0 and gy1 - gy0 > (gx1 - gx0) * 1.5:
                        nets_through.append(net)
                        break
            for net in nets_through:
                if net not in connections:
                    fail(f"net {net} of the guides is not in the DEF")
                found = sorted(units_of(net, connections, nets_of))
                through[" + ".join(found[:3]) + (" + ..." if len(found) > 3 else "")] += 1
            if layer in covering:
                print(f"congestion_window:   {layer}: under the macro's obstruction; {len(nets_through)} nets run through")
                continue
            free = len(positions) - len(taken)
            print(f"congestion_window:   {layer}: {len(positions)} tracks across the window, {len(taken)} under "
                  f"{crossing} supply stripes, {free} free; {len(nets_through)} nets run through "
                  f"({100 * len(nets_through) / free if free else math.inf:.0f}% of the free tracks)")
            for label, count in through.most_common(args.nets):
                print(f"congestion_window:     {count:4d} {label}")
            if layer in args.detail:
                for net in sorted(nets_through):
                    places = [place(inst, pin) for inst, pin in connections[net] if inst in components]
                    named = sorted({f"{inst}/{pin}" for inst, pin in connections[net] if unit(inst)})
                    xs = [x for x, y in places] or [float("nan")]
                    ys = [y for x, y in places] or [float("nan")]
                    print(f"congestion_window:       {net}: {len(connections[net])} pins, x {min(xs):.1f} to {max(xs):.1f}, "
                          f"y {min(ys):.1f} to {max(ys):.1f}; {' '.join(named[:3])}")

        near = [entry for entry in report if entry[4] < x1 + 2 and entry[6] > x0 - 2 and entry[5] < y1 + 2 and entry[7] > y0 - 2]
        print(f"congestion_window:   congested gcells of the report within 2 um: {len(near)}")
        for entry in near[:10]:
            print(f"congestion_window:     {entry[0]} capacity {entry[1]} usage {entry[2]} over {entry[3]} at "
                  f"({entry[4]:.2f}, {entry[5]:.2f}) to ({entry[6]:.2f}, {entry[7]:.2f})")


if __name__ == "__main__":
    main()
