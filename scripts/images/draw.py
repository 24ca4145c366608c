# ============================================================================
# draw.py : PNG of marked boxes: units, clock trees, macros
# ============================================================================

import os

import pya

marks = os.environ["IMAGE_MARKS"]
target = os.environ["IMAGE_FILE"]
height = int(os.environ.get("IMAGE_HEIGHT", "800"))

# Styles by mark: colour, solid fill or outline only, line width. Marks
# without a style are units, which take the palette in turn.
STYLES = {
    "die": ("#000000", False, 1),
    "cell": ("#e4e4e4", True, 0),
    "other": ("#c8c8c8", True, 0),
    "macro": ("#000000", False, 2),
    "clock": ("#d02020", True, 0),
    "buffer": ("#2040d0", True, 0),
    "gate": ("#10a010", True, 0),
}
PALETTE = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#7f7f7f",
           "#bcbd22", "#17becf", "#393b79", "#ad494a", "#637939", "#843c39"]
LABELS = {"other": "other", "clock": "clock nets", "buffer": "clock buffers", "gate": "clock gates"}
# Drawn last so that they stay on top
ON_TOP = ["clock", "buffer", "gate", "macro", "die"]

layout = pya.Layout()
top = layout.create_cell("marks")
layers = {}
scale = 1.0
with open(marks) as stream:
    for line in stream:
        words = line.split()
        if words[0] == "dbu":
            scale = 1.0 / int(words[1])
            layout.dbu = 0.001
            continue
        name = words[0]
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        x0, y0, x1, y1 = (int(word) * scale for word in words[1:5])
        top.shapes(layers[name]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier_levels = 1
view.clear_layers()

# Legend: one line a unit, coloured as in the picture
names = [name for name in layers if name not in ON_TOP] + [name for name in ON_TOP if name in layers]
units = [name for name in names if name not in STYLES]
keyed = units + [name for name in LABELS if name in layers]
die = top.dbbox()
line_height = die.height() / 40
legend = layout.layer(1000, 0)
# Room for the legend, on a layer that is not drawn
if keyed:
    room = layout.layer(1001, 0)
    top.shapes(room).insert(pya.DBox(die.right, die.top, die.right + 9 * line_height, die.top - line_height))
for index, name in enumerate(keyed):
    y = die.top - (index + 1) * line_height
    box = pya.DBox(die.right + line_height, y, die.right + 1.8 * line_height, y + 0.8 * line_height)
    top.shapes(layers[name]).insert(box)
    top.shapes(legend).insert(pya.DText(LABELS.get(name, name), die.right + 2.2 * line_height, y))

palette = iter(PALETTE)
for name in names:
    colour, solid, width = STYLES.get(name) or (next(palette), True, 0)
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if solid else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
if keyed:
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.frame_color = 0
    view.insert_layer(view.end_layers(), node)
    view.set_config("default-text-size", str(0.7 * line_height))
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")

view.zoom_fit()
box = top.dbbox()
width = int(round(height * box.width() / box.height()))
view.save_image(target, width, height)
print(f"[INFO IMAGE] {target}, {width} x {height} px")
