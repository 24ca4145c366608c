# ============================================================================
# utilization.py : lane cell area over its outline less macros and halos
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "flow"))
from settings import read_settings

if len(sys.argv) != 3:
    print("usage: openroad -python scripts/checks/utilization.py DATABASE SETTINGS")
    sys.exit(2)
settings = read_settings(sys.argv[2])
target = float(settings["UTIL_TARGET_PCT"])
tolerance = float(settings["UTIL_TOLERANCE_PCT"])


def finish(verdict, figure):
    print(f"CHECK utilization {verdict} {figure} (target {target:g}% within {tolerance:g} point)")
    sys.exit(0 if verdict == "PASS" else 1)


tech = Tech()
design = Design(tech)
try:
    design.readDb(sys.argv[1])
except Exception as error:
    finish("FAIL", f"database {sys.argv[1]} not read: {error}")
block = design.getBlock()
if block is None:
    finish("FAIL", f"database {sys.argv[1]} holds no block")
dbu = block.getDbUnitsPerMicron()
outline = block.getDieArea()


def union_area(boxes):
    """Area of a union of (x0, y0, x1, y1) boxes, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# Macros with their halos, clipped to the outline, so only the sides facing
# the cells count
halo = round(float(settings["MACRO_HALO"]) * dbu)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.xMin() < outline.xMin() or box.yMin() < outline.yMin() \
                or box.xMax() > outline.xMax() or box.yMax() > outline.yMax():
            finish("FAIL", f"macro {inst.getName()} lies outside the outline")
        keepouts.append((max(box.xMin() - halo, outline.xMin()), max(box.yMin() - halo, outline.yMin()),
                         min(box.xMax() + halo, outline.xMax()), min(box.yMax() + halo, outline.yMax())))
planned = len([key for key in settings if key.startswith("MACRO_") and key != "MACRO_HALO"])
if len(keepouts) != planned:
    finish("FAIL", f"{len(keepouts)} macros in the database, {planned} in the settings")

# Standard cells with taps and buffers, fill and decap left out
fill = re.compile(r"^(FILLER|DECAP)")
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
if unplaced:
    finish("FAIL", f"{len(unplaced)} cells not placed, e.g. {unplaced[0]}")
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in cells if not fill.match(inst.getMaster().getName()))
blocked = union_area(keepouts)
free = outline.dx() * outline.dy() - blocked
if free <= 0:
    finish("FAIL", "no area left for cells")
utilization = 100.0 * cell_area / free
figure = (f"{utilization:.1f}%: {cell_area / dbu ** 2:.0f} um2 of cells in {free / dbu ** 2:.0f} um2, outline "
          f"{outline.dx() * outline.dy() / dbu ** 2:.0f} um2 less {blocked / dbu ** 2:.0f} um2 of macros and halos, "
          f"{utilization - target:+.1f} points from the target")
finish("PASS" if abs(utilization - target) <= tolerance else "FAIL", figure)
