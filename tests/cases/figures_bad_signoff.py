#!/usr/bin/env python3
# Bad sign-off folder for the integration figures

import hashlib
import json
import os
import sys

# VSS straps of figures_bad.def, by x in um, and the current that each takes from below
VSS_STRAPS = {6.736: 0.004, 18.000: 0.006}
VIAS_PER_STRAP = 4


def main():
    def_file, folder = sys.argv[1], sys.argv[2]
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    with open(def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    report = {
        "verdict": "PARTIAL",
        "figures": {"power_mw": 5.6, "macro_power_mw": 2.0, "clock_power_mw": 0.5, "leakage_power_mw": 0.1},
        "checks": {
            "power": {"status": "pass", "items": [
                {"name": "total", "status": "pass", "text": "5.6 mW on the run test=workload,seed=1, mode func, corner TT"}]},
            "ir": {"status": "pass", "items": [
                {"name": "drop/VDD", "status": "pass", "text": "1.0000 % (at most 3), 7.0 mV at cell (10.0, 10.0)"},
                {"name": "drop/VSS", "status": "pass", "text": "0.5000 % (at most 3), 3.5 mV at cell (10.0, 10.0)"}]},
        },
        "inputs": {def_file: digest},
    }
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)

    # Leave out VDD.current.csv, which the figures must miss.
    missing = os.path.join(folder, "ir", "VDD.current.csv")
    if os.path.exists(missing):
        os.remove(missing)
    with open(os.path.join(folder, "ir", "VSS.current.csv"), "w") as handle:
        handle.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,"
                     "Current\n")
        for x, current in VSS_STRAPS.items():
            for via in range(VIAS_PER_STRAP):
                y = 10.0 + 40.0 * via
                handle.write(f"M6,{x:.4f},{y:.4f},M7,{x:.4f},{y:.4f},{current / VIAS_PER_STRAP:.3e}\n")
                handle.write(f"M7,{x:.4f},{y:.4f},M7,{x:.4f},{y + 40.0:.4f},0.000e+00\n")
    print(f"figures_bad_signoff: {folder} without ir/VDD.current.csv")


if __name__ == "__main__":
    sys.exit(main())
