#!/usr/bin/env python3
# Bad GDS for the stack check

import sys

import klayout.db as db

# Draw one box on M1 (19/0), one on M8 (80/0) and one on V7 (75/0), and nothing on the other layers.
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("stack_bad")
for layer in (19, 80, 75):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 4000, 400))
layout.write(sys.argv[1])
print(f"stack_bad_gds: wrote {sys.argv[1]}")
