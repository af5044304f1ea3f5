"""Placement picture of the top: picture.py SHAPES PNG"""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, png_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
styles = {
    "die": ("#000000", 1, 1), "partition": ("#4f81bd", 2, 5), "keepout": ("#c0504d", 3, 0),
    "cell": ("#9bbb59", 4, 0), "clock": ("#f79646", 5, 0), "entry": ("#7030a0", 6, 0),
}
layers = {kind: layout.layer(number, 0) for kind, (_, number, _) in styles.items()}
labels = layout.layer(10, 0)

with open(shapes_path) as handle:
    for line in handle:
        words = line.split()
        kind = words[0]
        box = db.DBox(*map(float, words[1:5]))
        if kind == "entry":
            box = box.enlarged(1.5, 1.5)
        if kind in ("cell", "clock"):
            box = box.enlarged(0.3, 0.3)
        top.shapes(layers[kind]).insert(box)
        if kind == "partition":
            orient = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}.get(words[6], words[6])
            text = db.DText("%s %s" % (words[5].split(".")[-1], orient), box.left + 2, box.top - 6)
            top.shapes(labels).insert(text)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (color, number, dither) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = dither
    props.width = 2 if kind == "die" else 1
    view.insert_layer(view.end_layers(), props)
text_props = lay.LayerPropertiesNode()
text_props.source = "10/0"
text_props.frame_color = 0
view.insert_layer(view.end_layers(), text_props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "4")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 800, 940)
