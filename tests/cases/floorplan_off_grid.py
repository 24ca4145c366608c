# ============================================================================
# floorplan_off_grid.py : placed lane with one SRAM moved off its grid
# ============================================================================

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# North-east staging SRAM, 0.5 um east of its planned place
inst = block.findInst("u_stage1.u_macro")
box = inst.getBBox()
inst.setPlacementStatus("PLACED")
inst.setLocation(box.xMin() + 500, box.yMin())
inst.setPlacementStatus("FIRM")

design.writeDb(sys.argv[2])
