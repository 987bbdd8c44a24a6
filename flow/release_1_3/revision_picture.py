"""Picture of one changed region of a revised layout.

klayout -b -r revision_picture.py -rd def_file=DEF -rd tech=LYT -rd nets="N ..." -rd area="X0 Y0 X1 Y1" -rd out=PNG

The DEF is read with the level's technology, every shape keeps its net's name, and the changed nets' wires and
vias are copied onto a layer of their own, drawn bright over the dimmed layout.
"""

import klayout.db as db
import klayout.lay as lay

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.net_property_name = 1
options.lefdef_config.dbu = 0.001
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(def_file, options, technology.name)
layout = view.cellview(0).layout()
top = layout.top_cell()

changed = set(nets.split())
highlight = layout.layer(db.LayerInfo(1000, 0, "revision nets"))
found = set()
for index in layout.layer_indexes():
    if index == highlight:
        continue
    for shape in top.shapes(index).each():
        name = shape.property(1)
        if name in changed:
            top.shapes(highlight).insert(shape.polygon if not shape.is_box() else shape.box)
            found.add(name)

missing = changed - found
if missing:
    raise RuntimeError(f"revision picture: no shape of {' '.join(sorted(missing))} in {def_file}")

view.add_missing_layers()
for layer in view.each_layer():
    layer.frame_color = 0x505050
    layer.fill_color = 0x303030
    layer.dither_pattern = 1
properties = lay.LayerProperties()
properties.source = "1000/0"
properties.fill_color = 0xffe000
properties.frame_color = 0xffe000
properties.dither_pattern = 0
properties.width = 3
view.insert_layer(view.end_layers(), properties)

x0, y0, x1, y1 = (float(value) for value in area.split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.max_hier()
view.save_image(out, 1200, int(1200 * (y1 - y0) / (x1 - x0)))
print(f"revision picture: {len(found)} nets in {out}")
