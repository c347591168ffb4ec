# GDS of a level: the DEF's wires, pins and placements with the platform's
# layer map, and the layouts of its cells and blocks merged in from their GDS.
#
#   klayout -zz -r flow/common/stream.py -rd tech=LYT -rd layout_def=DEF -rd out=GDS \
#     -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds BLOCK.gds ..." -rd empty=REGEXP

import re
import sys

import pya


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


lef_files = [f for f in lefs.split() if f]
gds_files = [f for f in gds.split() if f]
empty_pattern = re.compile(empty) if empty else None

# Design from the DEF
# Every macro is read as a ghost cell, an empty name that the cell
# libraries fill below, so no LEF abstract is drawn in its place.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"stream: {top.name} from the DEF, {top.child_instances()} instances")

# Cell layouts
# The first library that holds a cell fills it. A later copy of the same
# name, such as the standard cells inside a hardened block's GDS, is
# skipped, so every cell has one layout.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge)
    print(f"stream: merged {path}")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every cell under the top has a layout, or is allowed to stay empty
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if empty_pattern and empty_pattern.fullmatch(cell.name):
            # Written as an empty structure, so that every reference resolves
            cell.ghost_cell = False
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells: " + " ".join(c.name for c in layout.top_cells()))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
# No timestamps, so the same DEF always gives the same bytes
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"stream: wrote {out}, {len(list(top.called_cells()))} cells under {top.name}")
