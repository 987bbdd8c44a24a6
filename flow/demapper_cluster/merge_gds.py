import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design)

# the DEF reader draws every cell from its LEF; those drawings go, and the cells wait for their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# the partition's GDS comes first and brings the kit's cells that it holds, and the kit's own files then fill only
# the cells still waiting, so that no cell gets its shapes twice
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks.split() + cells.split():
    layout.read(path, options)

# every cell under the top has shapes, but for the memories, which have none
allowed = re.compile(empty) if empty else None
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

# only the top and what it calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(out)
print(f"wrote {out}: {len(list(top.called_cells()))} cells under {design}")
