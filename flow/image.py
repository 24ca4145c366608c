# ============================================================================
# image.py : PNG of a layout, from its GDS or DEF
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from settings import kit_views, read_settings

settings = read_settings(os.environ["FLOW_CONFIG"])
source = os.environ["IMAGE_SOURCE"]
target = os.environ["IMAGE_FILE"]
height = int(os.environ.get("IMAGE_HEIGHT", "800"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# A DEF is read with the LEFs given in full, as in gds.py
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in kit_views(settings)[0]]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# Cells as flat boxes under the top's own wires; their insides are noise at
# this size
cells = top.shapes(layout.layer(1000, 0))
macros = top.shapes(layout.layer(1001, 0))
for instance in top.each_inst():
    box = instance.bbox()
    (macros if box.to_dtype(layout.dbu).area() > 100 else cells).insert(box)
top.clear_insts()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier_levels = 1
view.clear_layers()

colours = [(1000, "#a0a0a0"), (1001, "#404040"), (19, "#4060c0"), (20, "#30a030"), (30, "#d03030"),
           (40, "#e09020"), (50, "#8040c0"), (60, "#806040")]
shown = [int(number) for number in os.environ.get("IMAGE_LAYERS", "1000 1001 19 20 30 40 50 60").split()]
for number, colour in colours:
    if number not in shown:
        continue
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = layer.frame_color = int(colour[1:], 16)
    layer.dither_pattern = 0 if number >= 1000 else 2
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
box = top.dbbox()
width = int(round(height * box.width() / box.height()))
view.save_image(target, width, height)
print(f"[INFO IMAGE] {target}, {width} x {height} px")
