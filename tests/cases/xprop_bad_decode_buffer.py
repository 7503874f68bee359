#!/usr/bin/env python3
"""Bad case of the reset X check: the decode buffer without the reset of full"""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, encoding="utf-8") as handle:
    lines = handle.readlines()

# drop the one reset assignment of full
resets = [number for number, line in enumerate(lines) if line.strip() == "full <= 1'b0;"]
if len(resets) != 1:
    sys.exit(f"xprop_bad_decode_buffer: expected one reset of full in {source}, found {len(resets)}")
del lines[resets[0]]
lines[0] = "// Decode buffer with the reset of full left out, written by tests/cases/xprop_bad_decode_buffer.py\n"

with open(target, "w", encoding="utf-8") as handle:
    handle.writelines(lines)
print(f"xprop_bad_decode_buffer: wrote {target} without line {resets[0] + 1} of {source}")
