"""Windows of the sign-off's sampled DRC that hold the revision's changed nets.

klayout -b -r drc_windows.py -rd def_file=DEF -rd tech=LYT -rd nets="N ..." -rd drc=SIGNOFF_DRC_FOLDER -rd out=TSV

The sign-off cuts the die into windows of about 10 um (the die's width and height each divided into whole
windows no wider than 10 um) and checks a sample of them, one GDS clip each. A clip's window is the grid cell
under the centre of the box common to its layers, since supply rails and straps run past the window on some. Every grid cell that a shape of a changed net touches is listed with the
nets in it and whether it was checked.
"""

import glob
import math
import os

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.net_property_name = 1
options.lefdef_config.dbu = 0.001
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()
columns = math.ceil(die.width() / 10.0 - 1e-9)
rows = math.ceil(die.height() / 10.0 - 1e-9)
pitch_x = die.width() / columns
pitch_y = die.height() / rows


def cell_of(x, y):
    return (min(columns - 1, max(0, int((x - die.left) / pitch_x))), min(rows - 1, max(0, int((y - die.bottom) / pitch_y))))


checked = set()
clips = sorted(glob.glob(os.path.join(drc, "window*.gds")))
if not clips:
    raise RuntimeError(f"drc windows: no window clip in {drc}")
for clip in clips:
    window = db.Layout()
    window.read(clip)
    box = None
    for index in window.layer_indexes():
        extent = window.top_cell().dbbox_per_layer(index)
        if not extent.empty():
            box = extent if box is None else box & extent
    if box is None or box.empty():
        raise RuntimeError(f"drc windows: {clip} holds no shape common to its layers")
    checked.add(cell_of(box.center().x, box.center().y))

changed = set(nets.split())
touched = {}
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        name = shape.property(1)
        if name not in changed:
            continue
        box = shape.dbbox()
        first = cell_of(box.left, box.bottom)
        last = cell_of(box.right, box.top)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                touched.setdefault((column, row), set()).add(name)

missing = changed - set().union(*touched.values()) if touched else changed
if missing:
    raise RuntimeError(f"drc windows: no shape of {' '.join(sorted(missing))} in {def_file}")

with open(out, "w") as stream:
    stream.write("column\trow\tx_um\ty_um\tchecked\tnets\n")
    for (column, row), names in sorted(touched.items(), key=lambda item: (item[0][1], item[0][0])):
        stream.write(f"{column}\t{row}\t{die.left + column * pitch_x:.2f}\t{die.bottom + row * pitch_y:.2f}\t"
                     f"{'yes' if (column, row) in checked else 'no'}\t{' '.join(sorted(names))}\n")
hits = sum(1 for key in touched if key in checked)
if len(checked) != len(clips):
    raise RuntimeError(f"drc windows: {len(clips)} clips map to {len(checked)} windows")
print(f"drc windows: {len(clips)} of {columns * rows} windows checked ({columns} x {rows} of "
      f"{pitch_x:.3f} x {pitch_y:.3f} um); the changed nets touch {len(touched)}, of which {hits} were checked, in {out}")
