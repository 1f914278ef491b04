import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_sizes = ["256x32", "256x16", "64x64", "256x64"]


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# layout from the routed DEF, every macro as an empty cell to be filled from its GDS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
layer_map = os.path.join(platform, "sg13g2.map")
lefdef.map_file = layer_map
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in
                    ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]]
lefdef.lef_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef")
                     for size in sram_sizes]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(final_def, options)
top = layout.top_cell()

# hold every layer to the map, because the reader numbers a layer that the map lacks and may put it on one of the kit's own
mapped = set()
for line in open(layer_map):
    words = line.split()
    if len(words) == 4 and not words[0].startswith("#"):
        mapped.add((int(words[2]), int(words[3])))
strays = [layout.get_info(index) for index in layout.layer_indexes()
          if (layout.get_info(index).layer, layout.get_info(index).datatype) not in mapped]
if strays:
    fail(f"{len(strays)} layers of {final_def} are not in {layer_map}, such as {strays[0]}")
print(f"gds: {top.name} from {final_def}")

# cell layouts from the kit
cell_gds = [os.path.join(platform, "gds", name) for name in ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds"]]
cell_gds += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", f"RM_IHPSG13_1P_{size}_c2_bm_bist.gds")
             for size in sram_sizes]
for path in cell_gds:
    if not os.path.exists(path):
        fail(f"no layout {path}")
    layout.read(path)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() or child.bbox().empty():
        empty.append(child.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")

# seal ring at the die edge
die = top.bbox()
seal = pya.Layout()
seal.read(seal_gds)
seal_top = seal.top_cell()
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

layout.write(output)
print(f"gds: {len(list(top.each_child_cell()))} cells, die {die.width() * layout.dbu:.2f} by {die.height() * layout.dbu:.2f} um, written to {output}")
