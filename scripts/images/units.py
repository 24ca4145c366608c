# ============================================================================
# units.py : lane cells by unit, with macros, for a picture
# ============================================================================

import collections
import re
import sys

from openroad import Design, Tech

database, marks, top_rtl = sys.argv[1:4]
module_files = sys.argv[4:]

# Signals that each unit drives, from the RTL: the unit's output ports and
# what the level connects to them. Synthesis names a register at a unit's
# output by the level's signal (anchors_reg), not by the unit.
outputs = {}
for path in module_files:
    text = open(path).read()
    for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        outputs[module] = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", body))
driven = {}
text = open(top_rtl).read()
for module, instance, body in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.S | re.M):
    for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)", body):
        if port in outputs.get(module, ()):
            driven[signal] = instance
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
# Nets wider than this carry resets, enables and test controls across units
# and would pull every cell into the largest unit
FANOUT_LIMIT = 32

# Registers keep their unit's instance prefix (u_packer.word_reg); flops of
# the lane itself stand as one more unit
label = {}
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in PHYSICAL:
        continue
    cells.append(inst)
    name = inst.getName()
    if name.startswith("u_") and "." in name:
        label[inst.getId()] = name.split(".")[0]
    elif name.endswith("_reg"):
        signal = re.sub(r"(\\\[.*)?_reg$", "", name)
        label[inst.getId()] = driven.get(signal, "csc_lane")

# Other cells take the unit of their nearest registers, one net at a time
net_cells = {}
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL",):
        continue
    members = [iterm.getInst() for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    if len(members) <= FANOUT_LIMIT:
        net_cells[net.getId()] = members
frontier = [inst for inst in cells if inst.getId() in label]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for inst in frontier:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getId() not in net_cells:
                continue
            for other in net_cells[net.getId()]:
                if other.getId() not in label:
                    votes[other.getId()][label[inst.getId()]] += 1
    frontier = []
    by_id = {inst.getId(): inst for inst in cells}
    for other, count in votes.items():
        label[other] = count.most_common(1)[0][0]
        frontier.append(by_id[other])

# Marks: die, cells by unit (largest first), macros
counts = collections.Counter(label.get(inst.getId(), "other") for inst in cells)
die = block.getDieArea()
with open(marks, "w") as stream:
    stream.write(f"dbu {block.getDbUnitsPerMicron()}\n")
    stream.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for unit, _ in counts.most_common():
        for inst in cells:
            if label.get(inst.getId(), "other") == unit:
                box = inst.getBBox()
                stream.write(f"{unit} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for inst in macros:
        box = inst.getBBox()
        stream.write(f"macro {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
print("[INFO IMAGE] cells by unit: " + ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))
