#!/usr/bin/env python3
"""A small GDS that breaks M3 rules, the bad input of scripts/drc_tiles.py

Usage: bad_gds.py OUT.gds

Two M3 wires 10 nm apart (the deck's M3 spacing is 18 nm or more) and one
M3 wire 10 nm wide (its width is 18 nm or more), on the kit's M3 layer 30/0.
"""
import sys

import klayout.db as kdb

if len(sys.argv) != 2:
    raise SystemExit(__doc__)
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("drc_bad")
m3 = layout.layer(30, 0)
for box in [(1.0, 1.0, 1.036, 3.0), (1.046, 1.0, 1.082, 3.0), (2.0, 1.0, 2.010, 3.0)]:
    top.shapes(m3).insert(kdb.DBox(*box))
layout.write(sys.argv[1])
