#!/usr/bin/env python3
# Used spares for the spare cell check

import argparse

SITE = 54
ROW = 270
LVT = "_ASAP7_75t_L"
WIDTHS = {"INVx2": 4, "BUFx2": 5, "BUFx4": 7, "NAND2x1": 6, "NOR2x1": 6, "AOI21x1": 8, "OAI21x1": 8,
          "AOI22x1": 10, "OAI22x1": 10, "XOR2x2": 11, "XNOR2x2": 11, "SDFHx1": 25, "TIEHIx1": 3, "TIELOx1": 3}
INPUTS = {"INVx2": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
          "AOI21x1": ["A1", "A2", "B"], "OAI21x1": ["A1", "A2", "B"], "AOI22x1": ["A1", "A2", "B1", "B2"],
          "OAI22x1": ["A1", "A2", "B1", "B2"], "XOR2x2": ["A", "B"], "XNOR2x2": ["A", "B"],
          "SDFHx1": ["CLK", "D", "SE", "SI"], "TIEHIx1": []}
MIX = [("INVx2", 2), ("BUFx2", 1), ("BUFx4", 1), ("NAND2x1", 2), ("NOR2x1", 2), ("AOI21x1", 1), ("OAI21x1", 1),
       ("AOI22x1", 1), ("OAI22x1", 1), ("XOR2x2", 1), ("XNOR2x2", 1), ("SDFHx1", 1), ("TIEHIx1", 1)]
LOGIC = 8

parser = argparse.ArgumentParser(description="Writes a small DEF with a metal fix on its spares, and its used list.")
parser.add_argument("def_file")
parser.add_argument("used_file")
parser.add_argument("--good", action="store_true", help="write the fix without its faults")
args = parser.parse_args()

components = []
masters = {}
nets = {}


