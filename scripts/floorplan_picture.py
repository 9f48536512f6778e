# usage: python floorplan_picture.py SHAPES.txt PICTURE.png [WIDTH]
# draws the top's partitions, srams, pll and standard cells, each in a colour of its own
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

styles = {
    "die": ("#000000", 0, 0),
    "partition": ("#4a78b5", 1, 1),
    "sram": ("#e0b000", 2, 1),
    "pll": ("#c03030", 3, 1),
    "cell": ("#707070", 4, 1),
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for kind, (_, index, _) in styles.items()}
with open(shapes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()
for kind, (colour, number, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
