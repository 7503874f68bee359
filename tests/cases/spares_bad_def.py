#!/usr/bin/env python3
# Bad DEF for the spare cell check

import sys

SITE = 54
ROW = 270
LVT = "_ASAP7_75t_L"
WIDTHS = {"INVx1": 3, "INVx2": 4, "BUFx2": 5, "BUFx4": 7, "NAND2x1": 6, "NOR2x1": 6, "NAND3x1": 11,
          "AOI21x1": 8, "OAI21x1": 8, "AOI22x1": 10, "OAI22x1": 10, "XOR2x2": 11, "XNOR2x2": 11,
          "SDFHx1": 25, "TIEHIx1": 3, "TIELOx1": 3, "DFFHQNx1": 20}
INPUTS = {"INVx1": ["A"], "INVx2": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "NAND2x1": ["A", "B"],
          "NOR2x1": ["A", "B"], "NAND3x1": ["A", "B", "C"], "AOI21x1": ["A1", "A2", "B"],
          "OAI21x1": ["A1", "A2", "B"], "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI22x1": ["A1", "A2", "B1", "B2"],
          "XOR2x2": ["A", "B"], "XNOR2x2": ["A", "B"], "SDFHx1": ["CLK", "D", "SE", "SI"], "TIEHIx1": []}
MIX = [("INVx2", 2), ("BUFx2", 1), ("BUFx4", 1), ("NAND2x1", 2), ("NOR2x1", 2), ("AOI21x1", 1), ("OAI21x1", 1),
       ("AOI22x1", 1), ("OAI22x1", 1), ("XOR2x2", 1), ("XNOR2x2", 1), ("SDFHx1", 1), ("TIEHIx1", 1)]

components = []
nets = {}


def place(name, kind, x, y, master=None):
    orient = "N" if (y // ROW) % 2 else "FS"
    components.append(f"    - {name} {master or kind + LVT} + PLACED ( {x} {y} ) {orient} ;")


def cluster(x_um, y_um, faults):
    prefix = f"spare_x{x_um}y{y_um}"
    kinds = MIX + [(kind, 1) for kind in faults.get("extra", [])]
    x0 = (x_um * 1000 - 3000) // SITE * SITE
    y0 = (y_um * 1000 - 540) // ROW * ROW
    x, y = x0, y0
    for kind, count in kinds:
        for index in range(count):
            name = f"{prefix}_{kind}_{index}"
            cells = [(name, kind)] + ([(f"{name}_tie", "TIELOx1")] if INPUTS[kind] else [])
            for cell, cell_kind in cells:
                # Pack the cluster in rows 6 um wide, and put a moved cell where its fault wants it.
                if cell in faults.get("moved", {}):
                    place(cell, cell_kind, *faults["moved"][cell], master=faults.get("masters", {}).get(cell))
                    continue
                if x + WIDTHS[cell_kind] * SITE > x0 + 6000:
                    x, y = x0, y + ROW
                place(cell, cell_kind, x, y, master=faults.get("masters", {}).get(cell))
                x += WIDTHS[cell_kind] * SITE
            if INPUTS[kind]:
                pins = [(f"{name}_tie", "L")] + [(name, pin) for pin in INPUTS[kind]]
                nets[f"{name}_low"] = pins


# whole cluster
cluster(10, 10, {})

# Each fault below breaks one rule of a check run with --distance 25 and --spread 25.

# faulty cluster: a kind beyond the mix, an SLVT spare, a spare 27 um from the point, one in a halo and
# one with input A inside the M7 strap at x 43.5 um
# The far spare is the second INVx2, so that the first still serves the cells near the cluster. The
# OAI22x1 straddles the same strap with a clear shape on every pin, which the straps rule allows.
cluster(40, 10, {
    "extra": ["NAND3x1"],
    "masters": {"spare_x40y10_AOI21x1_0": "AOI21x1_ASAP7_75t_SL"},
    "moved": {
        "spare_x40y10_INVx2_1": (15012, 7560),
        "spare_x40y10_OAI21x1_0": (39960, 11340),
        "spare_x40y10_XOR2x2_0": (43146, 9450),
        "spare_x40y10_OAI22x1_0": (43416, 9720),
    },
})

# spare that names no cluster
place("spare_x40y10_inv_extra", "INVx1", 30024, 5130)

# design cells, a far one among them
for index in range(8):
    place(f"u_logic_{index}", "INVx1" if index % 2 else "NAND2x1", 5022 + index * 4536, 7020)
place("u_flop_0", "SDFHx1", 20034, 5130)
place("u_far_buffer", "BUFx2", 77490, 2970)
place("u_tie_high", "TIEHIx1", 15012, 5130)
place("FILLER_0_1", "FILLER", 15174, 5130, master="FILLER_ASAP7_75t_L")
place("DECAP_0_1", "DECAP", 15282, 5130, master="DECAPx1_ASAP7_75t_L")
place("TAP_0_1", "TAP", 1080, 5130, master="TAPCELL_ASAP7_75t_L")

# macros, one with a halo and one without
components.append("    - u_bank.u_macro fakeregfile_32x46 + FIXED ( 36018 12420 ) N + HALO 1080 1080 1080 1080 ;")
components.append("    - u_checkpoint.u_macro fakeram7_128x64 + FIXED ( 58050 20250 ) N ;")

# tie net that also reaches a design cell
nets["spare_x40y10_NAND2x1_1_low"].append(("u_logic_3", "A"))

# spare flop on the scan enable
nets["spare_x40y10_SDFHx1_0_low"].remove(("spare_x40y10_SDFHx1_0", "SE"))
nets["scan_en"] = [("u_flop_0", "SE"), ("spare_x40y10_SDFHx1_0", "SE")]

# spare output driving a design cell
nets["n_spare_used"] = [("spare_x40y10_NOR2x1_0", "Y"), ("u_logic_5", "A")]

# ordinary design net
nets["n_logic"] = [("u_logic_0", "Y"), ("u_logic_1", "A"), ("u_far_buffer", "A")]

lines = [
    "# Written by tests/cases/spares_bad_def.py",
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN spares_bad ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 80000 45000 ) ;",
    f"COMPONENTS {len(components)} ;",
    *components,
    "END COMPONENTS",
    "SPECIALNETS 2 ;",
    "    - VDD ( * VDD ) + USE POWER",
    "      + ROUTED M7 160 + SHAPE STRIPE ( 20000 1071 ) ( 20000 44000 )",
    "      NEW M7 160 + SHAPE STRIPE ( 43500 1071 ) ( 43500 44000 )",
    "      NEW M2 0 + SHAPE STRIPE ( 43500 9990 ) VIA23_1_2_78_78 ;",
    "    - VSS ( * VSS ) + USE GROUND",
    "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 9720 ) ( 78000 9720 ) ;",
    "END SPECIALNETS",
    f"NETS {len(nets)} ;",
]
for name, pins in nets.items():
    lines.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
lines += ["END NETS", "END DESIGN"]
with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"spares_bad_def: wrote {sys.argv[1]}, {len(components)} components, {len(nets)} nets")
