import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

colours = {
    "die": 0xffffff, "sram": 0x808080, "soft": 0xd0d0d0, "hard": 0x404040, "pin": 0xff0000, "other": 0x303030,
    "u_correlator": 0x1f77b4, "u_sorter": 0xff7f0e, "u_control": 0x2ca02c,
    "g_chip[0].u_ring": 0xd62728, "g_chip[0].u_decoder": 0x9467bd,
    "g_chip[1].u_ring": 0x8c564b, "g_chip[1].u_decoder": 0xe377c2,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("stub_finder")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]


for line in open(boxes):
    kind, name, x0, y0, x1, y1 = line.replace("{", "").replace("}", "").split()
    key = {"cell": name if name in colours else "other", "blockage": name}.get(kind, kind)
    if kind == "die":
        key = "die"
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    if kind == "pin":
        box = box.enlarged(3, 3)
    top.shapes(layer(key)).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = ["die", "soft", "hard", "sram"] + [key for key in colours if key not in ("die", "sram", "soft", "hard", "pin")] + ["pin"]
for key in order:
    if key not in layers:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[key]).layer}/0"
    colour = colours.get(key, 0x000000)
    props.fill_color = colour
    props.frame_color = 0x000000 if key == "die" else colour
    props.dither_pattern = 1 if key in ("die", "soft") else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, int(900 * top.dbbox().height() / top.dbbox().width()))
