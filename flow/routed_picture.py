# ============================================================================
# routed_picture.py  Picture of the routed block with its clock wires
# ============================================================================
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_names = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", f"{name}.lef") for name in macro_names]
)
config.macro_resolution_mode = 1
config.net_property_name = "net"
options.lefdef_config = config
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Shapes by kind
# ----------------------------------------------------------------------------
# The trunk and H-tree are told from the tap trees below them by net name.
trunk_net = re.compile(r"^(clk|clk_axi|clock_trunk\S*|clock_htree\S*)$")
clock_net = re.compile(r"^(clock_\S+|clknet_\S+|clkbuf_\S+|\S*clock_tap\S*)$")
# Signal wires are stippled, so that the cells and macros show through them.
kinds = [
    ("die", "#000000", 1),
    ("cells", "#cfe0c3", 0),
    ("macros", "#3f6e9e", 0),
    ("signal wires", "#b4b4b4", 12),
    ("clock wires", "#f08c3c", 0),
    ("clock trunk", "#b0001e", 0),
]
drawing = db.Layout()
drawing.dbu = layout.dbu
sheet = drawing.create_cell("picture")
layers = {name: drawing.layer(index, 0) for index, (name, _, _) in enumerate(kinds)}

sheet.shapes(layers["die"]).insert(top.bbox())
counts = {"cells": 0, "macros": 0, "clock wires": 0, "clock trunk": 0}
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        continue
    kind = "macros" if name in macro_names else "cells"
    sheet.shapes(layers[kind]).insert(inst.bbox())
    counts[kind] += 1

for info in layout.layer_infos():
    if info.name not in ("M5", "M6", "M7"):
        continue
    for shape in top.shapes(layout.layer(info)).each():
        properties = dict(layout.properties(shape.prop_id)) if shape.prop_id else {}
        net = properties.get("net", "")
        if net and trunk_net.match(net):
            sheet.shapes(layers["clock trunk"]).insert(shape.bbox().enlarged(400, 400))
            counts["clock trunk"] += 1
        elif net and clock_net.match(net):
            sheet.shapes(layers["clock wires"]).insert(shape.bbox().enlarged(150, 150))
            counts["clock wires"] += 1
        elif net and net not in ("VDD", "VSS"):
            sheet.shapes(layers["signal wires"]).insert(shape.bbox())

# A picture without macros or clock wires would not show what it claims.
for kind, count in counts.items():
    if count == 0:
        sys.exit(f"routed_picture: no {kind} in {definition}")
print(f"routed_picture: {counts['cells']} cells, {counts['macros']} macros, "
      f"{counts['clock trunk']} trunk and {counts['clock wires']} other clock wire shapes on M5 to M7")

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(drawing, False)
view.clear_layers()
for name, colour, pattern in kinds:
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(name)}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(width * top.bbox().height() / top.bbox().width()) + 40
view.save_image(picture, width, height)
