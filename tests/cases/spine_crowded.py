# ============================================================================
# spine_crowded.py : top with buffers added to the spine
# ============================================================================

import re
import sys

import odb
from openroad import Design, Tech

source, target_pct, result = sys.argv[1], float(sys.argv[2]), sys.argv[3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()
halo = round(2.16 * block.getDbUnitsPerMicron())
west = block.findInst("u_lane0").getBBox().xMax()
east = block.findInst("u_lane2").getBBox().xMin()

# Free area as the spine check takes it; the SRAMs stand apart
blocked = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("fakeram_"):
        box = inst.getBBox()
        blocked += (min(box.xMax() + halo, east) - max(box.xMin() - halo, west)) * \
                   (min(box.yMax() + halo, die.yMax()) - max(box.yMin() - halo, die.yMin()))
free = (east - west) * die.dy() - blocked
fill = re.compile(r"^(FILLER|DECAP)")
area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if not master.isBlock() and not fill.match(master.getName()) and west <= (box.xMin() + box.xMax()) / 2 < east:
        area += master.getWidth() * master.getHeight()
goal = target_pct / 100.0 * free

# Buffers stacked by the steering, a quarter of the way up the spine
master = tech.getDB().findMaster("BUFx24_ASAP7_75t_R")
count = 0
while area < goal:
    inst = odb.dbInst.create(block, master, f"crowd_buffer_{count}")
    inst.setLocation((west + east) // 2, die.yMin() + die.dy() // 4)
    inst.setPlacementStatus("PLACED")
    area += master.getWidth() * master.getHeight()
    count += 1

print(f"spine utilization about {100.0 * area / free:.2f}% ({count} buffers added)")
design.writeDb(result)
