# ============================================================================
# scan_swap.py : DFFHQN flops replaced by their SDFH scan twins
# ============================================================================

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings

settings = read_settings(os.environ["FLOW_CONFIG"])
out_dir = os.environ["OUT_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/3_pdn.odb")
db = tech.getDB()
block = design.getBlock()

excluded = settings.get("SCAN_EXCLUDE", "").split()
enable = block.findNet(settings.get("SCAN_ENABLE", "scan_en"))
if enable is None:
    print("[ERROR FLOW] no scan enable net")
    sys.exit(1)

# The scan flop keeps name, clock, data and output; SE joins the scan
# enable now, SI stays open until the chains are stitched
flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = kept = 0
for inst in list(block.getInsts()):
    match = flop.match(inst.getMaster().getName())
    if not match:
        continue
    name = inst.getName()
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
        kept += 1
        continue
    master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, master, name)
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            scan.findITerm(pin).connect(nets[pin])
    scan.findITerm("SE").connect(enable)
    for pin in ("VDD", "VSS"):
        scan.findITerm(pin).connect(nets[pin])
    swapped += 1

print(f"scan flops: {swapped} swapped, {kept} kept out of scan")
design.writeDb(f"{out_dir}/4_1_scan.odb")
