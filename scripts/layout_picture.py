import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py BOXES PNG [WIDTH]
boxes_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# KINDS
# Fill colour, frame colour and stipple of each kind of box, drawn in this
# order so that macros and pins stay visible above the cells.
styles = [
    ("die", 0xffffff, 0x000000, 0),
    ("core", 0xf4f4f4, 0x808080, 0),
    ("blockage_M6", 0x9fd8d8, 0x5fb0b0, 5),
    ("supply_pin", 0xe0e0e0, 0xb0b0b0, 0),
    ("cell", 0x8fa8d0, 0x8fa8d0, 0),
    ("tap", 0xb0b0b0, 0xb0b0b0, 0),
    ("clock", 0xd04040, 0xd04040, 0),
    ("macro", 0xe0c080, 0x806020, 0),
    ("pin", 0x000000, 0x000000, 0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, (kind, fill, frame, pattern) in enumerate(styles):
    layers[kind] = layout.layer(number + 1, 0)

with open(boxes_path) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind not in layers:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for number, (kind, fill, frame, pattern) in enumerate(styles):
    props = lay.LayerProperties()
    props.source = "%d/0@%d" % (number + 1, index + 1)
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, width)
