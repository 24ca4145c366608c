# ============================================================================
# slvt_share.py : share of SLVT cells at each level and in the block
# ============================================================================

import re
import sys

from openroad import Design, Tech

LIMIT_PCT = 25.0
LANE_COPIES = 4

if len(sys.argv) != 3:
    print("usage: openroad -python scripts/checks/slvt_share.py LANE_DATABASE TOP_DATABASE")
    sys.exit(2)


def finish(verdict, figure):
    print(f"CHECK slvt_share {verdict} {figure} (limit {LIMIT_PCT:g}% of the cells at each level and in all)")
    sys.exit(0 if verdict == "PASS" else 1)


# Logic cells only: fill, decap, taps and other physical-only masters are left out
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count(path):
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(path)
    except Exception as error:
        finish("FAIL", f"database {path} not read: {error}")
    block = design.getBlock()
    if block is None:
        finish("FAIL", f"database {path} holds no block")
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or physical.match(master.getName()):
            continue
        cells += 1
        slvt += master.getName().endswith("_SL")
    if cells == 0:
        finish("FAIL", f"no logic cell in {path}")
    return cells, slvt


lane_cells, lane_slvt = count(sys.argv[1])
top_cells, top_slvt = count(sys.argv[2])
levels = [("lane", lane_cells, lane_slvt),
          ("top", top_cells, top_slvt),
          ("block", LANE_COPIES * lane_cells + top_cells, LANE_COPIES * lane_slvt + top_slvt)]
worst = 0.0
for level, cells, slvt in levels:
    share = 100.0 * slvt / cells
    worst = max(worst, share)
    print(f"{level}: {slvt} SLVT of {cells} cells, {share:.2f}%")
figure = ", ".join(f"{level} {100.0 * slvt / cells:.2f}%" for level, cells, slvt in levels)
finish("PASS" if worst <= LIMIT_PCT else "FAIL", figure)
