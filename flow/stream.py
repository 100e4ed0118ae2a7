# ==============================================================
# stream.py  Final DEF merged with the kit's cell layouts
# ==============================================================

import re
import sys

import pya

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

# Passed with -rd: tech, layer_map, lefs and gds (space separated),
# design (the DEF), top, out and, optionally, allow_empty.
lef_files = lefs.split()  # noqa: F821
gds_files = gds.split()  # noqa: F821
allowed_empty = globals().get("allow_empty", "")

technology = pya.Technology()
technology.load(tech)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map  # noqa: F821
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

# --------------------------------------------------------------
# Design and cells
# --------------------------------------------------------------

# The DEF reader makes each cell an empty outline from its LEF. Those
# outlines are cleared so that the kit's layouts fill them, while the
# via cells that the reader built stay.
layout = pya.Layout()
layout.read(design, options)  # noqa: F821
top_index = layout.cell(top).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for file in gds_files:
    layout.read(file)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))  # noqa: F821

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not (allowed_empty and re.match(allowed_empty, cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)

write_options = pya.SaveLayoutOptions()
write_options.write_context_info = False
final.write(out, write_options)  # noqa: F821
print(f"stream: {design} written to {out} with {final.cells()} cells")  # noqa: F821
