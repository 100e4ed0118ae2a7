# ==============================================================
# fill_active.py  Activ and GatPoly fill in the top cell
# ==============================================================

import sys
import time

import pya

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

# Passed with -rd: input and output (GDS files).
source_file = input  # noqa: F821
target_file = output  # noqa: F821

# --------------------------------------------------------------
# Rules
# --------------------------------------------------------------

# One tile, in um: an Activ bar and a GatPoly bar side by side. Tiles
# abut, so the insets keep AFil.b (0.42) and GFil.c (0.8) between
# neighbours; both bars stay under the 5 um width limit.
TILE_WIDTH  = 6.0
TILE_HEIGHT = 5.0
BARS        = {"Activ":   ((1, 22), (0.3, 0.4, 2.3, 4.6)),
               "GatPoly": ((5, 22), (2.9, 0.4, 5.7, 4.6))}

# Widest spacing that a fill shape owes anything drawn: GFil.d, GFil.e
# and AFil.c (1.1); AFil.c1, AFil.d and AFil.e ask for less.
CLEARANCE   = 1.1

# Cells that hold nothing but these layers (vias, metal fill) are no
# keep-out; any other layer, Passiv and the boundary included, is.
WIRING      = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
BOUNDARY    = {39, 189}

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

started = time.time()
layout = pya.Layout()
layout.read(source_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def units(value):
    return round(value / dbu)


# --------------------------------------------------------------
# Seal ring
# --------------------------------------------------------------

# The seal ring's cell spans the whole die, so its outline would keep
# out everything: fill goes inside the hole of its rings instead.
def is_seal_ring(cell):
    box = cell.bbox()
    return box.width() * box.height() > 0.9 * die.width() * die.height()


inside = pya.Region(die)
seal_rings = [cell for cell in (instance.cell for instance in top.each_inst()) if is_seal_ring(cell)]
for ring in {cell.cell_index(): cell for cell in seal_rings}.values():
    for layer in layout.layer_indexes():
        shapes = pya.Region(ring.begin_shapes_rec(layer))
        holes = pya.Region()
        for polygon in shapes.merged().each():
            for hole in range(polygon.holes()):
                holes.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
        if not holes.is_empty():
            inside &= holes

if not seal_rings:
    print("fill: no seal ring found, filling the whole die")

# --------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------

def is_outline(cell):
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in WIRING and not cell.bbox_per_layer(layer).empty():
            return True
    return False


outline_of = {}
keep_out = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in outline_of:
        outline_of[index] = not is_seal_ring(instance.cell) and is_outline(instance.cell)
    if outline_of[index]:
        keep_out.insert(instance.bbox())

for layer in layout.layer_indexes():
    if layout.get_info(layer).layer not in WIRING | BOUNDARY:
        keep_out.insert(top.shapes(layer))

clearance = units(CLEARANCE)
room = inside.sized(-clearance) - keep_out.merged().sized(clearance)

# --------------------------------------------------------------
# Tiles
# --------------------------------------------------------------

tile_name = "ctc_active_fill_tile"
tile = layout.create_cell(tile_name)
for (number, datatype), (left, bottom, right, upper) in BARS.values():
    bar = pya.Box(units(left), units(bottom), units(right), units(upper))
    tile.shapes(layout.layer(number, datatype)).insert(bar)

# The origin stays fixed at the die's corner: left free, fill_region
# shifts each polygon's pattern to the nanometre and puts the shapes
# off the kit's 5 nm grid.
scratch = layout.create_cell("ctc_active_fill")
pitch = pya.Box(0, 0, units(TILE_WIDTH), units(TILE_HEIGHT))
scratch.fill_region(room, tile.cell_index(), pitch, pya.Point(die.left, die.bottom))
tiles = sum(instance.cell_inst.size() for instance in scratch.each_inst())
if tiles == 0:
    print("fill: no room for a single tile")
    sys.exit(1)

# Shapes go flat into the top cell, so the GDS gains no cell that the
# database lacks.
scratch.flatten(True)
areas = {}
for name, ((number, datatype), _) in BARS.items():
    layer = layout.layer(number, datatype)
    shapes = scratch.shapes(layer)
    areas[name] = pya.Region(shapes).area() * dbu * dbu
    top.shapes(layer).insert(shapes)
layout.delete_cell(scratch.cell_index())
if layout.has_cell(tile_name):
    layout.delete_cell(layout.cell(tile_name).cell_index())

# --------------------------------------------------------------
# Output
# --------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(target_file, options)

die_area = die.width() * die.height() * dbu * dbu
shares = ", ".join(f"{name} {area:.0f} um2 ({100 * area / die_area:.2f}% of the die)" for name, area in areas.items())
print(f"fill: {tiles} tiles, {shares}, in {time.time() - started:.0f} s")
print(f"fill: {source_file} written to {target_file}")
