# ============================================================================
# gds.py : handoff GDS, held to its fill and taps
# ============================================================================

import os
import shutil
import sys

import pya

source = os.environ["HANDOFF_GDS_SOURCE"]
target = os.environ["HANDOFF_GDS"]
blocks = [os.environ["HANDOFF_DESIGN"]] + os.environ.get("HANDOFF_BLOCKS", "").split()

layout = pya.Layout()
layout.read(source)

# Fill and taps of the top cell and of each hardened block. The flow's fill
# is the kit's filler cells in every free site; the kit has no metal fill.
failed = False
for name in blocks:
    cell = layout.cell(name)
    if cell is None:
        print(f"HANDOFF FAILED: no cell {name} in {source}")
        failed = True
        continue
    counts = {"FILLER": 0, "TAPCELL": 0}
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        for prefix in counts:
            if child.startswith(prefix):
                counts[prefix] += instance.size()
    print(f"[INFO HANDOFF] {name}: {counts['FILLER']} filler and {counts['TAPCELL']} tap cells")
    for prefix, count in counts.items():
        if count == 0:
            print(f"HANDOFF FAILED: {name} in {source} has no {prefix} cell")
            failed = True
if failed:
    sys.exit(1)

shutil.copyfile(source, target)
print(f"[INFO HANDOFF] {target}")
