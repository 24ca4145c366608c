# ============================================================================
# utilization_shifted.py : lane with cells added or removed to a given figure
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

# Free area as the utilization check takes it; the macros stand apart
blocked = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        blocked += (min(box.xMax() + halo, die.xMax()) - max(box.xMin() - halo, die.xMin())) * \
                   (min(box.yMax() + halo, die.yMax()) - max(box.yMin() - halo, die.yMin()))
free = die.dx() * die.dy() - blocked
fill = re.compile(r"^(FILLER|DECAP)")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not fill.match(inst.getMaster().getName())]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
goal = target_pct / 100.0 * free

# Buffers stacked in the middle of the outline, or cells taken out
master = tech.getDB().findMaster("BUFx2_ASAP7_75t_R")
count = 0
while area < goal:
    inst = odb.dbInst.create(block, master, f"shift_buffer_{count}")
    inst.setLocation(die.xMin() + die.dx() // 2, die.yMin() + die.dy() // 2)
    inst.setPlacementStatus("PLACED")
    area += master.getWidth() * master.getHeight()
    count += 1
while area > goal and cells:
    inst = cells.pop()
    area -= inst.getMaster().getWidth() * inst.getMaster().getHeight()
    odb.dbInst.destroy(inst)
    count -= 1

print(f"utilization about {100.0 * area / free:.2f}% ({count:+d} cells)")
design.writeDb(result)
