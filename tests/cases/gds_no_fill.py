# ============================================================================
# gds_no_fill.py : lane GDS with its filler cells taken out
# ============================================================================

import os

import pya

layout = pya.Layout()
layout.read(os.environ["HANDOFF_GDS_SOURCE"])
lane = layout.cell(os.environ["HANDOFF_DESIGN"])

fillers = [instance for instance in lane.each_inst() if layout.cell(instance.cell_index).name.startswith("FILLER")]
for instance in fillers:
    instance.delete()
layout.write(os.environ["HANDOFF_GDS"])
print(f"[INFO HANDOFF] {len(fillers)} filler instances taken out")
