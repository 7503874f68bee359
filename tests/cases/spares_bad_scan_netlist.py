#!/usr/bin/env python3
# Bad spare flops for the scan check

import sys

LVT = "_ASAP7_75t_L"
lines = []
count = 0


def cell(master, name, **pins):
    global count
    count += 1
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    lines.append(f" {master}{LVT} {name} ({connections});")


def wire(name):
    lines.append(f" wire {name};")


def flop(name, si, qn, clock="core_clk", enable="scan_en", data="zero"):
    wire(qn)
    cell("SDFHx1", name, CLK=clock, D=data, SE=enable, SI=si, QN=qn)


def spare(name, clock=None, enable=None, si=None, qn=None):
    low = f"{name}_low"
    wire(low)
    cell("TIELOx1", f"{name}_tie", L=low)
    if qn:
        wire(qn)
    pins = {"CLK": clock or low, "D": low, "SE": enable or low, "SI": si or low}
    if qn:
        pins["QN"] = qn
    cell("SDFHx1", name, **pins)


wire("zero")
cell("TIELOx1", "tie_zero", L="zero")

# sixteen whole chains of two flops
# The spare flop of cluster x2y1 sits on chain 4 with core_clk and scan_en, so that the chain still
# shifts and only the spare rule fails.
for chain in range(16):
    first, second = f"u_chain{chain}.first_q", f"u_chain{chain}.second_q"
    clock = "fabric_clk" if chain == 15 else "core_clk"
    flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0", clock=clock)
    if chain == 4:
        spare("spare_x2y1_SDFHx1_0", clock="core_clk", enable="scan_en", si=f"q{chain}_0", qn=f"q{chain}_spare")
        flop(f"\\{second} ", f"q{chain}_spare", f"q{chain}_1", clock=clock)
    else:
        flop(f"\\{second} ", f"q{chain}_0", f"q{chain}_1", clock=clock)
    lines.append(f" assign scan_out[{chain}] = q{chain}_1;")

# one spare flop a cluster: tied as the spares ECO ties it, clocked, and on the scan enable
spare("spare_x1y1_SDFHx1_0")
spare("spare_x3y1_SDFHx1_0", clock="core_clk")
spare("spare_x4y1_SDFHx1_0", enable="scan_en")

header = [
    "// Bad spare flops, written by tests/cases/spares_bad_scan_netlist.py",
    "module goatfish_rnm (core_clk, fabric_clk, scan_en, scan_in, scan_out);",
    " input core_clk;",
    " input fabric_clk;",
    " input scan_en;",
    " input [15:0] scan_in;",
    " output [15:0] scan_out;",
]
with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(header + lines + ["endmodule"]) + "\n")
print(f"spares_bad_scan_netlist: wrote {sys.argv[1]} with {count} cells")
