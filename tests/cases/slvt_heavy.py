# ============================================================================
# slvt_heavy.py : placed top with every logic cell moved to SLVT
# ============================================================================

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
db = tech.getDB()

for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().getType() != "CORE" or not name.endswith(("_R", "_L")):
        continue
    slvt = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if slvt is not None:
        inst.swapMaster(slvt)

design.writeDb(sys.argv[2])
