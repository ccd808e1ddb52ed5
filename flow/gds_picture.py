# ============================================================================
# gds_picture.py  Picture of the routed layers of a GDS
# ============================================================================
import sys

import pya

gds, picture = sys.argv[1], sys.argv[2]

# ASAP7 GDS layers of M2 to M7, datatype 0
colors = {20: 0x4A90D9, 30: 0xD98C4A, 40: 0x5CB85C, 50: 0xC9302C, 60: 0x8E44AD, 70: 0x333333}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
for layer, color in colors.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 640)
