#!/usr/bin/env python3
"""Writes the inputs of the TopMetal2 spacing check's test into FOLDER, each a
cell named lines with two TopMetal2 lines 200 um long.

close.gds: 10 um wide and 3 um apart, as the core ring of releases 1.0.1 to
1.3 draws its two nets; it breaks TM2.bR once. apart.gds: 10 um wide and 5 um apart. narrow.gds: 5 um wide and
3 um apart, which the rule leaves to TM2.b. The last two break no rule.
"""
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)


def write(path, width, space):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("lines")
    layer = layout.layer(*TOP_METAL2)
    for y in (0.0, width + space):
        cell.shapes(layer).insert(db.DBox(0.0, y, 200.0, y + width))
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/close.gds", 10.0, 3.0)
write(f"{folder}/apart.gds", 10.0, 5.0)
write(f"{folder}/narrow.gds", 5.0, 3.0)
