# Dowitcher GDS merge

import sys
import pya

lefs = lefs.split()
cells = cells.split()

# Read the routed DEF with the abstracts
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"gds: read {globals()['def']}, top cell {top.name}")

# Replace the abstracts by the cells' own layouts
used = {layout.cell(index).name for index in top.called_cells()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Drop library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every used cell must have a layout now
empty = [name for name in sorted(used) if layout.cell(name) is None or layout.cell(name).is_empty()]
if empty:
    print("gds: cells without a layout: " + " ".join(empty[:20]))
    sys.exit(1)
layout.write(gds)
print(f"gds: wrote {gds} with {len(used)} cells")
