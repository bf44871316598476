#!/usr/bin/env python3
# GDS with one shape on M8

import sys

import klayout.db as db

M7 = (70, 0)
M8 = (80, 0)

# Draw a strap on M7 and a short wire on M8 above it
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("m8_shape")
top.shapes(layout.layer(*M7)).insert(db.Box(0, 0, 576, 20000))
top.shapes(layout.layer(*M8)).insert(db.Box(0, 1000, 5000, 1400))
layout.write(sys.argv[1])
print(f"m8_shape: wrote {sys.argv[1]}")
