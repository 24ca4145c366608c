# ============================================================================
# channel_wide.py : top with the north-west lane two grid steps higher
# ============================================================================

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

inst = block.findInst("u_lane1")
box = inst.getBBox()
inst.setPlacementStatus("PLACED")
inst.setLocation(inst.getLocation()[0], inst.getLocation()[1] + 2 * 8640)
inst.setPlacementStatus("FIRM")

design.writeDb(sys.argv[2])
