#!/usr/bin/env python3
# Bad GDS for the mask layer comparison

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copies a GDS with one standard cell moved.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--master", default=r"^INVx1_ASAP7_75t_SL$", help="cells that may be moved (regular expression)")
    parser.add_argument("--shift", type=float, default=0.054, help="move in x (um), one placement site by default")
    args = parser.parse_args()

    print(f"layers_bad_gds: reading {args.input}", flush=True)
    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layers_bad_gds: {args.input} has {len(tops)} top cells")
    top = tops[0]
    print(f"layers_bad_gds: top cell {top.name}, {top.child_instances()} instances in it", flush=True)

    # Take the instance of a matching cell nearest to the middle of the layout.
    master = re.compile(args.master)
    masters = {cell.cell_index() for cell in layout.each_cell() if master.search(cell.name)}
    middle = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        if instance.cell_index not in masters or instance.is_regular_array():
            continue
        place = instance.trans.disp
        key = ((place.x - middle.x) ** 2 + (place.y - middle.y) ** 2, place.x, place.y)
        if chosen is None or key < chosen[0]:
            chosen = (key, instance)
    if chosen is None:
        sys.exit(f"layers_bad_gds: no instance of a cell matching {args.master} in {top.name}")
    instance = chosen[1]

    # Name the instance by the DEF name that the GDS keeps as property 1, where there is one.
    name = instance.property(1) or "(no name)"
    before = instance.dbbox().center()
    shift = round(args.shift / layout.dbu)
    instance = top.transform(instance, db.Trans(shift, 0))
    after = instance.dbbox().center()
    print(f"layers_bad_gds: moved {name} ({instance.cell.name}) by {shift * layout.dbu:.3f} um in x, "
          f"centre ({before.x:.3f}, {before.y:.3f}) um to ({after.x:.3f}, {after.y:.3f}) um")

    print(f"layers_bad_gds: writing {args.output}", flush=True)
    layout.write(args.output)
    print(f"layers_bad_gds: wrote {args.output}")


if __name__ == "__main__":
    main()
