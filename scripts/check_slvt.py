#!/usr/bin/env python3
# Threshold mix check

import argparse
import re
import sys
from collections import Counter

import check_floorplan as floorplan

SLVT_LIMIT_PCT = 35.0
SLVT_SUFFIX = "_SL"

# Fill, decap and tap cells are physical only and carry no logic.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="Holds the share of SLVT cells in a DEF to its limit.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    try:
        lef = floorplan.Lef()
        for path in args.lef:
            floorplan.read_lef(path, lef)
        print(f"check_slvt: read {len(args.lef)} LEF files, {len(lef.macros)} masters")
        text = open(args.def_file).read()
        match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if match is None:
            raise floorplan.CheckError("the DEF has no COMPONENTS section")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
        if len(masters) != int(match.group(1)):
            raise floorplan.CheckError(f"read {len(masters)} components of the {match.group(1)} that the DEF declares")
        print(f"check_slvt: read {args.def_file}: {len(masters)} components")

        kinds = Counter()
        for master in masters:
            if master not in lef.macros:
                raise floorplan.CheckError(f"no LEF for {master}")
            kind = lef.macros[master]["class"] or ""
            if kind.startswith("BLOCK"):
                kinds["macros"] += 1
            elif kind.startswith(PHYSICAL_CLASSES):
                kinds["physical"] += 1
            elif master.endswith(SLVT_SUFFIX):
                kinds["slvt"] += 1
            else:
                kinds["other"] += 1
        cells = kinds["slvt"] + kinds["other"]
        if cells == 0:
            raise floorplan.CheckError("the DEF holds no logic cells")
    except Exception as error:
        print(f"check_slvt: FAIL: reading the design: {type(error).__name__}: {error}")
        return 1

    share = 100.0 * kinds["slvt"] / cells
    ok = share <= SLVT_LIMIT_PCT
    print(f"check_slvt: {kinds['macros']} macros and {kinds['physical']} fill, decap and tap cells left out")
    print(f"check_slvt: {'PASS' if ok else 'FAIL'}: SLVT share: {kinds['slvt']} of {cells} cells ({share:.1f}%),"
          f" limit {SLVT_LIMIT_PCT:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
