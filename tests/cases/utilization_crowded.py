# ============================================================================
# utilization_crowded.py : final lane with 4,000 um2 of extra buffers
# ============================================================================

import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
master = tech.getDB().findMaster("BUFx24_ASAP7_75t_R")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

added = 0
count = 0
while added < 4000 * dbu * dbu:
    inst = odb.dbInst.create(block, master, f"crowd_{count}")
    inst.setLocation(die.xMin() + die.dx() // 2, die.yMin() + die.dy() // 2)
    inst.setPlacementStatus("PLACED")
    added += master.getWidth() * master.getHeight()
    count += 1

design.writeDb(sys.argv[2])
