#!/usr/bin/env python3
# V1 marker origins
#
# Run with KLayout's Python ($PYTHON_EXE): drc_v1_origins.py LAYOUT.gds VIOLATIONS.txt [RULE]
# or drc_v1_origins.py LAYOUT.gds --grid

import collections
import sys

import klayout.db as db

V1 = (21, 0)


def origin(path):
    # classify a V1 cut by the cell that holds it
    if not path:
        return "top"
    name = path[0]
    if name.startswith("VIA_via1_"):
        return "grid via"
    if name.startswith("VIA_VIA12"):
        return "router via"
    if name.startswith("VIA"):
        return "via " + name
    return "cell " + name


def grid_ends(layout, top, v1):
    # The outer cuts of each grid via have M2 beyond them only where the grid's M2 goes on, so count
    # the other cuts that come within the rule's 30 nm of them, over the whole die.
    ends = []
    arrays = 0
    for inst in top.each_inst():
        if not inst.cell.name.startswith("VIA_via1_"):
            continue
        arrays += 1
        cuts = sorted((shape.dbbox().transformed(inst.dcplx_trans) for shape in inst.cell.each_shape(v1)),
                      key=lambda box: (box.left, box.bottom))
        ends += cuts[:1] + cuts[1:][-1:]
    print(f"v1 origins: {arrays} grid vias from M1 to M2, {len(ends)} end cuts")
    near = collections.Counter()
    for cut in ends:
        shapes = top.begin_shapes_rec_touching(v1, cut.enlarged(0.030, 0.030))
        while not shapes.at_end():
            other = shapes.shape().dbbox().transformed(shapes.dtrans())
            kind = origin([element.inst().cell.name for element in shapes.path()])
            dx = max(0.0, other.left - cut.right, cut.left - other.right)
            dy = max(0.0, other.bottom - cut.top, cut.bottom - other.top)
            if kind != "grid via" and (dx * dx + dy * dy) ** 0.5 < 0.030 - 1e-6:
                near[kind if not kind.startswith("cell ") else "cut inside a cell"] += 1
            shapes.next()
    print(f"v1 origins: {sum(near.values())} other V1 cuts within 30 nm of a grid via's end cut")
    for kind, count in near.most_common():
        print(f"  {count:5d}  {kind}")
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[2] == "--grid":
        layout = db.Layout()
        layout.read(sys.argv[1])
        print(f"v1 origins: read {sys.argv[1]}")
        return grid_ends(layout, layout.top_cell(), layout.layer(*V1))
    if len(sys.argv) not in (3, 4):
        print("usage: drc_v1_origins.py LAYOUT.gds VIOLATIONS.txt [RULE] | LAYOUT.gds --grid")
        return 2
    rule = sys.argv[3] if len(sys.argv) == 4 else "V1.S.3"

    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    v1 = layout.layer(*V1)
    print(f"v1 origins: read {sys.argv[1]}, top cell {top.name}")

    markers = []
    for number, line in enumerate(open(sys.argv[2]), 1):
        words = line.split()
        if len(words) != 5:
            raise SystemExit(f"v1 origins: line {number} of {sys.argv[2]} is not a rule and a box: {line!r}")
        if words[0] == rule:
            markers.append(tuple(map(float, words[1:])))
    print(f"v1 origins: {len(markers)} markers of {rule}")

    pairs = collections.Counter()
    masters = collections.Counter()
    for x1, y1, x2, y2 in markers:
        box = db.DBox(x1 - 0.001, y1 - 0.001, x2 + 0.001, y2 + 0.001)
        found = []
        shapes = top.begin_shapes_rec_touching(v1, box)
        while not shapes.at_end():
            cut = shapes.shape().dbbox().transformed(shapes.dtrans())
            found.append((origin([element.inst().cell.name for element in shapes.path()]), cut))
            shapes.next()
        if len(found) < 2:
            raise SystemExit(f"v1 origins: marker at ({x1}, {y1}) touches {len(found)} V1 cuts")
        pairs[" + ".join(sorted(kind for kind, _ in found))] += 1

        # name the cells under the router's cuts, whose pins they reach
        for kind, cut in found:
            if kind == "router via":
                under = sorted({inst.cell.name for inst in top.each_overlapping_inst(cut)
                                if not inst.cell.name.startswith(("VIA", "FILL"))})
                masters["router via on " + "/".join(under)] += 1
            elif kind.startswith("cell "):
                masters["cut inside " + kind[5:]] += 1

    print("v1 origins: markers by the cuts that they join")
    for kind, count in pairs.most_common():
        print(f"  {count:5d}  {kind}")
    print("v1 origins: cuts by master")
    for kind, count in masters.most_common():
        print(f"  {count:5d}  {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
