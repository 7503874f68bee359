#!/usr/bin/env python3
# Bad scan netlist

# Sixteen chains of two flops in the cells and port names of goatfish_rnm. Chains 3, 5, 7, 9 and
# 11 each break one rule, the others are whole, and chains 1 and 2 carry the hazards that a good
# netlist may have: a clock that arrives late through buffers, inverters in the path and a gated clock.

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


def flop(name, si, qn, clock="core_clk", enable="scan_en"):
    wire(qn)
    cell("SDFHx1", name, CLK=clock, D="zero", SE=enable, SI=si, QN=qn)


wire("zero")
wire("gated_clk")
wire("dead_clk")
cell("TIELOx1", "tie_zero", L="zero")
cell("ICGx1", "good_gate", CLK="core_clk", ENA="zero", SE="scan_en", GCLK="gated_clk")
cell("ICGx1", "dead_gate", CLK="core_clk", ENA="zero", SE="zero", GCLK="dead_clk")

# late clock, five buffers deep
previous = "core_clk"
for stage in range(5):
    wire(f"late_clk_{stage}")
    cell("BUFx2", f"late_clk_buffer_{stage}", A=previous, Y=f"late_clk_{stage}")
    previous = f"late_clk_{stage}"

for chain in range(16):
    prefix = f"u_chain{chain}"
    first, second = f"{prefix}.first_q", f"{prefix}.second_q"
    clock = "fabric_clk" if chain == 15 else "core_clk"
    if chain == 1:
        flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0")
        flop(f"\\{second} ", f"q{chain}_0", f"q{chain}_1", clock="late_clk_4")
    elif chain == 2:
        wire(f"n{chain}_a")
        wire(f"n{chain}_b")
        cell("INVx1", f"chain{chain}_inverter", A=f"scan_in[{chain}]", Y=f"n{chain}_a")
        flop(f"\\{first} ", f"n{chain}_a", f"q{chain}_0", clock="gated_clk")
        cell("BUFx2", f"chain{chain}_buffer", A=f"q{chain}_0", Y=f"n{chain}_b")
        flop(f"\\{second} ", f"n{chain}_b", f"q{chain}_1")
    elif chain == 3:
        # broken: the second flop reads zero, not the first
        flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0")
        flop(f"\\{second} ", "zero", f"q{chain}_1")
    elif chain == 5:
        # mixed clocks
        flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0")
        flop(f"\\{second} ", f"q{chain}_0", f"q{chain}_1", clock="fabric_clk")
    elif chain == 7:
        # ends on a synchronizer's first stage
        flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0")
        flop(f"\\u_ahb_core.u_request_sync.first_stage ", f"q{chain}_0", f"q{chain}_1")
    elif chain == 9:
        # clock gate without test enable, so the chain never shifts
        flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0", clock="dead_clk")
        flop(f"\\{second} ", f"q{chain}_0", f"q{chain}_1", clock="dead_clk")
    elif chain == 11:
        # scan enable tied off
        flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0")
        flop(f"\\{second} ", f"q{chain}_0", f"q{chain}_1", enable="zero")
    else:
        flop(f"\\{first} ", f"scan_in[{chain}]", f"q{chain}_0", clock=clock)
        flop(f"\\{second} ", f"q{chain}_0", f"q{chain}_1", clock=clock)
    lines.append(f" assign scan_out[{chain}] = q{chain}_1;")

header = [
    "// Bad scan netlist, written by tests/cases/scan_bad_netlist.py",
    "module goatfish_rnm (core_clk, fabric_clk, scan_en, scan_in, scan_out);",
    " input core_clk;",
    " input fabric_clk;",
    " input scan_en;",
    " input [15:0] scan_in;",
    " output [15:0] scan_out;",
]
with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(header + lines + ["endmodule"]) + "\n")
print(f"scan_bad_netlist: wrote {sys.argv[1]} with {count} cells")
