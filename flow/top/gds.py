# ============================================================================
# gds.py : top DEF merged with the lane and the kit's cell GDS
# ============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from settings import VT_TAGS, kit_views, read_settings

settings = read_settings(os.environ["FLOW_CONFIG"])
out_dir = os.environ["OUT_DIR"]
design = settings["DESIGN"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer map and reader options from the kit's technology, LEFs in full
lefs, _ = kit_views(settings)
lefs.append(os.path.join(os.environ["LANE_VIEWS"], "csc_lane.lef"))
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]

layout = pya.Layout()
layout.read(f"{out_dir}/6_final.def", options)
top = layout.cell(design)

# Abstracts give way to layouts. The top's vias are renamed first, since the
# lane's stream holds vias of the same names with other arrays.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        layout.rename_cell(cell.cell_index(), f"{design}_{cell.name}")
    else:
        cell.clear()
layout.read(os.environ["LANE_GDS"])

# The kit's cells replace the copies that came with the lane
kit = pya.LoadLayoutOptions()
kit.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in settings["VT_LIST"].split():
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds", kit)

# The deck reads metal on datatype 0, and the DEF's pins stand on 251
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype == 251:
        pins = top.shapes(layout.layer(info.layer, 251))
        top.shapes(layout.layer(info.layer, 0)).insert(pins)

# The kit has no SRAM layout: the SRAMs stay empty cells, black boxes drawn
# by their LEF pins
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
macros = settings["MACROS"].split() + settings["LANE_MACROS"].split()
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
missing = [name for name in empty if name not in macros]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    print(f"[ERROR GDS] cells without layout {missing}, orphan cells {orphans}")
    sys.exit(1)
print(f"[INFO GDS] SRAMs as black boxes: {empty}")

stream.write(f"{out_dir}/6_final.gds")
print(f"[INFO GDS] {out_dir}/6_final.gds")
