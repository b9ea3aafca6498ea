import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py BOXES PNG
boxes_file, png_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rge")
colors = {"die": "#000000", "logic": "#4a90d9", "register": "#2e7d32", "buffer": "#f5a623", "macro": "#8e44ad"}
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors, start=1)}

with open(boxes_file) as boxes:
    for line in boxes:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

layout.write(png_file + ".gds")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(png_file + ".gds", True)
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    kind = list(colors)[node.source_layer - 1]
    node.fill_color = 0xffffff if kind == "die" else int(colors[kind][1:], 16)
    node.frame_color = int(colors[kind][1:], 16)
    node.dither_pattern = 0
    node.width = 1
    properties.next()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
os.remove(png_file + ".gds")
