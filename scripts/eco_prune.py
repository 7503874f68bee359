#!/usr/bin/env python3
# Cut back the wiring of pins that a fix moved

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def say(message):
    print(f"eco_prune: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_prune: FAIL: {message}")


def read_lef(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {}
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                vias[via][via_layer] = tuple(float(value) for value in words[1:5])
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return widths, vias


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Element:
    def __init__(self, text, shapes, via_point=None, bottom=None, patch=False):
        self.text = text
        self.shapes = shapes
        self.via_point = via_point
        self.bottom = bottom
        self.patch = patch


def parse_statement(text, widths, vias, units):
    words = text.replace("+ ROUTED", "").replace("NEW", "", 1).split() if text.lstrip().startswith("NEW") \
        else text.replace("+ ROUTED", "", 1).split()
    if not words:
        fail(f"empty routing statement: {text}")
    layer = words[0]
    if layer not in widths:
        fail(f"unknown layer in: {text}")
    rest = " ".join(words[1:])
    if re.search(r"\b(MASK|VIRTUAL|TAPER|STYLE)\b", rest):
        fail(f"routing keyword that the cut-back does not read: {text}")
    points = []
    for x_text, y_text, extension in POINT.findall(rest):
        x = points[-1][0] if x_text == "*" else int(x_text)
        y = points[-1][1] if y_text == "*" else int(y_text)
        points.append((x, y, extension))
    tail = POINT.sub(" ", rest).split()
    half = widths[layer] * units / 2
    if len(points) == 2 and not tail:
        (x0, y0, e0), (x1, y1, e1) = points
        if e0 or e1:
            fail(f"wire extension that the cut-back does not read: {text}")
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        return Element(text, [(layer, box)])
    if len(points) == 1 and len(tail) == 1 and tail[0] in vias:
        x, y, _ = points[0]
        shapes = []
        for via_layer, rect in vias[tail[0]].items():
            shapes.append((via_layer, (x + rect[0] * units, y + rect[1] * units, x + rect[2] * units, y + rect[3] * units)))
        return Element(text, shapes, via_point=(x, y), bottom=layer)
    match = re.match(r"^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$", rest)
    if match:
        x, y, dx0, dy0, dx1, dy1 = (int(value) for value in match.groups())
        return Element(text, [(layer, (x + dx0, y + dy0, x + dx1, y + dy1))], patch=True)
    fail(f"routing statement that the cut-back does not read: {text}")


def write_entry(output, head, kept):
    for text in head[:-1]:
        output.append(text + "\n")
    last = head[-1]
    if not kept:
        output.append(last + " ;\n")
        return
    output.append(last + "\n")
    for number, text in enumerate(kept):
        if number == 0 and not text.lstrip().startswith("+ ROUTED"):
            text = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", text)
        elif number > 0 and text.lstrip().startswith("+ ROUTED"):
            text = re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", text)
        output.append(text + (" ;\n" if number == len(kept) - 1 else "\n"))


def main():
    parser = argparse.ArgumentParser(description="Cuts the wiring back from pins that left their nets")
    parser.add_argument("def_file")
    parser.add_argument("--pins", required=True, help="old pins of the changed nets (net, pin, kept or left, box)")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' widths and the vias")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    widths, vias = read_lef(args.lef)
    say(f"read {args.lef}: {len(widths)} layers, {len(vias)} vias")
    pins = defaultdict(dict)
    with open(args.pins) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            net, pin, state, layer, box = line.rstrip("\n").split("\t")
            if state not in ("kept", "left"):
                fail(f"pin state {state} in {args.pins}")
            pins[net].setdefault(pin, (state, []))[1].append((layer, tuple(int(value) for value in box.split())))
    say(f"read {args.pins}: {len(pins)} nets, {sum(len(rows) for rows in pins.values())} pins")

    with open(args.def_file) as handle:
        lines = handle.readlines()
    units = None
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        fail("no UNITS in the DEF")

    output = []
    index = 0
    in_nets = False
    done = set()
    removed_total = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        match = re.match(r"^\s*-\s+(\S+)", line) if in_nets else None
        if not match or match.group(1) not in pins:
            output.append(line)
            index += 1
            continue

        # gather the entry up to its semicolon
        net = match.group(1)
        entry = []
        while True:
            entry.append(lines[index])
            index += 1
            if lines[index - 1].rstrip().endswith(";"):
                break
        head = []
        statements = []
        raw = {}
        for text in entry:
            stripped = text.strip().rstrip(";").rstrip()
            if stripped.startswith("+ ROUTED") or stripped.startswith("NEW"):
                raw[len(statements)] = text.rstrip("\n").rstrip().rstrip(";").rstrip() if text.rstrip().endswith(";") \
                    else text.rstrip("\n")
                statements.append(stripped)
            else:
                head.append(text.rstrip("\n").rstrip(";").rstrip())
        elements = [parse_statement(text, widths, vias, units) for text in statements]

        # A wire piece that overlaps a pin's shape on its layer joins that pin.
        kept_pins = [pin for pin, (state, shapes) in pins[net].items() if state == "kept"]
        anchored = set()
        dropped = set()
        for number, element in enumerate(elements):
            states = {state for state, shapes in pins[net].values()
                      if any(layer == pin_layer and overlap(box, pin_box)
                             for layer, box in element.shapes for pin_layer, pin_box in shapes)}
            if "kept" in states:
                anchored.add(number)
            elif "left" in states:
                dropped.add(number)

        # Take away the vias on pins that left, then every wire end that joins nothing.
        neighbours = defaultdict(set)
        for first in range(len(elements)):
            for second in range(first + 1, len(elements)):
                if any(layer_a == layer_b and overlap(box_a, box_b)
                       for layer_a, box_a in elements[first].shapes for layer_b, box_b in elements[second].shapes):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
        # A net left with one pin keeps no wire.
        alive = set(range(len(elements))) - dropped if len(kept_pins) >= 2 else set()
        # A piece is a dead end when the pieces that it touches also touch one another, so that it
        # joins nothing that is not joined without it. A patch stays while it touches a kept piece,
        # since it gives that piece its minimum area.
        # Only pieces next to one taken away are looked at, so that the rest stays as drawn.
        waiting = set()
        for number in dropped:
            waiting |= neighbours[number] & alive
        while waiting:
            number = min(waiting)
            waiting.discard(number)
            if number not in alive or number in anchored:
                continue
            touching = neighbours[number] & alive
            if elements[number].patch and touching:
                continue
            if all(second in neighbours[first] for first in touching for second in touching if first < second):
                alive.discard(number)
                waiting |= touching

        # Every kept wire must still reach a pin of the net.
        seen = set()
        for start in anchored & alive:
            stack = [start]
            while stack:
                number = stack.pop()
                if number in seen:
                    continue
                seen.add(number)
                stack.extend(neighbours[number] & alive)
        if alive - seen:
            fail(f"{net}: {len(alive - seen)} wire pieces join no pin after the cut")

        kept = [raw[number] for number in sorted(alive)]
        removed = len(elements) - len(kept)
        removed_total += removed
        done.add(net)
        say(f"{net}: {len(kept_pins)} pins kept, {len(pins[net]) - len(kept_pins)} left; "
            f"{removed} of {len(elements)} wire pieces cut, {len(kept)} kept")
        write_entry(output, head, kept)

    missing = set(pins) - done
    if missing:
        fail(f"{len(missing)} nets are not in the DEF: {' '.join(sorted(missing)[:5])}")
    with open(args.output, "w") as handle:
        handle.writelines(output)
    say(f"wrote {args.output}: {len(done)} nets cut back, {removed_total} wire pieces taken away")


if __name__ == "__main__":
    main()
