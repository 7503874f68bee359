#!/usr/bin/env python3
# Oversized netlist for the outline check
#
# Copies the synthesized netlist and adds flops to its top module, so that the cells no longer fit
# the fixed outline at 60% and the floorplan must stop.

import sys


def main():
    if len(sys.argv) != 4:
        print("usage: outline_bad_netlist.py NETLIST.v OUT.v COUNT")
        return 2
    source, target, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(source).read()
    start = text.find("module goatfish_rnm(")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        print(f"outline_bad_netlist: no module goatfish_rnm in {source}")
        return 1
    extra = "".join(f"  DFFHQNx3_ASAP7_75t_L outline_bad_{index} (.CLK(core_clk));\n" for index in range(count))
    open(target, "w").write(text[:end] + extra + text[end:])
    print(f"outline_bad_netlist: wrote {target} with {count} extra flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
