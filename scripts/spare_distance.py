#!/usr/bin/env python3
# Spare distance from the delay of a metal fix

import argparse
import gzip
import re
import statistics
import sys


def say(message):
    print(f"spare_distance: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"spare_distance: FAIL: no cell {cell} in the Liberty file")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def table(block, name):
    match = re.search(name + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*"
                      r"values\s*\(([^;]+)\);", block)
    if not match:
        sys.exit(f"spare_distance: FAIL: no {name} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = re.findall(r"\"([^\"]+)\"", match.group(3))
    values = [[float(value) for value in row.split(",")] for row in rows]
    return slews, loads, values


def lookup(grid, slew, load):
    slews, loads, values = grid

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = values[i][j] + tl * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + tl * (values[i + 1][j + 1] - values[i + 1][j])
    return low + ts * (high - low)


def layer_rc(path, layers):
    text = open(path).read()
    found = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (\w+) -resistance ([0-9.Ee+-]+) -capacitance ([0-9.Ee+-]+)", text):
        found[layer] = (float(resistance), float(capacitance))
    missing = [layer for layer in layers if layer not in found]
    if missing:
        sys.exit(f"spare_distance: FAIL: no RC for {' '.join(missing)} in {path}")
    return (statistics.mean(found[layer][0] for layer in layers),
            statistics.mean(found[layer][1] for layer in layers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty file of the spare gate at the slow corner")
    parser.add_argument("--cell", default="NAND2x1_ASAP7_75t_L")
    parser.add_argument("--rc", required=True, help="layer RC settings (kOhm and fF per um)")
    parser.add_argument("--slacks", required=True, help="setup slack at each standard-cell output, ps")
    parser.add_argument("--margin", type=float, default=20.0, help="setup slack a fix keeps, ps")
    parser.add_argument("--slew", type=float, default=40.0, help="input slew of the net's driver, ps")
    args = parser.parse_args()

    # gate tables and pin load
    block = cell_block(read_text(args.lib), args.cell)
    grids = {name: table(block, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    pin = re.search(r"pin \(A\)\s*\{[^}]*?capacitance : ([0-9.]+)", block)
    if not pin:
        sys.exit("spare_distance: FAIL: no capacitance for pin A")
    pin_cap = float(pin.group(1))
    resistance, capacitance = layer_rc(args.rc, ["M2", "M3"])
    say(f"{args.cell}: input {pin_cap:.3f} fF; M2 and M3 wire {resistance * 1000:.1f} ohm/um, "
        f"{capacitance:.4f} fF/um")

    def stage(slew, load):
        delay = statistics.mean([lookup(grids["cell_rise"], slew, load), lookup(grids["cell_fall"], slew, load)])
        out = statistics.mean([lookup(grids["rise_transition"], slew, load),
                               lookup(grids["fall_transition"], slew, load)])
        return delay, out

    def wire(length, load):
        # Elmore delay of a wire of the length into a pin
        return resistance * capacitance * length * length / 2 + resistance * length * load

    # The fix cuts a net beside its load and runs it through a spare D um away and back. The net's
    # driver, an x1 gate like the spare, then drives D um of wire and the spare's input, and the spare
    # drives D um and the load. Slew at a wire's far end grows with the wire's delay.
    def added_delay(length):
        before, _ = stage(args.slew, pin_cap)
        first, first_slew = stage(args.slew, capacitance * length + pin_cap)
        first_wire = wire(length, pin_cap)
        spare_slew = (first_slew ** 2 + (2.2 * first_wire) ** 2) ** 0.5
        second, _ = stage(spare_slew, capacitance * length + pin_cap)
        second_wire = wire(length, pin_cap)
        return first - before + first_wire + second + second_wire

    slacks = [float(line) for line in open(args.slacks) if line.strip()]
    if len(slacks) < 1000:
        sys.exit(f"spare_distance: FAIL: only {len(slacks)} slacks in {args.slacks}")
    slacks.sort()
    figures = {
        "mean": statistics.mean(slacks),
        "median": slacks[len(slacks) // 2],
        "25th percentile": slacks[len(slacks) // 4],
        "10th percentile": slacks[len(slacks) // 10],
    }
    say(f"{len(slacks)} output pins; worst {slacks[0]:.1f} ps")
    for length in (0, 5, 10, 15, 20, 25, 30, 40, 60, 100):
        say(f"a fix through a spare {length} um away adds {added_delay(length):.1f} ps")
    for name, slack in figures.items():
        length = 0.0
        while added_delay(length + 0.5) <= slack - args.margin and length < 1000:
            length += 0.5
        say(f"{name} slack {slack:.1f} ps: a fix keeps {args.margin:.0f} ps up to D = {length:.1f} um")


if __name__ == "__main__":
    main()
