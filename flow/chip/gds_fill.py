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

# The metal fill keep-out over the partition has served its purpose.
top.shapes(layout.layer(160, 0)).clear()

# FILL AREA
# Activ and GatPoly fill lie inside the seal ring and outside every cell, 2 um
# clear of the ring and 1.5 um clear of each cell's outline. That covers the
# fill's spacing to Activ, GatPoly, Cont and NWell (AFil.c, AFil.c1, AFil.d,
# GFil.d, GFil.e) without reading the cells' shapes.
edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
if edge_seal.is_empty():
    fail("no seal ring (EdgeSeal) in the layout")
area = edge_seal.holes().sized(-microns(2.0))

cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith("_FILL_CELL") or name.startswith("sealring"):
        continue
    cells.insert(instance.bbox())
area -= cells.sized(microns(1.5))

# FILL TILE
# The pads bring Activ but almost no GatPoly, so the tile favours GatPoly. Each
# 5 um tile holds a 2.8 um Activ square and a 1.6 um GatPoly column between the
# squares, 31% Activ and 32% GatPoly. The columns of stacked tiles join.
tile = layout.create_cell(f"{design}_ACTIV_GATPOLY_FILL")
tile.shapes(layout.layer(1, 22)).insert(pya.Box(0, 0, microns(2.8), microns(2.8)))
tile.shapes(layout.layer(5, 22)).insert(pya.Box(microns(3.1), 0, microns(4.7), microns(5.0)))
footprint = pya.Box(0, 0, microns(5.0), microns(5.0))
top.fill_region(area, tile.cell_index(), footprint, pya.Point(0, 0))

activ_fill = pya.Region(top.begin_shapes_rec(layout.layer(1, 22)))
if activ_fill.is_empty():
    fail("no fill tile fits")
print(f"gds_fill: {activ_fill.count()} Activ and GatPoly tiles over {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
