#!/usr/bin/env python3
# Bad hand-off views

import os
import re
import subprocess
import sys

TOP = "goatfish_rnm"
MOVED_PIN = "dsp_valid"
MOVE_UM = 0.072
CHANGED_PIN = "dec_valid"
CHANGE_PS = -20.0


def main():
    views, work, bad, def_file = sys.argv[1], os.path.join(sys.argv[1], "work"), sys.argv[2], sys.argv[3]
    os.makedirs(bad, exist_ok=True)
    changed = {f"{TOP}.lef", f"{TOP}_SS.lib", f"{TOP}_shift.sdc"}
    for name in os.listdir(views):
        target = os.path.join(bad, name)
        if name in changed or not os.path.isfile(os.path.join(views, name)):
            continue
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(views, name)), target)

    # Move one pin along the south edge in the raw abstract, and cut the obstructions around it again.
    raw = open(os.path.join(work, f"{TOP}_abstract.lef")).read()
    pin = re.search(rf"(  PIN {re.escape(MOVED_PIN)}\n.*?RECT )([-0-9. ]+)( ;)", raw, re.S)
    x0, y0, x1, y1 = (float(value) for value in pin.group(2).split())
    rect = f"{x0 + MOVE_UM:g} {y0:g} {x1 + MOVE_UM:g} {y1:g}"
    raw_bad = os.path.join(bad, f"{TOP}_abstract.lef")
    with open(raw_bad, "w") as handle:
        handle.write(raw[:pin.start(2)] + rect + raw[pin.end(2):])
    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "abstract_lef.py"),
                    raw_bad, def_file, os.path.join(bad, f"{TOP}.lef")], check=True, stdout=subprocess.DEVNULL)
    print(f"views_bad: {MOVED_PIN} moved by {MOVE_UM} um in {TOP}.lef")

    # Take 20 ps off the setup of one input at SS, for a rising and a falling input.
    lib = open(os.path.join(views, f"{TOP}_SS.lib")).read()
    start = lib.index("timing_type : setup_rising;", lib.index(f'pin("{CHANGED_PIN}")'))
    pieces = []
    for table in ("rise_constraint", "fall_constraint"):
        value = re.compile(table + r'\(\w+\) \{\s*values\("([-0-9.]+)').search(lib, start)
        pieces.append((value.start(1), value.end(1), f"{float(value.group(1)) + CHANGE_PS:.2f}"))
        start = value.end(1)
    for begin, end, new in reversed(pieces):
        lib = lib[:begin] + new + lib[end:]
    with open(os.path.join(bad, f"{TOP}_SS.lib"), "w") as handle:
        handle.write(lib)
    print(f"views_bad: {CHANGED_PIN} setup changed by {CHANGE_PS:g} ps in {TOP}_SS.lib")

    # Make the shift SDC lean on a helper file of this machine.
    sdc = open(os.path.join(views, f"{TOP}_shift.sdc")).read().splitlines(True)
    sdc.insert(1, "source /opt/signoff/sdc.tcl\n")
    with open(os.path.join(bad, f"{TOP}_shift.sdc"), "w") as handle:
        handle.writelines(sdc)
    print(f"views_bad: a source line in {TOP}_shift.sdc")
    print(f"views_bad: wrote {bad}")


if __name__ == "__main__":
    main()
