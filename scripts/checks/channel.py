# ============================================================================
# channel.py : channel between stacked lanes of the top floorplan
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "flow"))
from settings import read_settings

LIMIT_UM = 12.0

if len(sys.argv) != 3:
    print("usage: openroad -python scripts/checks/channel.py TOP_DATABASE TOP_SETTINGS")
    sys.exit(2)
settings = read_settings(sys.argv[2])


def finish(verdict, figure):
    print(f"CHECK channel {verdict} {figure} (limit {LIMIT_UM:g} um)")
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

# Lanes of the plan, each placed
names = [value.split()[0] for key, value in sorted(settings.items()) if re.match(r"^LANE_\d+$", key)]
if not names:
    finish("FAIL", f"no LANE_ entries in {sys.argv[2]}")
lanes = {}
for name in names:
    inst = block.findInst(name)
    if inst is None:
        finish("FAIL", f"lane {name} is not in the database")
    if not inst.isPlaced():
        finish("FAIL", f"lane {name} is not placed")
    lanes[name] = inst.getBBox()

# Gap between lanes that share a column, nearest neighbour above each
channels = []
for name, box in lanes.items():
    above = [(other.yMin() - box.yMax(), other_name) for other_name, other in lanes.items()
             if other_name != name and other.xMin() < box.xMax() and box.xMin() < other.xMax()
             and other.yMin() >= box.yMin() + (box.yMax() - box.yMin()) // 2]
    if above:
        gap, other_name = min(above)
        channels.append((gap / dbu, name, other_name))
        print(f"channel {name} to {other_name}: {gap / dbu:.3f} um")
if not channels:
    finish("FAIL", "no two lanes share a column")
widest = max(channels)
narrowest = min(channels)
if narrowest[0] < 0:
    finish("FAIL", f"{narrowest[1]} overlaps {narrowest[2]} by {-narrowest[0]:.3f} um")
verdict = "PASS" if widest[0] <= LIMIT_UM else "FAIL"
finish(verdict, f"{widest[0]:.3f} um widest, between {widest[1]} and {widest[2]}, {len(channels)} channels")
