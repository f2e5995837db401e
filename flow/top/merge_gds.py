import os
import re
import sys

import klayout.db as db


def env_list(name):
    return os.environ.get(name, "").split()


# the routed top, read from its DEF with the kit's layer map and every LEF by its full path
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.environ["TECH_LEF"]] + env_list("SC_LEF") + env_list("ADDITIONAL_LEFS")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()

# cells and partitions take their own layouts in place of the LEF views, each by its name, so the
# partitions' cells and the top's are the same cells
black_boxes = set(env_list("BLACK_BOXES"))
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
replaced = set()
for path in env_list("GDS_FILES"):
    if not os.path.isfile(path):
        sys.exit(f"merge: no layout {path}")
    source = db.Layout()
    source.read(path)
    replaced.update(cell.name for cell in source.each_cell())
    layout.read(path, overwrite)
if top.name in replaced:
    sys.exit(f"merge: a layout holds a cell named {top.name}")

# the coefficient macros are black boxes: their instances stay, with no shapes of their own
for name in black_boxes:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"merge: no black box {name} in the design")
    cell.clear()

# every cell that came from a LEF macro must have taken a layout, vias aside
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
missing = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros and name not in replaced and name not in black_boxes:
        missing.append(name)
if missing:
    sys.exit(f"merge: no layout for {len(set(missing))} cells, such as {sorted(set(missing))[:5]}")

# the L outline, as the DEF gives it
die_layer = layout.find_layer(235, 0)
if die_layer is None or top.shapes(die_layer).is_empty():
    sys.exit("merge: the die outline is missing")
outline = db.Region(top.shapes(die_layer))
corners = sum(polygon.num_points() for polygon in outline.each())
print(f"merge: {len(replaced)} cells from layouts, black boxes {sorted(black_boxes)}, outline of {corners} corners")

# library cells that the design does not use go, so the design is the one top cell
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

layout.write(os.environ["GDS_OUT"])
