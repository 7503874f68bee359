#!/usr/bin/env python3
# L-shaped block abstract

import argparse
import re
import sys

OVERLAP_LAYER = "OVERLAP"
METAL = re.compile(r"^M(\d+)$")
TOP_METAL = 7


class AbstractError(Exception):
    pass


def read_die(def_path):
    units = None
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise AbstractError(f"{def_path}: DIEAREA before UNITS")
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return units, points
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise AbstractError(f"{def_path}: no DIEAREA ahead of the components")


# rectangles of a rectilinear polygon, one band per pair of vertex heights
def polygon_rects(points):
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    if len(edges) * 2 != len(points):
        raise AbstractError("the die is not rectilinear")
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) <= low and max(a[1], b[1]) >= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def subtract(spans, cuts):
    result = []
    for low, high in spans:
        for cut_low, cut_high in cuts:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
        if low < high:
            result.append((low, high))
    return result


# Cover the region less the holes with rectangles, by strips across the first axis.
def strip_cover(region, holes):
    cuts = sorted({r[0] for r in region} | {r[2] for r in region} | {h[0] for h in holes} | {h[2] for h in holes})
    rects = []
    open_spans = {}
    for left, right in zip(cuts, cuts[1:]):
        spans = merge([(r[1], r[3]) for r in region if r[0] <= left and r[2] >= right])
        spans = subtract(spans, merge([(h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right]))
        for span in list(open_spans):
            if span not in spans:
                rects.append((open_spans.pop(span), span[0], left, span[1]))
        for span in spans:
            open_spans.setdefault(span, left)
    for span, start in open_spans.items():
        rects.append((start, span[0], cuts[-1], span[1]))
    return rects


def cover(region, holes):
    across = strip_cover(region, holes)
    flip = lambda box: (box[1], box[0], box[3], box[2])
    along = [flip(box) for box in strip_cover([flip(r) for r in region], [flip(h) for h in holes])]
    return across if len(across) <= len(along) else along


def inside(box, region):
    return not strip_cover([box], region)


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def read_raw(path, units):
    lines = open(path).read().splitlines()
    head, pins, tail = [], {}, []
    obs_layers = []
    i = 0
    part = "head"
    pin = layer = None
    while i < len(lines):
        line = lines[i]
        words = line.replace(";", " ").split()
        if part == "head":
            if words[:1] == ["PIN"]:
                part = "pins"
                continue
            if words[:1] == ["OBS"]:
                part = "obs"
                i += 1
                continue
            head.append(line)
        elif part == "pins":
            if words[:1] == ["PIN"] and pin is None:
                pin = words[1]
                pins[pin] = {"lines": [line], "shapes": []}
            elif pin is not None:
                pins[pin]["lines"].append(line)
                if words[:2] == ["END", pin]:
                    pin = layer = None
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    box = tuple(round(float(value) * units) for value in words[1:5])
                    pins[pin]["shapes"].append((layer, box))
                elif words[:1] not in (["DIRECTION"], ["USE"], ["PORT"], ["END"], ["SHAPE"]):
                    raise AbstractError(f"{path}: line {i + 1}: unexpected in pin {pin}: {line.strip()}")
            elif words[:1] == ["OBS"]:
                part = "obs"
            elif words:
                raise AbstractError(f"{path}: line {i + 1}: unexpected between pins: {line.strip()}")
        elif part == "obs":
            if words[:1] == ["END"] and len(words) == 1:
                part = "tail"
            elif words[:1] == ["LAYER"]:
                obs_layers.append(words[1])
            elif words[:1] not in (["RECT"], ["POLYGON"]):
                raise AbstractError(f"{path}: line {i + 1}: unexpected in OBS: {line.strip()}")
        else:
            tail.append(line)
        i += 1
    if part != "tail" or not pins:
        raise AbstractError(f"{path}: no pins or no closed OBS section")
    return head, pins, obs_layers, tail


def main():
    parser = argparse.ArgumentParser(description="Gives a block abstract the L outline of its DEF.")
    parser.add_argument("raw_lef", help="abstract written by the layout tool")
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("out_lef")
    args = parser.parse_args()

    try:
        units, die = read_die(args.def_file)
        region = polygon_rects(die)
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        box = (min(xs), min(ys), max(xs), max(ys))
        print(f"abstract_lef: die of {len(die)} corners, {len(region)} rectangles, box "
              f"{microns(box[2] - box[0], units)} by {microns(box[3] - box[1], units)} um")

        head, pins, obs_layers, tail = read_raw(args.raw_lef, units)
        size = [line for line in head if line.split()[:1] == ["SIZE"]]
        if len(size) != 1 or size[0].split()[1:4] != [microns(box[2] - box[0], units), "BY",
                                                        microns(box[3] - box[1], units)]:
            raise AbstractError(f"SIZE of the abstract does not match the die box: {size}")

        metals = [layer for layer in obs_layers if METAL.match(layer)]
        high = [layer for layer in metals if int(METAL.match(layer).group(1)) > TOP_METAL]
        if high or not metals:
            raise AbstractError(f"obstructed metal layers {metals} are not within M1 to M{TOP_METAL}")

        shapes_by_layer = {}
        for name, pin in pins.items():
            for layer, shape in pin["shapes"]:
                if not METAL.match(layer) or int(METAL.match(layer).group(1)) > TOP_METAL:
                    raise AbstractError(f"pin {name} has a shape on {layer}")
                if not inside(shape, region):
                    raise AbstractError(f"pin {name} has a shape outside the L on {layer}: {shape}")
                shapes_by_layer.setdefault(layer, []).append(shape)
        print(f"abstract_lef: {len(pins)} pins, shapes by layer: "
              + ", ".join(f"{layer} {len(shapes)}" for layer, shapes in sorted(shapes_by_layer.items())))
        print(f"abstract_lef: dropped the obstructions on {', '.join(l for l in obs_layers if l not in metals)}")
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print(f"abstract_lef: FAIL: {error}")
        return 1

    # Obstruct each metal over the L with the pins cut out, and give the L itself on the overlap layer.
    # The overlap layer comes last, because a reader whose technology lacks it drops the rest of OBS.
    out = [line for line in head]
    out.insert(1, "# L outline and obstructions by scripts/abstract_lef.py")
    for pin in pins.values():
        out.extend(pin["lines"])
    out.append("  OBS")
    for layer in metals:
        rects = cover(region, shapes_by_layer.get(layer, []))
        out.append(f"    LAYER {layer} ;")
        for rect in rects:
            out.append("      RECT " + " ".join(microns(value, units) for value in rect) + " ;")
        print(f"abstract_lef: {layer}: {len(rects)} obstruction rectangles around "
              f"{len(shapes_by_layer.get(layer, []))} pin shapes")
    out.append(f"    LAYER {OVERLAP_LAYER} ;")
    out.append("      POLYGON " + " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in die) + " ;")
    out.append("  END")
    out.extend(tail)
    with open(args.out_lef, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"abstract_lef: wrote {args.out_lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
