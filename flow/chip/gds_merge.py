import os
import sys

import pya


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


# TOP FROM THE DEF
# The LEF paths are given in full, so vias and cells resolve wherever the DEF lies.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} holds no cell {design}")

# Every cell but the top and its vias holds only LEF geometry. It is emptied and
# marked as a ghost, so the next read fills it from the cell's GDS.
placeholders = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        placeholders.append(cell.cell_index())

# CELL LAYOUTS
# A cell that is already filled keeps its first layout, so the kit's cells
# inside the partition's GDS are read once only.
if not os.path.isfile(partition_gds):
    fail(f"the partition's GDS {partition_gds} does not exist")
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split() + [partition_gds]:
    layout.read(path, gds_options)

# CHECKS
# Only the cells that the DEF places are checked, since the SRAMs' own GDS
# holds a few empty cells.
empty = []
for index in placeholders:
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty))}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

partition_boxes = []
for instance in top.each_inst():
    if instance.cell.name == partition:
        partition_boxes.append(instance.bbox())
if len(partition_boxes) != 1:
    fail(f"{design} holds {len(partition_boxes)} instances of {partition}")

# FILL KEEP-OUT
# The partition brings its own fill, so the kit's metal fill is kept out of it
# by NoMetFiller, which gds_fill.py removes again.
top.shapes(layout.layer(160, 0)).insert(partition_boxes[0])

layout.write(output)
print(f"gds_merge: {design} with {len(list(top.called_cells()))} cells written to {output}")
