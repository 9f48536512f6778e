import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# fill, text and pin layers hide the wiring
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().name or ""
    if any(key in name for key in ("filler", "nofill", "text", "Text", "pin", "Pin")):
        layer.current().visible = False
    layer.next()

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
