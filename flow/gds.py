#!/usr/bin/env python3
# ============================================================================
# gds.py  Final layout streamed to GDS with the kit's cells
# ============================================================================
import glob
import os
import re
import sys

import klayout.db as kdb

TOP = "johnstone_iotlb"

# The kit ships no layout for its SRAM and register file abstracts, so those
# cells stay empty, as black boxes.
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)")

definition, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = os.environ["FLOW_VTS"].split()


def fail(message):
    sys.exit(f"gds: {message}")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# LEF paths are absolute: the technology file would count them from the
# DEF's folder, and a via missing that way is only a warning.
with open(definition) as handle:
    used = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", handle.read().split("END COMPONENTS")[0], re.M))
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lefs += sorted(path for path in glob.glob(os.path.join(platform, "lef", "fake*.lef"))
               if os.path.splitext(os.path.basename(path))[0] in used)
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]
for path in lefs + cell_layouts:
    if not os.path.isfile(path):
        fail(f"missing {path}")

tech = kdb.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.dbu = 0.00025

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = kdb.Layout()
layout.read(definition, options)
if not layout.has_cell(TOP):
    fail(f"{definition} has no cell {TOP}")
top = layout.cell(TOP)

# The cells built from LEF abstracts are emptied and filled from the kit's
# layouts. The vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

merged = kdb.Layout()
merged.dbu = layout.dbu
merged.create_cell(TOP).copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
vias = [cell.name for cell in merged.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    fail("the layout holds no via cell")
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != TOP]
missing = [name for name in empty if not EMPTY_ALLOWED.match(name)]
if missing:
    fail(f"{len(missing)} cells have no layout, first {missing[0]}")
orphans = [cell.name for cell in merged.each_cell() if cell.name != TOP and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are placed nowhere, first {orphans[0]}")

merged.write(target)
print(f"gds: {target}, {merged.cells()} cells, {len(vias)} via cells, empty: {', '.join(sorted(empty)) or 'none'}")
