#!/usr/bin/env python3
"""Copy of a GDS with one TopMetal2 box"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 10000, 10000))
layout.write(sys.argv[2])
print(f"Wrote {sys.argv[2]} with a 10 um TopMetal2 box at the origin")
