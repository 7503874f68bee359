#!/usr/bin/env python3
# Scan chain check

import argparse
import fnmatch
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate as simulate_run  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

CHAINS = 16
FABRIC_CHAIN = 15
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_CELLS = re.compile(r"^SDF")

failures = []


def say(message):
    print(f"check_scan: {message}", flush=True)


def fail(rule, message):
    failures.append(rule)
    say(f"FAIL: {rule}: {message}")


def follow(netlist, net, depth=0):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
    found = []
    if depth > 64:
        return found
    for bit in netlist.scan_outputs.get(net, []):
        found.append(("port", bit, 0, 0))
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if SCAN_CELLS.match(cell) and pin == "SI":
            found.append(("flop", instance, 0, 0))
        elif pin == "A" and (PASS_CELLS.match(cell) or INVERT_CELLS.match(cell)):
            inverts = 1 if INVERT_CELLS.match(cell) else 0
            output = netlist.net(instance, "Y")
            if output is None:
                continue
            for kind, target, inversions, cells in follow(netlist, output, depth + 1):
                found.append((kind, target, inversions + inverts, cells + 1))
    return found


def source(netlist, net):
    """Port behind a net, through buffers, inverters and clock gates, with the inversions on the way."""
    inversions = 0
    for _ in range(64):
        if net in netlist.input_bits:
            return netlist.input_bits[net], inversions
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inversions
        instance, _pin = drivers[0]
        cell = netlist.cells[instance]
        if cell.startswith("ICG"):
            net = netlist.net(instance, "CLK")
        elif PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
            inversions += 1 if INVERT_CELLS.match(cell) else 0
            net = netlist.net(instance, "A")
        else:
            return None, inversions
        if net is None:
            return None, inversions
    return None, inversions


def synchronizer_stage(name):
    parts = name.split(".")
    return "first_stage" in name or any(fnmatch.fnmatch(part, "u_*sync*") for part in parts[:-1])


