#!/usr/bin/env python3
# Mask layer comparison of two GDS files

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
MASK_PURPOSES = {"", "drawing", "pin"}
ROUTING = re.compile(r"^(M([2-9]|\d{2,})|V([1-9]|\d{2,}))$", re.IGNORECASE)
MARKERS = ["BOUNDARY", "DIEAREA", "Die Area", "TEXT", "SRAMDRC"]
GEOMETRY = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


class CompareError(Exception):
    pass


def say(text):
    print(f"compare_layers: {text}", flush=True)


def split_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return text, ""


def parse_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer map {path}: {error}")


def read_layer_map(path):
    """Base name and purpose of each GDS layer and datatype, from a .lyp or a .lyt."""
    names = {}
    entries = []
    if path.endswith(".lyt"):
        root = parse_xml(path)
        properties = root.findtext("layer-properties_file")
        if properties:
            properties = os.path.join(os.path.dirname(os.path.abspath(path)), properties)
            if os.path.isfile(properties):
                names.update(read_layer_map(properties))
        for text in (element.text or "" for element in root.iter("layer-map")):
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
                base, _, purpose = name.partition(".")
                entries.append(((int(layer), int(datatype)), (base, purpose.lower())))
    else:
        root = parse_xml(path)
        for element in root.iter("properties"):
            match = re.match(r"\s*(\d+)/(\d+)@", element.findtext("source") or "")
            if match is None:
                continue
            text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").strip()
            if text:
                entries.append(((int(match.group(1)), int(match.group(2))), split_name(text)))

    # Keep the first name of a number, so that the layer properties win over the LEF/DEF map.
    for number, name in entries:
        names.setdefault(number, name)
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def label(name):
    base, purpose = name
    return f"{base} {purpose}" if purpose and purpose != "drawing" else base


def select_layers(patterns, names):
    """Layer numbers that the names select, by base name, full label or number."""
    chosen = set()
    for pattern in patterns:
        found = set()
        match = re.fullmatch(r"(\d+)/(\d+)", pattern)
        if match:
            found.add((int(match.group(1)), int(match.group(2))))
        for number, name in names.items():
            if pattern.lower() in (name[0].lower(), label(name).lower()):
                found.add(number)
        if not found:
            raise CompareError(f"the layer map has no layer {pattern}")
        chosen |= found
    return chosen


class Gds:
    def __init__(self, path, role):
        if not os.path.isfile(path):
            raise CompareError(f"cannot read {role} {path}: no such file")
        started = time.time()
        say(f"reading {role} {path}")
        self.path = path
        self.role = role
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CompareError(f"cannot read {role} {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            listed = " ".join(cell.name for cell in tops[:5])
            raise CompareError(f"{role} {path} has {len(tops)} top cells, not one: {listed}")
        self.top = tops[0]
        self.dbu = self.layout.dbu

        # Count a layer only when shapes of it are placed under the top cell, not in an unused cell.
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.layout.begin_shapes(self.top, index).at_end():
                self.layers[(info.layer, info.datatype)] = index
        if not self.layers:
            raise CompareError(f"{role} {path} has no shape under its top cell {self.top.name}")
        say(f"read {role} in {time.time() - started:.1f} s: top cell {self.top.name}, "
            f"{self.top.child_instances()} instances in it, {self.layout.cells()} cells, "
            f"{len(self.layers)} layers, dbu {self.dbu:g} um")

    def shapes(self, number, flags=None):
        iterator = self.layout.begin_shapes(self.top, self.layers[number])
        if flags is not None:
            iterator.shape_flags = flags
        return iterator

    def has_geometry(self, number):
        return number in self.layers and not self.shapes(number, GEOMETRY).at_end()

    def texts(self, number, dbu):
        """Each text of the layer as its string and position in the common grid."""
        found = collections.Counter()
        scale = self.dbu / dbu
        iterator = self.shapes(number, db.Shapes.STexts)
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, round(text.x * scale), round(text.y * scale))] += 1
            iterator.next()
        return found


