#!/usr/bin/env python3
"""Seven-layer ASAP7 technology"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

REMOVED = ("M8", "M9", "V7", "V8")
REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LAYER_TECH = "KLayout/asap7.lyt"
LAYER_PROPERTIES = "KLayout/asap7.lyp"
RC_RULES = "rcx_patterns.rules"
WIRE_RC = "setRC.tcl"
TRACKS = "openRoad/make_tracks.tcl"


class TechError(Exception):
    pass


def read_text(platform, name):
    path = os.path.join(platform, name)
    if not os.path.isfile(path):
        raise TechError(f"{path}: missing")
    with open(path, encoding="utf-8", newline="") as handle:
        return handle.read()


def cut_lines(lines, spans):
    dropped = set()
    for first, last in spans:
        dropped.update(range(first, last + 1))
    return "".join(line for number, line in enumerate(lines) if number not in dropped)


def check_clean(name, text, pattern=REMOVED_WORD):
    for number, line in enumerate(text.splitlines(), 1):
        found = pattern.search(line)
        if found:
            raise TechError(f"{name}: line {number} still names {found.group(0)} after the cut: {line.strip()}")


# LEF tokens with line numbers; strings stay whole, comments go
def lef_tokens(text, name):
    tokens = []
    position = 0
    line = 0
    size = len(text)
    while position < size:
        char = text[position]
        if char == "\n":
            line += 1
            position += 1
        elif char.isspace():
            position += 1
        elif char == "#":
            end = text.find("\n", position)
            position = size if end < 0 else end
        elif char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise TechError(f"{name}: string opened at line {line + 1} is not closed")
            tokens.append(("string", text[position + 1:end], line))
            line += text.count("\n", position, end)
            position = end + 1
        else:
            end = position
            while end < size and not text[end].isspace() and text[end] not in '#"':
                end += 1
            tokens.append(("word", text[position:end], line))
            position = end
    return tokens


STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
              "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN", "FIXEDMASK"}
SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}


# Split a technology LEF into its top-level statements and blocks
def lef_blocks(text, name):
    tokens = lef_tokens(text, name)
    blocks = []
    index = 0
    while index < len(tokens):
        kind, word, line = tokens[index]
        if kind != "word":
            raise TechError(f"{name}: line {line + 1}: a string where a statement should start")
        if word in STATEMENTS:
            end = index
            while end < len(tokens) and tokens[end][1] != ";":
                end += 1
            if end == len(tokens):
                raise TechError(f"{name}: {word} at line {line + 1} has no ';'")
            blocks.append({"kind": word, "name": None, "first": line, "last": tokens[end][2], "body": tokens[index:end + 1]})
            index = end + 1
            continue
        if word in SECTIONS or word in NAMED_BLOCKS:
            if word in SECTIONS:
                label = word
                start = index + 1
            else:
                if index + 1 >= len(tokens):
                    raise TechError(f"{name}: {word} at line {line + 1} has no name")
                label = tokens[index + 1][1]
                start = index + 2
            end = start
            while end + 1 < len(tokens) and not (tokens[end][1] == "END" and tokens[end + 1][1] == label):
                end += 1
            if end + 1 >= len(tokens):
                raise TechError(f"{name}: {word} {label} opened at line {line + 1} has no END {label}")
            blocks.append({"kind": word, "name": label, "first": line, "last": tokens[end + 1][2],
                           "body": tokens[start:end]})
            index = end + 2
            continue
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1][1] == "LIBRARY":
            if index + 2 != len(tokens):
                raise TechError(f"{name}: text after END LIBRARY at line {tokens[index + 2][2] + 1}")
            blocks.append({"kind": "END", "name": "LIBRARY", "first": line, "last": tokens[index + 1][2], "body": []})
            break
        raise TechError(f"{name}: line {line + 1}: unparsed statement '{word}'")
    if not blocks or blocks[-1]["kind"] != "END":
        raise TechError(f"{name}: no END LIBRARY")
    return blocks


def layers_named(block):
    body = block["body"]
    return {body[i + 1][1] for i in range(len(body) - 1) if body[i][0] == "word" and body[i][1] == "LAYER"}


def routing_layers(blocks):
    found = []
    for block in blocks:
        if block["kind"] != "LAYER":
            continue
        words = [token[1] for token in block["body"]]
        for i in range(len(words) - 1):
            if words[i] == "TYPE":
                if words[i + 1] == "ROUTING":
                    found.append(block["name"])
                break
    return found


# Technology LEF: drop the four layers and every via and via rule built on them
def derive_lef(text, name, report):
    blocks = lef_blocks(text, name)
    layers = {block["name"] for block in blocks if block["kind"] == "LAYER"}
    missing = [layer for layer in REMOVED if layer not in layers]
    if missing:
        raise TechError(f"{name}: has no LAYER {', '.join(missing)}, so it is not the nine-layer kit")

    # Layers stacked over the removed ones (V9 and Pad) go too. Kept, they would
    # follow M7 in the stack, and tools would read V9 as a cut from M7 to Pad.
    order = [block["name"] for block in blocks if block["kind"] == "LAYER"]
    stranded = set(order[max(order.index(layer) for layer in REMOVED) + 1:])
    gone = set(REMOVED) | stranded

    lines = text.splitlines(keepends=True)
    spans = []
    for block in blocks:
        named = layers_named(block)
        if block["kind"] == "LAYER" and block["name"] in REMOVED:
            reason = ""
        elif block["kind"] == "LAYER" and block["name"] in stranded:
            reason = " (lies over the removed layers)"
        elif block["kind"] in ("VIA", "VIARULE") and named & gone:
            reason = f" (uses {' '.join(sorted(named & gone))})"
        elif named & gone:
            raise TechError(f"{name}: {block['kind']} {block['name']} at line {block['first'] + 1} uses a removed layer, which this script does not handle")
        else:
            continue
        opening = lines[block["first"]].split("#")[0].split()
        closing = lines[block["last"]].split("#")[0].split()
        if opening[:2] != [block["kind"], block["name"]] or closing != ["END", block["name"]]:
            raise TechError(f"{name}: {block['kind']} {block['name']} does not fill whole lines, so it cannot be cut out")
        spans.append((block["first"], block["last"]))
        report.append(f"{name}: removed {block['kind']} {block['name']}{reason}, lines {block['first'] + 1}-{block['last'] + 1}")

    result = cut_lines(lines, spans)
    check_clean(name, result)
    if stranded:
        check_clean(name, result, re.compile(r"\b(" + "|".join(sorted(stranded)) + r")\b"))
    old_routing = routing_layers(blocks)
    new_routing = routing_layers(lef_blocks(result, name))
    return result, old_routing, new_routing, gone


LAYER_MAP = re.compile(r"(<layer-map>layer_map\()(.*)(\)</layer-map>)")
ENTRY = re.compile(r"'([A-Za-z0-9_]+)(\.[A-Za-z0-9_]+)? : (\d+)/(\d+)'")


# KLayout technology: layer map entries, connections and symbols of the four layers
def derive_lyt(text, name, report):
    try:
        ElementTree.fromstring(text)
    except ElementTree.ParseError as error:
        raise TechError(f"{name}: not well-formed XML ({error})")

    numbers = set()
    kept = []
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        body = line.strip()
        match = LAYER_MAP.search(line)
        if match and match.group(2):
            entries = match.group(2).split(";")
            parsed = [ENTRY.fullmatch(entry) for entry in entries]
            if not all(parsed):
                bad = entries[parsed.index(None)]
                raise TechError(f"{name}: line {number}: unparsed layer map entry {bad}")
            keep = [entry for entry, parts in zip(entries, parsed) if parts.group(1) not in REMOVED]
            gone = [entry for entry, parts in zip(entries, parsed) if parts.group(1) in REMOVED]
            numbers.update(int(parts.group(3)) for parts in parsed if parts.group(1) in REMOVED)
            if gone:
                line = line[:match.start(2)] + ";".join(keep) + line[match.end(2):]
                report.append(f"{name}: line {number}: removed layer map entries {' '.join(gone)}")
            kept.append(line)
            continue
        element = re.fullmatch(r"<(connection|symbols)>(.*)</\1>", body)
        if element and REMOVED_WORD.search(element.group(2)):
            report.append(f"{name}: line {number}: removed {body}")
            continue
        kept.append(line)

    if not numbers:
        raise TechError(f"{name}: no layer map names {' '.join(REMOVED)}")
    result = "".join(kept)
    check_clean(name, result)
    check_clean(name, result, re.compile(r"'(" + "|".join(str(n) for n in sorted(numbers)) + r")/\d+'"))
    return result, numbers


# KLayout layer properties: one element for each drawn purpose of the four layers
def derive_lyp(text, name, numbers, report):
    try:
        ElementTree.fromstring(text)
    except ElementTree.ParseError as error:
        raise TechError(f"{name}: not well-formed XML ({error})")

    lines = text.splitlines(keepends=True)
    spans = []
    start = None
    for number, line in enumerate(lines):
        body = line.strip()
        if body == "<properties>":
            if start is not None:
                raise TechError(f"{name}: nested properties at line {number + 1}, which this script does not handle")
            start = number
        elif body == "</properties>":
            if start is None:
                raise TechError(f"{name}: line {number + 1}: </properties> without its start")
            element = "".join(lines[start:number + 1])
            label = re.search(r"<name>(.*?)</name>", element)
            source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", element)
            by_name = bool(label and REMOVED_WORD.search(label.group(1)))
            by_number = bool(source and int(source.group(1)) in numbers)
            if by_name != by_number:
                raise TechError(f"{name}: lines {start + 1}-{number + 1}: name and source disagree on a removed layer")
            if by_name:
                spans.append((start, number))
                report.append(f"{name}: removed '{' '.join(label.group(1).split())}', lines {start + 1}-{number + 1}")
            start = None
    if start is not None:
        raise TechError(f"{name}: properties at line {start + 1} is not closed")
    if not spans:
        raise TechError(f"{name}: no properties of {' '.join(REMOVED)}")

    result = cut_lines(lines, spans)
    check_clean(name, result)
    check_clean(name, result, re.compile(r"<source>(" + "|".join(str(n) for n in sorted(numbers)) + r")/"))
    return result


RULE_LINE = re.compile(
    r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d.\s]+|DensityModel \d+"
    r"|Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)( \d+)?( UNDER \d+)?|WIDTH Table \d+ entries:[\d.\s]*"
    r"|DIST count \d+ width [\d.]+|[-\d.e+\s]+|END DIST|END DensityModel \d+|")


# Extraction rules: tables are read by position up to LayerCount, so every table over the new top goes
def derive_rules(text, name, old_routing, new_routing, report):
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines, 1):
        if not RULE_LINE.fullmatch(line.strip()):
            raise TechError(f"{name}: line {number}: unparsed line: {line.strip()}")

    counts = [re.fullmatch(r"LayerCount (\d+)", line.strip()) for line in lines]
    counts = [(number, int(match.group(1))) for number, match in enumerate(counts) if match]
    if len(counts) != 1:
        raise TechError(f"{name}: needs exactly one LayerCount line, has {len(counts)}")
    count_line, layer_count = counts[0]
    if layer_count != len(old_routing):
        raise TechError(f"{name}: LayerCount {layer_count} does not match the {len(old_routing)} routing layers of the LEF")

    levels = {layer: level for level, layer in enumerate(old_routing, 1)}
    removed_levels = sorted(levels[layer] for layer in REMOVED if layer in levels)
    top = removed_levels[0] - 1
    if new_routing[:top] != old_routing[:top]:
        raise TechError(f"{name}: the routing layers under {old_routing[top]} changed, so the tables cannot be kept by level")

    spans = []
    dropped = {}
    start = None
    for number, line in enumerate(lines + ["Metal 0 END\n"]):
        if start is not None and (line.startswith("Metal ") or line.startswith("END DensityModel")):
            header = lines[start].split()
            used = [int(header[1])] + [int(word) for word in header[3:] if word.isdigit()]
            if max(used) > top:
                spans.append((start, number - 1))
                key = max(used)
                dropped[key] = dropped.get(key, 0) + 1
            start = None
        if line.startswith("Metal ") and number < len(lines):
            start = number

    for level in sorted(dropped):
        layer = old_routing[level - 1]
        why = "" if layer in REMOVED else f" ({layer} lies over the removed layers, so the reader can no longer place its tables)"
        report.append(f"{name}: removed {dropped[level]} tables whose highest level is {level}, {layer}{why}")

    lines[count_line] = lines[count_line].replace(str(layer_count), str(top))
    report.append(f"{name}: line {count_line + 1}: LayerCount {layer_count} -> {top}")
    result = cut_lines(lines, spans)
    for number, line in enumerate(result.splitlines(), 1):
        if line.startswith("Metal ") and any(int(word) > top for word in line.split() if word.isdigit()):
            raise TechError(f"{name}: line {number} still names a level over {top}: {line}")
    return result


# Tcl command files: one command a line, and lines that name a removed layer go
def derive_commands(text, name, commands, report, pattern=REMOVED_WORD):
    kept = []
    removed = 0
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        body = line.strip()
        if not body or body.startswith("#"):
            kept.append(line)
            continue
        words = body.split()
        if words[0] not in commands or body.endswith("\\"):
            raise TechError(f"{name}: line {number}: unparsed line: {body}")
        if pattern.search(body):
            report.append(f"{name}: line {number}: removed {body}")
            removed += 1
            continue
        kept.append(line)
    result = "".join(kept)
    check_clean(name, result, pattern)
    return result, removed


# Cell and macro LEFs are used as installed, which holds only while none reaches a removed layer
def check_library_lefs(platform, report):
    folder = os.path.join(platform, "lef")
    names = sorted(entry for entry in os.listdir(folder) if entry.endswith(".lef") and f"lef/{entry}" != TECH_LEF)
    if not names:
        raise TechError(f"{folder}: no cell or macro LEF")
    used = set()
    for entry in names:
        tokens = lef_tokens(read_text(platform, f"lef/{entry}"), entry)
        words = [token[1] for token in tokens if token[0] == "word"]
        named = {words[i + 1] for i in range(len(words) - 1) if words[i] == "LAYER"}
        if named & set(REMOVED):
            raise TechError(f"lef/{entry}: has shapes on {' '.join(sorted(named & set(REMOVED)))}, so it needs a seven-layer copy too")
        used |= named
    report.append(f"lef/: {len(names)} cell and macro LEFs use only {' '.join(sorted(used))}, and stay as installed")


# Cell GDS: LAYER records (type 0x0d) of every shape
def check_cell_gds(platform, numbers, report):
    folder = os.path.join(platform, "gds")
    names = sorted(entry for entry in os.listdir(folder) if entry.endswith(".gds")) if os.path.isdir(folder) else []
    if not names:
        raise TechError(f"{folder}: no cell GDS")
    for entry in names:
        with open(os.path.join(folder, entry), "rb") as handle:
            data = handle.read()
        position = 0
        found = set()
        while position + 4 <= len(data):
            length = int.from_bytes(data[position:position + 2], "big")
            if length == 0 and data[position] == 0:
                break
            if length < 4 or position + length > len(data):
                raise TechError(f"gds/{entry}: broken record at byte {position}")
            if data[position + 2] == 0x0D:
                found.add(int.from_bytes(data[position + 4:position + 6], "big"))
            position += length
        if found & numbers:
            raise TechError(f"gds/{entry}: has shapes on GDS layers {sorted(found & numbers)}")
    report.append(f"gds/: {len(names)} cell GDS files draw nothing on GDS layers {' '.join(str(n) for n in sorted(numbers))}")


def main():
    parser = argparse.ArgumentParser(description="Derive the seven-layer technology from the installed ASAP7 platform.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("output", help="folder for the derived files")
    options = parser.parse_args()
    platform = options.platform
    output = options.output
    if os.path.realpath(output).startswith(os.path.realpath(platform) + os.sep):
        print(f"make_tech7: {output} lies inside the platform", file=sys.stderr)
        return 1

    report = []
    try:
        print(f"make_tech7: reading {platform}")
        lef, old_routing, new_routing, gone = derive_lef(read_text(platform, TECH_LEF), TECH_LEF, report)
        lyt, numbers = derive_lyt(read_text(platform, LAYER_TECH), LAYER_TECH, report)
        lyp = derive_lyp(read_text(platform, LAYER_PROPERTIES), LAYER_PROPERTIES, numbers, report)
        rules = derive_rules(read_text(platform, RC_RULES), RC_RULES, old_routing, new_routing, report)
        gone_word = re.compile(r"\b(" + "|".join(sorted(gone)) + r")\b")
        wire_rc, _ = derive_commands(read_text(platform, WIRE_RC), WIRE_RC, {"set_layer_rc", "set_wire_rc"}, report, gone_word)
        tracks, _ = derive_commands(read_text(platform, TRACKS), TRACKS, {"make_tracks"}, report, gone_word)
        check_library_lefs(platform, report)
        check_cell_gds(platform, numbers, report)
    except (TechError, OSError, UnicodeDecodeError) as error:
        for line in report:
            print(line)
        print(f"make_tech7: FAIL: {error}", file=sys.stderr)
        return 1

    for line in report:
        print(line)
    print(f"make_tech7: routing layers {' '.join(old_routing)} -> {' '.join(new_routing)}")
    for name, text in ((TECH_LEF, lef), (LAYER_TECH, lyt), (LAYER_PROPERTIES, lyp),
                       (RC_RULES, rules), (WIRE_RC, wire_rc), (TRACKS, tracks)):
        path = os.path.join(output, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w", encoding="utf-8", newline="") as handle:
            handle.write(text)
        print(f"make_tech7: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