def trace(netlist, spare_pattern=None):
    netlist.input_bits = {net: bit for bit, net in netlist.port_nets("input").items()}
    netlist.scan_outputs = {}
    for bit, net in netlist.port_nets("output").items():
        if bit.startswith("scan_out["):
            netlist.scan_outputs.setdefault(net, []).append(bit)
    for chain in range(CHAINS):
        for bit in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if bit not in netlist.port_bits:
                fail("netlist", f"port {bit} is missing")
    if failures:
        return None

    flops = sorted(name for name, cell in netlist.cells.items() if SCAN_CELLS.match(cell))
    spares = []
    if spare_pattern:
        spares = [flop for flop in flops if fnmatch.fnmatch(flop, spare_pattern)]
        flops = sorted(set(flops) - set(spares))
    say(f"{len(flops)} scan flops in {netlist.module}")

    # clock and scan enable of every scan flop
    clocks = {}
    enable_faults = []
    for flop in flops:
        port, inversions = source(netlist, netlist.net(flop, "CLK"))
        clocks[flop] = port if port in ("core_clk", "fabric_clk") else f"unknown ({port})"
        port, inversions = source(netlist, netlist.net(flop, "SE"))
        if port != "scan_en" or inversions % 2:
            enable_faults.append(flop)
    if enable_faults:
        fail("scan_enable", f"{len(enable_faults)} scan flops have SE off scan_en, first {enable_faults[0]}")
    unknown = [flop for flop in flops if clocks[flop].startswith("unknown")]
    if unknown:
        fail("clock", f"{len(unknown)} scan flops have no traced clock, first {unknown[0]}")
    spare_ports = {}
    for flop in spares:
        port, _inversions = source(netlist, netlist.net(flop, "CLK"))
        spare_ports[flop] = port
        clocks[flop] = port if port in ("core_clk", "fabric_clk") else f"unknown ({port})"

    # Walk each chain from scan_in to scan_out.
    chains = []
    chained = set()
    for chain in range(CHAINS):
        net = netlist.find(f"scan_in[{chain}]")
        members = []
        inverters = 0
        buffers = 0
        broken = None
        while True:
            reached = follow(netlist, net)
            after = members[-1] if members else f"scan_in[{chain}]"
            if not reached:
                broken = f"nothing scan reads {after}"
                break
            if len(reached) > 1:
                targets = ", ".join(target for _, target, _, _ in reached[:3])
                broken = f"{after} feeds {len(reached)} scan inputs or outputs ({targets})"
                break
            kind, target, inversions, cells = reached[0]
            inverters += inversions
            buffers += cells - inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    broken = f"ends on {target}"
                break
            if target in chained or target in members:
                broken = f"{target} is reached twice"
                break
            members.append(target)
            net = netlist.net(target, "QN")
            if net is None:
                broken = f"{target} has no QN"
                break
        chained.update(members)
        domains = sorted({clocks[flop] for flop in members})
        chains.append({"chain": chain, "members": members, "inversions": len(members) + inverters,
                       "inverters": inverters, "buffers": buffers, "domains": domains, "broken": broken})

    # chain table
    say("chain  clock                flops  inverters  buffers  inversions  last flop")
    for entry in chains:
        last = entry["members"][-1] if entry["members"] else "-"
        say(f"{entry['chain']:5d}  {'+'.join(entry['domains']) or '-':19s}  {len(entry['members']):5d}  "
            f"{entry['inverters']:9d}  {entry['buffers']:7d}  {entry['inversions']:10d}  {last}")

    # chain rules
    for entry in chains:
        chain = entry["chain"]
        if entry["broken"]:
            fail("chain_broken", f"chain {chain} after {len(entry['members'])} flops: {entry['broken']}")
            continue
        if len(entry["domains"]) > 1:
            fail("chain_clock", f"chain {chain} mixes {' and '.join(entry['domains'])}")
        elif entry["domains"]:
            expected = "fabric_clk" if chain == FABRIC_CHAIN else "core_clk"
            if entry["domains"][0] != expected:
                fail("chain_clock", f"chain {chain} is on {entry['domains'][0]}, not {expected}")
        if entry["members"] and synchronizer_stage(entry["members"][-1]):
            fail("chain_end", f"chain {chain} ends on synchronizer flop {entry['members'][-1]}")
    unchained = [flop for flop in flops if flop not in chained]
    if unchained:
        fail("unchained", f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    if spare_pattern:
        check_spare_flops(netlist, spare_ports, chained, spare_pattern)
    return chains


def check_spare_flops(netlist, spare_ports, chained, pattern):
    spares = sorted(spare_ports)
    faults = []
    for flop in spares:
        if flop in chained:
            faults.append(f"{flop} is on a chain")
        for pin in ("SE", "SI"):
            drivers = netlist.drivers.get(netlist.net(flop, pin), [])
            if len(drivers) != 1 or not netlist.cells[drivers[0][0]].startswith("TIELO"):
                faults.append(f"{flop} {pin} is not tied low")
        if spare_ports[flop] is not None:
            faults.append(f"{flop} is clocked from {spare_ports[flop]}")
    say(f"{len(spares)} spare scan flops match {pattern}, {len(faults)} faults")
    if not spares:
        fail("spare_flops", f"no scan flop matches {pattern}")
    elif faults:
        fail("spare_flops", f"{len(faults)} faults on {len(spares)} spare flops, first: {faults[0]}")


def write_bench(netlist, chains, path, cycles):
    inputs = {name: spec for name, spec in netlist.ports.items() if spec[0] == "input"}
    outputs = {name: spec for name, spec in netlist.ports.items() if spec[0] == "output"}

    def width(spec):
        return "" if spec[1] is None else f" [{spec[1]}:{spec[2]}]"

    lengths = ", ".join(str(len(entry["members"])) for entry in chains)
    inverts = ", ".join(str(entry["inversions"] % 2) for entry in chains)
    fabric = ", ".join(str(int(entry["domains"] == ["fabric_clk"])) for entry in chains)
    active = ", ".join(str(int(entry["broken"] is None and bool(entry["members"]))) for entry in chains)
    lines = [
        "// Scan shift testbench, written by scripts/check_scan.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {CHAINS};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{inverts}}};",
        f"  localparam bit ON_FABRIC [CHAINS] = '{{{fabric}}};",
        f"  localparam bit CHECKED [CHAINS] = '{{{active}}};",
        "",
    ]
    for name, spec in sorted(inputs.items()):
        start = "1'b1" if name == "scan_en" else "'0"
        lines.append(f"  logic{width(spec)} {name} = {start};")
    for name, spec in sorted(outputs.items()):
        lines.append(f"  wire{width(spec)} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(netlist.ports))
    lines += [
        "",
        f"  {netlist.module} dut (",
        connections,
        "  );",
        "",
        "  // Run both clocks at the 10 ns shift period, fabric_clk a quarter period behind.",
        "  always #5 core_clk = ~core_clk;",
        "  initial begin",
        "    #2.5;",
        "    forever #5 fabric_clk = ~fabric_clk;",
        "  end",
        "",
        "  bit pattern [CHAINS][CYCLES];",
        "  int unsigned state [CHAINS];",
        "  int shifts [CHAINS];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h9e3779b9 * (chain + 1);",
        "    end",
        "  end",
        "",
        "  // Compare the bit that left the chain, then shift in the next one.",
        "  task automatic shift(int chain);",
        "    bit expected;",
        "    if (CHECKED[chain] && shifts[chain] >= LENGTH[chain] && shifts[chain] < CYCLES) begin",
        "      expected = pattern[chain][shifts[chain] - LENGTH[chain]] ^ INVERTS[chain];",
        "      compared[chain]++;",
        "      if (scan_out[chain] !== expected) begin",
        "        mismatches[chain]++;",
        "        if (mismatches[chain] <= 3) begin",
        "          $display(\"SCAN MISMATCH chain %0d shift %0d scan_out %b expected %b\", chain, shifts[chain],",
        "                   scan_out[chain], expected);",
        "        end",
        "      end",
        "    end",
        "    state[chain] ^= state[chain] << 13;",
        "    state[chain] ^= state[chain] >> 17;",
        "    state[chain] ^= state[chain] << 5;",
        "    if (shifts[chain] < CYCLES) begin",
        "      pattern[chain][shifts[chain]] = state[chain][0];",
        "    end",
        "    scan_in[chain] = state[chain][0];",
        "    shifts[chain]++;",
        "  endtask",
        "",
        "  always @(negedge core_clk) begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (!ON_FABRIC[chain]) shift(chain);",
        "    end",
        "  end",
        "",
        "  always @(negedge fabric_clk) begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (ON_FABRIC[chain]) shift(chain);",
        "    end",
        "  end",
        "",
        "  // progress and result",
        "  initial begin",
        "    int total;",
        "    for (int step = 0; step < 4; step++) begin",
        "      #(CYCLES * 10.0 / 4);",
        "      $display(\"SCAN PROGRESS %0d of %0d shifts\", shifts[0], CYCLES);",
        "    end",
        "    #20;",
        "    total = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"SCAN CHAIN %0d compared %0d mismatches %0d\", chain, compared[chain], mismatches[chain]);",
        "      total += mismatches[chain];",
        "      if (CHECKED[chain] && compared[chain] == 0) total++;",
        "    end",
        "    if (total == 0) $display(\"SCAN PASS\");",
        "    else $display(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(args, netlist, chains):
    os.makedirs(args.work, exist_ok=True)
    copy = os.path.join(args.work, "netlist.v")
    simulate_run.kit_netlist(args.netlist, copy)
    models = simulate_run.kit_models(args.cells)
    if not models:
        fail("simulation", f"no cell models in {args.cells}")
        return

    longest = max(len(entry["members"]) for entry in chains)
    cycles = longest + args.extra
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(netlist, chains, bench, cycles)
    say(f"shifting {cycles} bits through every chain")
    code, log, _seconds, problem = simulate_run.run(args.sim, models + args.macro + [copy, bench], "scan_shift_tb",
                                                    args.work, "shift", args.timeout, say)
    if problem:
        fail("simulation", problem)
        return

    # read the bench's own lines
    verdict = None
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("SCAN"):
                continue
            if line in ("SCAN PASS", "SCAN FAIL"):
                verdict = line
            elif line.startswith("SCAN MISMATCH"):
                say(line.lower())
            elif match := re.fullmatch(r"SCAN CHAIN (\d+) compared (\d+) mismatches (\d+)", line):
                chain, compared, mismatches = map(int, match.groups())
                if chains[chain]["broken"] is not None:
                    say(f"chain {chain}: not shifted, as it is broken")
                elif mismatches or compared == 0:
                    fail("shift", f"chain {chain}: {mismatches} of {compared} bits differ")
                else:
                    say(f"chain {chain}: {compared} bits shifted out as expected")
            elif line.startswith("SCAN PROGRESS"):
                say(line[5:].lower())
            else:
                fail("simulation", f"unparsed line: {line}")
    if code != 0:
        fail("simulation", f"the simulator exited with {code}, see {log}")
    if verdict is None:
        fail("simulation", f"the bench gave no result, see {log}")
    elif verdict == "SCAN FAIL" and "shift" not in failures:
        fail("shift", "the bench failed")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="SRAM model")
    parser.add_argument("--sim", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--work", required=True, help="folder for the bench, the netlist copy and the log")
    parser.add_argument("--extra", type=int, default=256, help="shifts beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--spare", help="instance pattern of spare scan flops, which stay off the chains")
    args = parser.parse_args()

    start = time.time()
    if not os.path.isfile(args.netlist):
        fail("netlist", f"{args.netlist} does not exist")
    else:
        say(f"reading {args.netlist}")
        try:
            netlist = Netlist(args.netlist)
        except (NetlistError, ValueError, IndexError) as error:
            fail("netlist", str(error))
        else:
            say(f"{len(netlist.cells)} instances, {len(netlist.ports)} ports")
            chains = trace(netlist, args.spare)
            if chains is not None:
                if any(entry["broken"] is None and entry["members"] for entry in chains):
                    simulate(args, netlist, chains)
                else:
                    fail("simulation", "no chain is whole, nothing to shift")

    say(f"{len(failures)} failures in {time.time() - start:.0f} s")
    if failures:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
