import sys

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
activ = layout.layer(pya.LayerInfo(1, 0))
step = int(round(1.0 / layout.dbu))

# first placed cell with Activ of its own
chosen = None
for instance in top.each_inst():
    if instance.is_regular_array():
        continue
    shapes = list(instance.cell.shapes(activ).each(pya.Shapes.SRegions))
    if shapes:
        chosen = instance
        break
if chosen is None:
    print(f"move_shape: no placed cell with Activ in {input}")
    sys.exit(2)

# a private copy of the cell, so that its other placements keep their Activ
original = chosen.cell.name
copy = chosen.cell.dup()
chosen.cell_index = copy.cell_index()
shape = next(iter(copy.shapes(activ).each(pya.Shapes.SRegions)))
box = shape.dbbox()
shape.transform(pya.Trans(step, 0))

layout.write(output)
where = chosen.dcplx_trans.disp
print(f"move_shape: Activ shape {box} of {original} at {where.x:.3f} {where.y:.3f} moved 1 um in x, now in {copy.name}")
