#!/usr/bin/env python3
# Metal stack check

import argparse
import re
import sys

import check_floorplan as floorplan

LAYER_MAP_ENTRY = re.compile(r"'(\w+) : (\d+)/(\d+)'")
DEF_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE"}


class Report(floorplan.Report):
    def result(self, name, ok, figure):
        word = "PASS" if ok else "FAIL"
        print(f"check_stack: {word}: {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_routed_def(path, lef):
    # Keep only the layer and via names of the signal nets, which hold most of a routed DEF.
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if match is None:
        raise floorplan.CheckError("the DEF has no NETS section")
    body = match.group(1)
    design = floorplan.read_def_text(text[:match.start(1)] + text[match.end(1):], lef)
    layers = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", body))
    vias = set(re.findall(r"\)\s+([A-Za-z_]\w*)", body)) - DEF_KEYWORDS
    for via in vias:
        if via not in design.vias and via not in lef.vias:
            raise floorplan.CheckError(f"via {via} in NETS is defined nowhere")
    design.wires = [{"net": "NETS", "layer": layer} for layer in sorted(layers)]
    design.wires += [{"net": "NETS", "via": via, "at": (0, 0)} for via in sorted(vias)]
    print(f"check_stack: signal nets use {' '.join(sorted(layers))} and {len(vias)} via types")
    return design


def gds_layers(lyt_path, names):
    # Take the GDS numbers of the layers from the kit's own layer map.
    text = open(lyt_path).read()
    found = {}
    for name, layer, datatype in LAYER_MAP_ENTRY.findall(text):
        found.setdefault(name, int(layer))
    missing = sorted(set(names) - set(found))
    if missing:
        raise floorplan.CheckError(f"{lyt_path} maps no {' '.join(missing)}")
    return {name: found[name] for name in names}


def check_gds(gds_path, lyt_path, report):
    import klayout.db as db

    forbidden = gds_layers(lyt_path, sorted(floorplan.FORBIDDEN_LAYERS))
    stack = gds_layers(lyt_path, [f"M{n}" for n in range(1, 8)] + [f"V{n}" for n in range(1, 7)])
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise floorplan.CheckError(f"the GDS has {len(tops)} top cells")
    top = tops[0]

    # Count the shapes of each layer, every datatype, as placed under the top cell.
    wanted = set(forbidden.values()) | set(stack.values())
    counts = {}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        if number not in wanted:
            continue
        shapes = layout.begin_shapes(top, index)
        while not shapes.at_end():
            counts[number] = counts.get(number, 0) + 1
            shapes.next()
    print(f"check_stack: read {gds_path}: top cell {top.name}, {layout.cells()} cells")

    bad = {name: counts.get(number, 0) for name, number in forbidden.items() if counts.get(number, 0)}
    figure = ", ".join(f"{counts.get(number, 0)} shapes on {name} ({number})" for name, number in forbidden.items())
    report.result("no shape on M8, M9, V7, V8 in the GDS", not bad, figure)

    empty = [name for name, number in stack.items() if not counts.get(number)]
    figure = ", ".join(f"{name} {counts.get(number, 0)}" for name, number in stack.items())
    report.result("shapes on every layer from M1 to M7 and V1 to V6 in the GDS", not empty,
                  figure + (f"; empty: {' '.join(empty)}" if empty else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a routed DEF and its GDS to the seven-layer stack.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the GDS layer numbers")
    args = parser.parse_args()

    report = Report()
    try:
        lef = floorplan.Lef()
        for path in args.lef:
            floorplan.read_lef(path, lef)
        print(f"check_stack: read {len(args.lef)} LEF files, {len(lef.macros)} masters")
        design = read_routed_def(args.def_file, lef)
        print(f"check_stack: read {args.def_file}: {len(design.components)} components,"
              f" {len(design.special_wires)} special wire pieces")
        outline = floorplan.Outline(design.die)
        floorplan.check_layers(design, lef, report)
        floorplan.check_strap_shares(design, lef, outline, report)
    except Exception as error:
        report.result("reading the DEF", False, f"{type(error).__name__}: {error}")
    try:
        check_gds(args.gds, args.lyt, report)
    except Exception as error:
        report.result("reading the GDS", False, f"{type(error).__name__}: {error}")
    print(f"check_stack: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
