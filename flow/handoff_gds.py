import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"handoff: error: {gds} has {len(tops)} top cells")
    sys.exit(1)

# a cell placed at the top without geometry is a view that the merge missed
top = tops[0]
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.bbox().empty()]
for name in empty:
    print(f"handoff: error: {name} is placed in {top.name} but has no layout")
box = top.dbbox()
print(f"readback gds top {top.name}, {box.width():.2f} by {box.height():.2f} um, "
      f"{layout.layers()} layers, {len(placed)} placed cells, {len(empty)} without layout")
