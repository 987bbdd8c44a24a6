"""Windows of the sign-off's sampled DRC that hold the revision's changed nets.

klayout -b -r drc_windows.py -rd def_file=DEF -rd tech=LYT -rd nets="N ..." -rd drc=SIGNOFF_DRC_FOLDER -rd out=TSV

The sign-off cuts the die into windows of about 10 um (the die's width and height each divided into whole
windows no wider than 10 um) and checks a sample of them, one GDS clip each. A clip holds every shape that
touches its window, so rails, straps and wires run past it. Its window is taken as
the grid cell that, widened by a margin, holds all of its vias, and of two such cells the one that holds more
of them and that no other clip takes. Every grid cell that a shape of a changed net touches is listed with the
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


# the via layers V1 to V8, whose shapes are small enough that they lie inside their window or its margin; a
# clip's vias must lie within a window widened by HALO on every side
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
HALO = 2.5

clips = sorted(glob.glob(os.path.join(drc, "window*.gds")))
if not clips:
    raise RuntimeError(f"drc windows: no window clip in {drc}")
choices = []
for clip in clips:
    window = db.Layout()
    window.read(clip)
    votes = {}
    extent = db.DBox()
    for number in VIA_LAYERS:
        index = window.find_layer(db.LayerInfo(number, 0))
        if index is None:
            continue
        for shape in window.top_cell().shapes(index).each():
            box = shape.dbbox()
            extent += box
            key = cell_of(box.center().x, box.center().y)
            votes[key] = votes.get(key, 0) + 1
    if not votes:
        raise RuntimeError(f"drc windows: {clip} holds no via")
    first = cell_of(extent.right - pitch_x - HALO, extent.top - pitch_y - HALO)
    last = cell_of(extent.left + HALO, extent.bottom + HALO)
    fitting = [(column, row) for column in range(first[0], last[0] + 1) for row in range(first[1], last[1] + 1)
               if die.left + column * pitch_x - HALO <= extent.left and extent.right <= die.left + (column + 1) * pitch_x + HALO
               and die.bottom + row * pitch_y - HALO <= extent.bottom and extent.top <= die.bottom + (row + 1) * pitch_y + HALO]
    if not fitting:
        raise RuntimeError(f"drc windows: the vias of {clip} fit no window")
    choices.append((clip, sorted(fitting, key=lambda key: -votes.get(key, 0))))

# each window is checked once, so a clip whose vias fit two windows takes the one that no other clip needs
checked = set()
for clip, fitting in sorted(choices, key=lambda choice: len(choice[1])):
    free = [key for key in fitting if key not in checked]
    if not free:
        raise RuntimeError(f"drc windows: every window that {clip} fits is taken by another clip")
    checked.add(free[0])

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
