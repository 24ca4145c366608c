# ============================================================================
# layout.py : PNG of the top with its blocks drawn in
# ============================================================================

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from settings import read_settings

settings = read_settings(os.environ["FLOW_CONFIG"])
source = os.environ["IMAGE_SOURCE"]
target = os.environ["IMAGE_FILE"]
height = int(os.environ.get("IMAGE_HEIGHT", "800"))
blocks = os.environ.get("IMAGE_BLOCKS", "").split()

# The SRAMs are empty cells in the stream, so their size comes from the
# kit's abstracts
sizes = {}
for macro in (settings.get("MACROS", "") + " " + settings.get("LANE_MACROS", "")).split():
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{macro}.lef")
    width, height_um = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", open(lef).read()).groups()
    sizes[macro] = pya.DBox(0, 0, float(width), float(height_um))

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
cells = layout.layer(1000, 0)
outlines = layout.layer(1002, 0)

# In the top and in each block, row cells become flat boxes and macros
# outlines; the blocks stay instances, so that their own layout is drawn.
# Via cells, fill and taps are left out.
for parent in [top] + [layout.cell(name) for name in blocks]:
    if parent is None:
        continue
    kept = []
    for instance in parent.each_inst():
        child = layout.cell(instance.cell_index)
        box = instance.bbox()
        if child.name in blocks:
            kept.append(instance.cell_inst)
            parent.shapes(outlines).insert(box)
        elif child.name in sizes:
            parent.shapes(outlines).insert(instance.dcplx_trans * sizes[child.name])
        elif box.to_dtype(layout.dbu).area() > 100:
            parent.shapes(outlines).insert(box)
        elif not child.name.startswith(("FILLER", "TAPCELL")) and "VIA" not in child.name.upper():
            parent.shapes(layout.layer(1000, 0)).insert(box)
    parent.clear_insts()
    for array in kept:
        parent.insert(array)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier_levels = 2
view.clear_layers()

# Outlines over the wires, wires over the cells; the first layer is drawn
# on top. The grid's straps on M5 and above would hide the rest.
colours = [(1002, "#000000", 1), (40, "#e09020", 2), (30, "#d03030", 2), (20, "#30a030", 2),
           (1000, "#b8b8b8", 0)]
for number, colour, pattern in colours:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@*"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = 2 if number == 1002 else 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.dbbox()
width = int(round(height * box.width() / box.height()))
view.save_image(target, width, height)
print(f"[INFO IMAGE] {target}, {width} x {height} px, blocks {blocks}")
