# Chehalis-GZC layout picture

import pya

# The caller passes boxes_file, png_file and title with -rd
colors = {
    "die": 0xffffff,
    "core": 0xf4f4f4,
    "u_lane0": 0x1f77b4,
    "u_lane1": 0x2ca02c,
    "u_lane2": 0xff7f0e,
    "u_lane3": 0x9467bd,
    "u_result_fmt": 0xd62728,
    "u_desc_store": 0x8c564b,
    "u_frame_seq": 0xe377c2,
    "u_ring": 0x17becf,
    "other": 0xc0c0c0,
    "macro": 0xbcbd22,
    "keepout": 0x000000,
    "pin": 0x000000,
}

# Put each unit on a layer of its own
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("chehalis_gzc")
layers = {unit: layout.layer(index, 0) for index, unit in enumerate(colors)}
with open(boxes_file) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        top.shapes(layers.get(unit, layers["other"])).insert(pya.DBox(x1, y1, x2, y2))
print(f"Read {boxes_file}")

# Draw filled boxes, units in front of the core
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "chehalis_gzc"
view.clear_layers()
for unit, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(unit)}/0@{index + 1}"
    properties.fill_color = colors[unit] | 0xff000000
    properties.frame_color = colors[unit] | 0xff000000
    properties.dither_pattern = 5 if unit == "keepout" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 730)
print(f"Wrote {png_file} ({title})")
