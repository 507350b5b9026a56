# Layout picture of a placed level from scripts/layout_boxes.tcl's boxes, for klayout -zz -r
# Usage: BOXES=x.boxes PNG=x.png klayout -zz -r scripts/layout_picture.py

import os
import pya

# colours by unit; flops of the partition are drawn as their own group
COLORS = {
    "partition": 0xc8c8c8, "sram": 0x505050, "tap": 0xe0e0e0, "pin": 0xff6600, "other": 0x999999,
    "flop": 0x3355cc, "u_req_in": 0x1f77b4, "u_store_buf": 0x2ca02c, "u_queue": 0x8c564b, "u_key": 0x9467bd,
    "u_sort": 0xd62728, "u_rank": 0xe377c2, "u_issue": 0x000000, "u_result": 0x17becf, "u_regs": 0xbcbd22,
    "u_write_select": 0x2ca02c, "u_scatter": 0xd62728,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    return layers[kind]


for line in open(os.environ["BOXES"]):
    kind, *corners = line.split()
    box = pya.Box(*map(int, corners))
    if kind != "die" and kind not in COLORS:
        kind = "other"
    if kind == "pin":
        box = box.enlarged(400, 400)
    top.shapes(layer(kind)).insert(box)

# The view loads a stream file, so the boxes go through one in the build folder.
stream = os.environ["PNG"] + ".gds"
layout.write(stream)
view = pya.LayoutView()
view.load_layout(stream, False)
view.max_hier()
names = {layout.get_info(index).layer: kind for kind, index in layers.items()}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current()
    kind = names.get(properties.source_layer, "other")
    if kind == "die":
        properties.frame_color = 0x000000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
        properties.width = 2
    else:
        properties.fill_color = COLORS[kind]
        properties.frame_color = COLORS[kind]
        properties.dither_pattern = 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1400")), int(os.environ.get("HEIGHT", "1150")))
