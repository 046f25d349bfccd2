# Chehalis-GZC routed layout picture

import pya

# The caller passes gds_file and png_file with -rd
layers = [
    ("Metal2", 10, 0xd62728),
    ("Metal3", 30, 0x2ca02c),
    ("Metal4", 50, 0x1f77b4),
    ("Metal5", 67, 0xff7f0e),
    ("TopMetal1", 126, 0x7f7f7f),
    ("TopMetal2", 134, 0x404040),
]

# Load the stream and draw the routing layers, top metals faint
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.clear_layers()
for name, number, color in layers:
    properties = pya.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{number}/0@1"
    properties.fill_color = color | 0xff000000
    properties.frame_color = color | 0xff000000
    properties.dither_pattern = 1 if name.startswith("Top") else 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 728)
print(f"Wrote {png_file}")
