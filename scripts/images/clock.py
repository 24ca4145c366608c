# ============================================================================
# clock.py : clock nets, buffers and gates of a level, for a picture
# ============================================================================

import sys

import odb
from openroad import Design, Tech

database, marks = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
die = block.getDieArea()
# Buffers are drawn at least this share of the die's height, and clock
# gates three times as large, so that each stays visible in the picture
mark = max(die.dy(), die.dx()) // 300


def boxed(box, size):
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    half_x = max(box.xMax() - box.xMin(), size) // 2
    half_y = max(box.yMax() - box.yMin(), size) // 2
    return f"{x - half_x} {y - half_y} {x + half_x} {y + half_y}"


clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
drivers = set()
for net in clock_nets:
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            drivers.add(iterm.getInst().getId())

lines = [f"dbu {block.getDbUnitsPerMicron()}", f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}"]
macros = []
buffers = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    elif master.getType() not in PHYSICAL:
        lines.append(f"cell {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
        if inst.getId() in drivers:
            if master.getName().startswith("ICG"):
                buffers.append(f"gate {boxed(box, 3 * mark)}")
            else:
                buffers.append(f"buffer {boxed(box, mark)}")

# Routed wires of the clock nets, vias left out
wires = 0
for net in clock_nets:
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            lines.append(f"clock {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
            wires += 1

with open(marks, "w") as stream:
    stream.write("\n".join(lines + buffers + macros) + "\n")
gates = sum(1 for line in buffers if line.startswith("gate"))
print(f"[INFO IMAGE] {len(clock_nets)} clock nets, {wires} wire shapes, "
      f"{len(buffers) - gates} buffers and inverters, {gates} clock gates, {len(macros)} macros")
