# ============================================================================
# picture.py  Layout picture of a placed DEF
# ============================================================================
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x28")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
# Cells come from LEF alone, so their geometry and outline stand in for GDS.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (31/0)"
options.lefdef_config = config
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Shapes by kind
# ----------------------------------------------------------------------------
# Colours, in drawing order: outline, logic, flops, macros, top straps, pins
kinds = [
    ("die", "#000000", False),
    ("logic", "#9bb7d4", True),
    ("flops", "#d9822b", True),
    ("macros", "#3f6e9e", True),
    ("straps", "#c8c8c8", False),
    ("pins", "#c0392b", True),
]
drawing = db.Layout()
drawing.dbu = layout.dbu
sheet = drawing.create_cell("picture")
layers = {name: drawing.layer(index, 0) for index, (name, _, _) in enumerate(kinds)}

sheet.shapes(layers["die"]).insert(top.bbox())
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name in macros:
        kind = "macros"
    elif name.startswith(("SDF", "DFF")):
        kind = "flops"
    else:
        kind = "logic"
    sheet.shapes(layers[kind]).insert(inst.bbox())

for info in layout.layer_infos():
    if info.name == "M9":
        sheet.shapes(layers["straps"]).insert(top.shapes(layout.layer(info)))
    if info.name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(layout.layer(info)).each():
            sheet.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 400))

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(drawing, False)
view.clear_layers()
for name, colour, filled in kinds:
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(name)}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
height = int(width * top.bbox().height() / top.bbox().width()) + 40
view.save_image(picture, width, height)
