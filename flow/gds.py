#!/usr/bin/env python3
# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the kit cells' GDS into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the seven-layer stack")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the kit's cells")
    parser.add_argument("--allow-empty", default="^(fakeram|fakeregfile)", help="cells that may have no GDS")
    args = parser.parse_args()

    # Give the reader every LEF by its full path, because the technology's own paths count from the
    # DEF's folder and a DEF read from anywhere else would lose its vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    print(f"gds: {len(args.lef)} LEF files, layer map of {args.lyt}")

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {args.def_file} gave {len(tops)} top cells")
    top = tops[0]
    prefix = options.lefdef_config.via_cellname_prefix
    used = {layout.cell(index).name for index in top.each_child_cell()}
    used = {name for name in used if not name.startswith(prefix)}
    print(f"gds: read {args.def_file}: top cell {top.name}, {top.child_instances()} instances of {len(used)} cells")

    # Put the kit's layouts in place of the cells that the DEF reader built from LEF.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        names = {cell.name for cell in cells.each_cell()}
        drawn |= names & used
        layout.read(path, merge)
        print(f"gds: merged {path}: {len(names & used)} of its {len(names)} cells are used")

    allowed = re.compile(args.allow_empty)
    missing = sorted(name for name in used - drawn if not allowed.search(name))
    empty = sorted(name for name in used - drawn if allowed.search(name))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    print(f"gds: left as abstracts without layout: {' '.join(empty) or 'none'}")

    # The design's own vias must have come through from the DEF. The cells draw nothing above V1.
    text = open(os.path.abspath(args.lyt)).read()
    numbers = dict(re.findall(r"'(V\d) : (\d+)/0'", text))
    vias = 0
    for name in [f"V{n}" for n in range(2, 7)]:
        index = layout.find_layer(int(numbers[name]), 0)
        if index is not None:
            shapes = layout.begin_shapes(top, index)
            while not shapes.at_end():
                vias += 1
                shapes.next()
    print(f"gds: {vias} via shapes on V2 to V6")
    if vias == 0:
        sys.exit("gds: no vias on V2 to V6, so the DEF's vias were lost")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.add_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"gds: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