def place(name, kind, x, y):
    orient = "N" if (y // ROW) % 2 else "FS"
    masters[name] = kind + LVT
    components.append(f"    - {name} {kind}{LVT} + PLACED ( {x} {y} ) {orient} ;")


def cluster(x_um, y_um):
    prefix = f"spare_x{x_um}y{y_um}"
    x0 = (x_um * 1000 - 3000) // SITE * SITE
    y0 = (y_um * 1000 - 540) // ROW * ROW
    x, y = x0, y0
    for kind, count in MIX:
        for index in range(count):
            name = f"{prefix}_{kind}_{index}"
            cells = [(name, kind)] + ([(f"{name}_tie", "TIELOx1")] if INPUTS[kind] else [])
            for cell, cell_kind in cells:
                if x + WIDTHS[cell_kind] * SITE > x0 + 6000:
                    x, y = x0, y + ROW
                place(cell, cell_kind, x, y)
                x += WIDTHS[cell_kind] * SITE
            if INPUTS[kind]:
                nets[f"{name}_low"] = [(f"{name}_tie", "L")] + [(name, pin) for pin in INPUTS[kind]]


# Clusters at both ends serve every design cell. The middle cluster is spare beyond the reach, so
# that a fault on one of its spares breaks no other rule.
for x_um in (10, 25, 40):
    cluster(x_um, 10)

# chain design cells from port din to port dout
for index in range(LOGIC):
    place(f"u_logic_{index}", "NAND2x1", 3000 + index * 6048, 2160)
nets["din"] = [("PIN", "din"), ("u_logic_0", "A"), ("u_logic_0", "B")]
for index in range(LOGIC - 1):
    nets[f"n_{index}"] = [(f"u_logic_{index}", "Y"), (f"u_logic_{index + 1}", "A"), (f"u_logic_{index + 1}", "B")]
nets["dout"] = [(f"u_logic_{LOGIC - 1}", "Y"), ("PIN", "dout")]

used = []


def move(cell, pin, net, listed=True, master=None):
    """Moves one pin to a net, a new one where the DEF has none, and lists it unless told not to."""
    for pins in nets.values():
        if (cell, pin) in pins:
            pins.remove((cell, pin))
    if net is not None:
        nets.setdefault(net, []).append((cell, pin))
    if listed:
        used.append((cell, master or masters.get(cell, "INVx2" + LVT), pin, net))


def listed_only(cell, pin, net, master=None):
    used.append((cell, master or masters.get(cell, "INVx2" + LVT), pin, net))


# wire the fix: a NAND on the port and the chain driving an input cut from the chain, and a spare flop
spare = "spare_x10y10_NAND2x1_0"
move(spare, "A", "din")
move(spare, "B", "n_1")
move(spare, "Y", "eco_nand")
move("u_logic_4", "B", "eco_nand", listed=False)
flop = "spare_x25y10_SDFHx1_0"
move(flop, "D", "n_5")
move(flop, "CLK", "n_6")
move(flop, "QN", "eco_q")
move("u_logic_6", "B", "eco_q", listed=False)

if not args.good:
    # list an input on another net than its own
    spare = "spare_x40y10_NOR2x1_0"
    move(spare, "A", "n_2", listed=False)
    listed_only(spare, "A", "n_4")
    move(spare, "B", "n_3")
    move(spare, "Y", "eco_nor")
    move("u_logic_7", "B", "eco_nor", listed=False)

    # list a spare that the DEF does not have, and one with another master
    listed_only("spare_x70y10_INVx2_0", "A", "n_0")
    move("spare_x25y10_AOI21x1_0", "A1", "n_0", master="AOI21xp5" + LVT)

    # list an input on its own tie net
    listed_only("spare_x25y10_BUFx2_0", "A", "spare_x25y10_BUFx2_0_low")

    # give one listed net no driver and another two
    move("spare_x40y10_INVx2_0", "A", "eco_float")
    move("spare_x25y10_BUFx4_0", "A", "n_0")
    move("spare_x25y10_BUFx4_0", "Y", "n_2")

    # take a spare without listing it, and cut an unlisted input of a used spare
    move("spare_x25y10_XOR2x2_0", "A", "n_1", listed=False)
    spare = "spare_x25y10_OAI21x1_0"
    move(spare, "A1", "n_0")
    move(spare, "A2", "n_1")
    move(spare, "B", None, listed=False)
    move(spare, "Y", "eco_oai")

    # cut the used flop's scan input without listing it
    move(flop, "SI", None, listed=False)

    # connect the output of a used spare without listing it
    spare = "spare_x25y10_NOR2x1_1"
    move(spare, "A", "n_0")
    move(spare, "B", "n_1")
    move(spare, "Y", "eco_nor_unlisted", listed=False)

    # take the only XNOR2x2 of the west cluster, listed as it is wired, which leaves u_logic_0 beyond the reach
    spare = "spare_x10y10_XNOR2x2_0"
    move(spare, "A", "n_3")
    move(spare, "B", "n_4")
    move(spare, "Y", "eco_xnor")

# write the DEF
name = "spares_used_good" if args.good else "spares_used_bad"
lines = [
    "# Written by tests/cases/spares_used_bad.py",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    f"DESIGN {name} ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 50000 20000 ) ;",
    f"COMPONENTS {len(components)} ;",
    *components,
    "END COMPONENTS",
    "PINS 2 ;",
    "    - din + NET din + DIRECTION INPUT + USE SIGNAL",
    "      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2295 ) E ;",
    "    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL",
    "      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 2295 ) W ;",
    "END PINS",
    "SPECIALNETS 2 ;",
    "    - VDD ( * VDD ) + USE POWER",
    "      + ROUTED M7 160 + SHAPE STRIPE ( 17500 1071 ) ( 17500 19000 )",
    "      NEW M7 160 + SHAPE STRIPE ( 32500 1071 ) ( 32500 19000 ) ;",
    "    - VSS ( * VSS ) + USE GROUND",
    "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 9720 ) ( 49000 9720 ) ;",
    "END SPECIALNETS",
    f"NETS {len(nets)} ;",
]
for net, pins in nets.items():
    lines.append(f"    - {net} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
lines += ["END NETS", "END DESIGN"]
with open(args.def_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# write the used list
with open(args.used_file, "w") as handle:
    handle.write("# Written by tests/cases/spares_used_bad.py\n# spare\tmaster\tpin\tnet\n")
    for row in used:
        handle.write("\t".join(row) + "\n")
print(f"spares_used_bad: wrote {args.def_file} ({len(components)} components, {len(nets)} nets) and"
      f" {args.used_file} ({len(used)} pins of {len({row[0] for row in used})} spares)")