def xor_layer(before, after, number, dbu, tile, threads):
    """Merged XOR of the layer's flattened geometry, tile by tile."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.input("a", before.shapes(number))
    processor.input("b", after.shapes(number))
    result = db.Region()
    processor.output("o", result)

    # Clip the output rather than the inputs, because _tile is nil when the shapes fit in one tile.
    processor.queue("_output(o, a ^ b, true)")
    processor.execute(f"XOR of {number[0]}/{number[1]}")

    # Join again what the tile borders cut apart, so that each differing region counts once.
    result.merge()
    return result


def largest(region, dbu):
    best = None
    for polygon in region.each():
        box = polygon.bbox()
        key = (polygon.area(), -box.left, -box.bottom)
        if best is None or key > best[0]:
            best = (key, box.center())
    return best[1].x * dbu, best[1].y * dbu


def write_table(path, rows):
    header = ["Layer", "GDS", "Kind", "Must be equal", "Result", "XOR (um2)", "Polygons", "Example (um)"]
    if path.endswith(".rst"):
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0] or '(none)'}")
            lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    else:
        lines = ["\t".join(header)] + ["\t".join(str(cell) for cell in row) for row in rows]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {path}")


def compare(args):
    # name the layers
    names = read_layer_map(args.layers)
    markers = {marker.lower() for marker in args.markers}
    if args.equal is None:
        equal = {number for number, name in names.items() if not ROUTING.match(name[0])}
        wanted = sorted({name[0] for number, name in names.items() if number in equal})
        say(f"must be equal, every layer below V1 and M1 in {args.layers}: {' '.join(wanted)}")
    else:
        equal = select_layers(args.equal, names)
        say(f"must be equal: {' '.join(args.equal)}")

    # read both files
    before = Gds(args.before, "before")
    after = Gds(args.after, "after")
    dbu = min(before.dbu, after.dbu)
    if before.dbu != after.dbu:
        say(f"the files have dbu {before.dbu:g} and {after.dbu:g} um, compared on {dbu:g} um")

    numbers = sorted(set(before.layers) | set(after.layers))
    say(f"{len(numbers)} layers in either file, tiles of {args.tile:g} um, {args.threads} threads")
    rows = []
    failed = []
    changed_masks = []
    masks = set()
    apart = []
    for count, number in enumerate(numbers, 1):
        started = time.time()
        name = names.get(number)
        title = f"{label(name) if name else '(not in the layer map)'} {number[0]}/{number[1]}"
        must = number in equal
        # classify the layer
        geometry = before.has_geometry(number) or after.has_geometry(number)
        if not geometry:
            kind = "text"
        elif name is None:
            kind = "other"
        elif name[0].lower() in markers or label(name).lower() in markers or name[1] not in MASK_PURPOSES:
            kind = "marker"
        else:
            kind = "mask"
            masks.add(name[0])
        row = [label(name) if name else "", f"{number[0]}/{number[1]}", kind,
               "" if kind == "text" else "yes" if must else "no"]
        say(f"[{count}/{len(numbers)}] {title}: {kind}")

        # Fail a layer that only one file has, whatever it holds.
        missing = [gds.role for gds in (before, after) if number not in gds.layers]
        if missing:
            present = after if missing[0] == "before" else before
            shapes = 0
            iterator = present.shapes(number)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            say(f"FAIL: {title}: only in {present.role}, {shapes} shapes")
            failed.append(title)
            rows.append(row + [f"only in {present.role}", "", "", ""])
            if kind == "mask":
                changed_masks.append(name[0])
            continue

        # compare texts apart
        if kind == "text":
            texts_before = before.texts(number, dbu)
            texts_after = after.texts(number, dbu)
            differ = (texts_before - texts_after) + (texts_after - texts_before)
            total = sum(texts_before.values())
            if differ:
                string, x, y = sorted(differ)[0]
                say(f"TEXT: {title}: differs, {sum(differ.values())} texts in one file only "
                    f"({total} before, {sum(texts_after.values())} after), e.g. '{string}' "
                    f"at ({x * dbu:.3f}, {y * dbu:.3f}) um ({time.time() - started:.1f} s)")
                rows.append(row + ["texts differ", "", sum(differ.values()), f"{x * dbu:.3f}, {y * dbu:.3f}"])
                apart.append(f"{title} (differs)")
            else:
                say(f"TEXT: {title}: equal, {total} texts ({time.time() - started:.1f} s)")
                rows.append(row + ["texts equal", "", "", ""])
                apart.append(f"{title} (equal)")
            continue

        # compare the merged geometry
        result = xor_layer(before, after, number, dbu, args.tile, args.threads)
        if result.is_empty():
            say(f"PASS: {title}: equal ({time.time() - started:.1f} s)")
            rows.append(row + ["equal", "", "", ""])
            if kind != "mask":
                apart.append(f"{title} (equal)")
            continue
        area = result.area() * dbu * dbu
        polygons = result.count()
        x, y = largest(result, dbu)
        figure = f"XOR {area:.4f} um2 in {polygons} polygons, largest at ({x:.3f}, {y:.3f}) um"
        if must:
            say(f"FAIL: {title}: must be equal, {figure} ({time.time() - started:.1f} s)")
            failed.append(title)
        else:
            say(f"CHANGED: {title}: {figure} ({time.time() - started:.1f} s)")
        rows.append(row + ["FAIL" if must else "changed", f"{area:.4f}", polygons, f"{x:.3f}, {y:.3f}"])
        if kind == "mask":
            changed_masks.append(name[0])
        else:
            apart.append(f"{title} (differs)")

    # summarize the masks
    changed = sorted(set(changed_masks), key=lambda base: changed_masks.index(base))
    say(f"not masks, not counted: {', '.join(apart) or 'none'}")
    say(f"changed masks: {' '.join(changed) or 'none'} ({len(changed)} of {len(masks)} masks)")
    if args.table:
        write_table(args.table, rows)
    if failed:
        say(f"result FAIL, {len(failed)} layers must be equal or are in one file only: {', '.join(failed)}")
        return 1
    say(f"result PASS, {len(changed)} masks changed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compares the masks of two GDS files layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="layer map, the kit's .lyp or .lyt")
    parser.add_argument("--equal", nargs="+", metavar="LAYER",
                        help="layers that must be equal, by name or number (default: every layer below V1, and M1)")
    parser.add_argument("--markers", nargs="+", default=MARKERS, help="named layers that are no masks")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size (um)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--table", help="result table, reStructuredText for .rst, otherwise TSV")
    args = parser.parse_args()
    if args.threads < 1 or args.tile <= 0:
        parser.error("--threads and --tile must be positive")
    started = time.time()
    try:
        status = compare(args)
    except (CompareError, RuntimeError, OSError) as error:
        say(f"ERROR: {error}")
        return 2
    say(f"took {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
