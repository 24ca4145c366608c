# ============================================================================
# scan_wiring_dominant.py : routed lane with most functional nets removed
# ============================================================================

import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# Keep only nets whose loads are all SI pins or lockup latches
def may_scan(net):
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        pin = term.getMTerm().getName()
        if not (pin == "SI" or "lockup" in term.getInst().getName()):
            return False
    return True


nets = [net for net in block.getNets()
        if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial() and not may_scan(net)]
for net in nets:
    odb.dbNet.destroy(net)

design.writeDb(sys.argv[2])
