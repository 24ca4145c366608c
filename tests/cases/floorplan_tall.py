# ============================================================================
# floorplan_tall.py : placed lane on the 100.224 x 224.64 um outline
# ============================================================================

import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# The outline of runs L1 to L12, 2.24:1, with every cell and pin kept
block.setDieArea(odb.Rect(0, 0, round(100.224 * dbu), round(224.64 * dbu)))

design.writeDb(sys.argv[2])
