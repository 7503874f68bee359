#!/usr/bin/env python3
"""Seven-layer technology check"""

import argparse
import os
import re
import sys

REMOVED = ("M8", "M9", "V7", "V8")
REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

FILES = ("lef/asap7_tech_1x_201209.lef", "KLayout/asap7.lyt", "KLayout/asap7.lyp",
         "rcx_patterns.rules", "setRC.tcl", "openRoad/make_tracks.tcl")


# Units of each format: whole blocks where the format has them, single lines elsewhere
def lef_units(lines):
    units = []
    index = 0
    while index < len(lines):
        opening = re.match(r"(LAYER|VIA|VIARULE|SITE|NONDEFAULTRULE) (\S+)", lines[index])
        if opening:
            end = index
            while end < len(lines) and lines[end].rstrip() != f"END {opening.group(2)}":
                end += 1
            units.append("".join(lines[index:end + 1]))
            index = end + 1
        else:
            units.append(lines[index])
            index += 1
    return units


def lyp_units(lines):
    units = []
    index = 0
    while index < len(lines):
        if lines[index].strip() == "<properties>":
            end = index
            while end < len(lines) and lines[end].strip() != "</properties>":
                end += 1
            units.append("".join(lines[index:end + 1]))
            index = end + 1
        else:
            units.append(lines[index])
            index += 1
    return units


def rules_units(lines):
    units = []
    index = 0
    while index < len(lines):
        if lines[index].startswith("Metal "):
            end = index + 1
            while end < len(lines) and not lines[end].startswith(("Metal ", "END DensityModel")):
                end += 1
            units.append("".join(lines[index:end]))
            index = end
        else:
            units.append(lines[index])
            index += 1
    return units


def line_units(lines):
    return list(lines)


def routing_levels(lef_text):
    levels = []
    for unit in lef_units(lef_text.splitlines(keepends=True)):
        opening = re.match(r"LAYER (\S+)", unit)
        if opening and re.search(r"^\s*TYPE ROUTING\s*;", unit, re.M):
            levels.append(opening.group(1))
    return levels


def layer_map(line):
    found = re.search(r"layer_map\((.*)\)", line)
    return found.group(1).split(";") if found and found.group(1) else None


def main():
    parser = argparse.ArgumentParser(description="Hold a derived seven-layer technology to the installed kit.")
    parser.add_argument("platform", help="the installed ASAP7 platform")
    parser.add_argument("derived", help="the folder that make_tech7.py wrote")
    options = parser.parse_args()
    faults = []

    def read(folder, name):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{path}: missing")
            return None
        with open(path, encoding="utf-8", newline="") as handle:
            return handle.read()

    sources = {name: read(options.platform, name) for name in FILES}
    derived = {name: read(options.derived, name) for name in FILES}
    if faults:
        print("\n".join(f"check_tech7: {fault}" for fault in faults))
        print("check_tech7: FAIL")
        return 1

    old_levels = routing_levels(sources[FILES[0]])
    layer_order = re.findall(r"^LAYER (\S+)", sources[FILES[0]], re.M)
    stranded = layer_order[max(layer_order.index(layer) for layer in REMOVED if layer in layer_order) + 1:] \
        if set(REMOVED) <= set(layer_order) else []
    lef_gone = "|".join(list(REMOVED) + stranded)
    top = min(old_levels.index(layer) for layer in ("M8", "M9")) if "M8" in old_levels else 0
    gds_numbers = set()
    for entry in layer_map(next(line for line in sources["KLayout/asap7.lyt"].splitlines() if "layer_map('" in line)) or []:
        parts = re.match(r"'([A-Za-z0-9_]+)[.A-Z]* : (\d+)/", entry)
        if parts and parts.group(1) in REMOVED:
            gds_numbers.add(parts.group(2))

    def droppable(name, unit):
        if name.endswith(".lef"):
            head = unit.split(None, 2)
            return len(head) >= 2 and head[0] in ("LAYER", "VIA", "VIARULE") and (
                head[1] in REMOVED or head[1] in stranded or re.search(r"^\s*LAYER (" + lef_gone + r") ;", unit, re.M))
        if name.endswith(".lyp"):
            label = re.search(r"<name>(.*?)</name>", unit)
            return unit.strip().startswith("<properties>") and label and REMOVED_WORD.search(label.group(1))
        if name.endswith(".lyt"):
            return re.fullmatch(r"\s*<(connection|symbols)>.*</\1>\s*", unit) and REMOVED_WORD.search(unit)
        if name.endswith(".rules"):
            return unit.startswith("Metal ") and any(int(word) > top for word in unit.split("\n")[0].split() if word.isdigit())
        if name.endswith(".tcl"):
            return re.search(r"\b(" + lef_gone + r")\b", unit)
        return REMOVED_WORD.search(unit)

    def changed_in_place(name, old, new):
        if name.endswith(".rules"):
            return old.startswith("LayerCount ") and new.strip() == f"LayerCount {top}"
        if name.endswith(".lyt"):
            old_map, new_map = layer_map(old), layer_map(new)
            if old_map is None or new_map is None:
                return False
            kept = [entry for entry in old_map if not REMOVED_WORD.search(entry.split(":")[0])]
            return kept == new_map and old.replace(";".join(old_map), ";".join(kept)) == new
        return False

    splitters = {".lef": lef_units, ".lyp": lyp_units, ".rules": rules_units}
    for name in FILES:
        split = splitters.get(os.path.splitext(name)[1], line_units)
        old_units = split(sources[name].splitlines(keepends=True))
        new_units = split(derived[name].splitlines(keepends=True))
        dropped = 0
        position = 0
        for unit in old_units:
            if position < len(new_units) and new_units[position] == unit:
                position += 1
            elif position < len(new_units) and changed_in_place(name, unit, new_units[position]):
                print(f"check_tech7: {name}: changed as expected: {new_units[position].strip()[:60]}")
                position += 1
            elif droppable(name, unit):
                dropped += 1
            else:
                faults.append(f"{name}: differs from the kit at: {(unit.strip().splitlines() or ['(blank line)'])[0][:80]}")
                break
        if position < len(new_units) and not faults:
            faults.append(f"{name}: has text that the kit lacks: {new_units[position].strip()[:80]}")

        for number, line in enumerate(derived[name].splitlines(), 1):
            if (name.endswith(".lef") or name.endswith(".tcl")) and stranded and re.search(r"\b(" + "|".join(stranded) + r")\b", line):
                faults.append(f"{name}: line {number} still names a layer over the removed ones: {line.strip()[:60]}")
            if REMOVED_WORD.search(line):
                faults.append(f"{name}: line {number} still names {REMOVED_WORD.search(line).group(0)}")
            if gds_numbers and re.search(r"(<source>|')(" + "|".join(sorted(gds_numbers)) + r")/\d+", line):
                faults.append(f"{name}: line {number} still holds a removed GDS layer: {line.strip()[:60]}")
            if name.endswith(".rules") and line.startswith("Metal ") and any(int(w) > top for w in line.split() if w.isdigit()):
                faults.append(f"{name}: line {number} still names a level over {top}: {line}")
        if dropped == 0:
            faults.append(f"{name}: nothing was removed")
        print(f"check_tech7: {name}: {dropped} units removed, {len(new_units)} kept")

    if top != 7:
        faults.append(f"the kit's routing layers {' '.join(old_levels)} do not put M8 at level 8")
    if faults:
        print("\n".join(f"check_tech7: {fault}" for fault in faults))
        print("check_tech7: FAIL")
        return 1
    print("check_tech7: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
