import sys

import pya


def fail(message):
    print(f"gds_fill: {message}")
    sys.exit(1)


def microns(value):
    return int(round(value / layout.dbu))


layout = pya.Layout()
layout.read(input)
top = layout.cell(design)
if top is None or len(layout.top_cells()) != 1:
    fail(f"{input} must hold {design} as its only top cell")
outline = pya.Region(top.bbox())

# FILL AREA
# Activ and GatPoly fill go only where no cell lies, 1.5 um clear of each
# cell's outline and 2 um inside the partition's edge. That keeps the fill's
# spacing to Activ, GatPoly, Cont and NWell (AFil.c, AFil.c1, AFil.d, GFil.d,
# GFil.e) without reading the cells' shapes.
area = outline.sized(-microns(2.0))
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
area -= cells.sized(microns(1.5))

# FILL TILE
# Each 5 um tile holds a 2.8 um Activ square and a 1.6 um GatPoly column.
tile = layout.create_cell(f"{design}_ACTIV_GATPOLY_FILL")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(0, 0, microns(2.8), microns(2.8)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(microns(3.1), 0, microns(4.7), microns(5.0)))
footprint = pya.Box(0, 0, microns(5.0), microns(5.0))
top.fill_region(area, tile.cell_index(), footprint, pya.Point(0, 0))

tiles = sum(1 for instance in top.each_inst() if instance.cell_index == tile.cell_index())
if tiles == 0:
    fail("no fill tile fits")
print(f"gds_fill: {tiles} Activ and GatPoly tiles over {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
