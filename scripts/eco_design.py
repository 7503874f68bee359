#!/usr/bin/env python3
# Design file of a patched copy
#
# Writes the design.json of a copy of the sources that an ECO patched, with every RTL and bench file
# named from the project's root, so that sign-off and the bench read the copy and not the frozen files.

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="design.json for a patched copy of the sources")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("output", help="design.json to write")
    args = parser.parse_args()

    source = os.path.join(args.copy, "design.json")
    print(f"eco_design: reading {source}")
    with open(source) as handle:
        design = json.load(handle)

    # name every file of the copy from the project's root
    def moved(path):
        candidate = os.path.join(args.copy, path)
        if not os.path.exists(candidate):
            sys.exit(f"eco_design: FAIL: {path} is not in the copy {args.copy}")
        return candidate

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: wrote {args.output} with {len(design['files'])} RTL and "
          f"{len(design['bench']['files'])} bench files, {len(design['bench']['plusargs'])} runs")


if __name__ == "__main__":
    main()
