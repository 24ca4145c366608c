# ============================================================================
# pin_map.py : ports of both levels by edge and layer, as RST
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import rst
from settings import read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--top-db", required=True)
parser.add_argument("--lane-db", required=True)
parser.add_argument("--bumps", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

top_settings = read_settings("flow/top/csc.mk")


def fail(message):
    print(f"PIN MAP FAILED: {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"database {path} holds no block")
    return db.getChip().getBlock()


def um(value):
    return f"{value:.3f}"


# Pin shapes: port, bit, edge, layer, centre and size in um
def pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found = []
    for term in block.getBTerms():
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", term.getName())
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.xMin() <= die.xMin():
                    edge = "west"
                elif box.xMax() >= die.xMax():
                    edge = "east"
                elif box.yMin() <= die.yMin():
                    edge = "south"
                elif box.yMax() >= die.yMax():
                    edge = "north"
                else:
                    edge = "inside"
                found.append({"port": match.group(1), "bit": None if match.group(2) is None else int(match.group(2)),
                              "signal": term.getSigType() == "SIGNAL", "direction": term.getIoType().lower(),
                              "edge": edge, "layer": box.getTechLayer().getName(),
                              "x": (box.xMin() + box.xMax()) / 2 / dbu, "y": (box.yMin() + box.yMax()) / 2 / dbu,
                              "width": (box.xMax() - box.xMin()) / dbu, "height": (box.yMax() - box.yMin()) / dbu})
    if not found:
        fail("a block has no pins")
    return found


def bits(items):
    numbers = sorted(item["bit"] for item in items if item["bit"] is not None)
    if not numbers:
        return "1"
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"[{numbers[-1]}:{numbers[0]}]"
    return f"{len(numbers)} of [{numbers[-1]}:{numbers[0]}]"


def along(edge):
    return "y" if edge in ("west", "east") else "x"


def span(items, edge):
    values = [item[along(edge)] for item in items]
    return um(min(values)), um(max(values))


def shapes(items):
    sizes = sorted({(round(item["width"], 3), round(item["height"], 3)) for item in items})
    return ", ".join(f"{width:g} x {height:g}" for width, height in sizes)


# Lane: runs of one port on one layer, from the top of the edge down
lane_block = read_block(arguments.lane_db)
lane_pins = pins(lane_block)
lane_signals = [item for item in lane_pins if item["signal"]]
lane_die = lane_block.getDieArea()
lane_dbu = lane_block.getDbUnitsPerMicron()
for item in lane_signals:
    if item["edge"] == "inside":
        fail(f"lane pin {item['port']} lies inside the outline")
runs = []
for item in sorted(lane_signals, key=lambda each: (each["edge"], -each["y"], each["x"])):
    if runs and (runs[-1][0]["port"], runs[-1][0]["edge"], runs[-1][0]["layer"]) == \
            (item["port"], item["edge"], item["layer"]):
        runs[-1].append(item)
    else:
        runs.append([item])
lane_rows = []
for run in runs:
    low, high = span(run, run[0]["edge"])
    lane_rows.append([run[0]["edge"], run[0]["layer"], run[0]["port"], run[0]["direction"], bits(run),
                      len(run), high if along(run[0]["edge"]) == "y" else low,
                      low if along(run[0]["edge"]) == "y" else high])
if len({(row[2]) for row in lane_rows}) != len(lane_rows):
    split = sorted({row[2] for row in lane_rows if sum(1 for other in lane_rows if other[2] == row[2]) > 1})
    print(f"pin map: lane ports in more than one run: {' '.join(split)}")

# Top: port groups of the settings, edge by edge
top_block = read_block(arguments.top_db)
top_pins = pins(top_block)
top_signals = [item for item in top_pins if item["signal"]]
top_die = top_block.getDieArea()
top_dbu = top_block.getDbUnitsPerMicron()
groups = []
for edge in ("south", "north", "west", "east"):
    for group in top_settings.get(f"PINS_{edge.upper()}", "").split("|"):
        patterns = group.split()
        if len(patterns) == 1:
            groups.append((edge, patterns[0], patterns))
        else:
            for pattern in patterns:
                groups.append((edge, None, [pattern]))
top_rows, placed = [], set()
for edge, label, patterns in groups:
    members = [item for item in top_signals if any(fnmatch.fnmatchcase(item["port"], pattern) for pattern in patterns)]
    names = sorted({item["port"] for item in members}, key=lambda name: min(
        item[along(edge)] for item in members if item["port"] == name))
    for name in ([label] if label else names):
        chosen = [item for item in members if label or item["port"] == name]
        for layer in sorted({item["layer"] for item in chosen}):
            on_layer = [item for item in chosen if item["layer"] == layer]
            wrong = sorted({item["port"] for item in on_layer if item["edge"] != edge})
            if wrong:
                fail(f"top ports {' '.join(wrong)} of the {edge} group lie on another edge")
            low, high = span(on_layer, edge)
            top_rows.append([edge, layer, name, len(on_layer), low, high])
            placed.update(id(item) for item in on_layer)
left = sorted({item["port"] for item in top_signals if id(item) not in placed})
lanes = []
for inst in top_block.getInsts():
    if inst.getMaster().getName() == lane_block.getName():
        box = inst.getBBox()
        lanes.append([inst.getName(), inst.getOrient(), um(box.xMin() / top_dbu), um(box.xMax() / top_dbu),
                      um(box.yMin() / top_dbu), um(box.yMax() / top_dbu)])
if not lanes:
    fail(f"the top places no {lane_block.getName()}")
lanes.sort()
if left:
    fail(f"top ports in no pin group of the settings: {' '.join(left[:8])}")

# Supply pins: edge shapes by their place along the edge, straps across
def supply_rows(items):
    rows = []
    for net in sorted({item["port"] for item in items if not item["signal"]}):
        for edge in ("inside", "west", "east", "south", "north"):
            for layer in sorted({item["layer"] for item in items if item["port"] == net and item["edge"] == edge}):
                chosen = [item for item in items if item["port"] == net and item["edge"] == edge
                          and item["layer"] == layer]
                if edge == "inside":
                    axis = "y" if all(item["width"] >= item["height"] for item in chosen) else "x"
                else:
                    axis = along(edge)
                values = [item[axis] for item in chosen]
                rows.append([net, "area" if edge == "inside" else edge, layer, len(chosen),
                             f"{axis} {um(min(values))} to {um(max(values))}"])
    return rows


# Bumps, from the power grid stage's bump list
if not os.path.isfile(arguments.bumps):
    fail(f"no bump list {arguments.bumps}")
bumps, pad = [], None
for number, line in enumerate(open(arguments.bumps), 1):
    header = re.match(r"^# bumps: .*pad ([0-9.]+) um square", line)
    if header:
        pad = float(header.group(1))
        continue
    match = re.match(r"^#\s+(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
    if match:
        bumps.append((match.group(1), float(match.group(2)), float(match.group(3))))
    elif line.startswith("#"):
        fail(f"line {number} of {arguments.bumps} is not a bump: {line.strip()[:60]}")
if not bumps or pad is None:
    fail(f"no bumps in {arguments.bumps}")
columns = sorted({x for _, x, _ in bumps})
rows_y = sorted({y for _, _, y in bumps}, reverse=True)
at = {(x, y): net for net, x, y in bumps}
if len(at) != len(bumps):
    fail("two bumps share a centre")

# Document
lane_width = (lane_die.xMax() - lane_die.xMin()) / lane_dbu
lane_height = (lane_die.yMax() - lane_die.yMin()) / lane_dbu
top_width = (top_die.xMax() - top_die.xMin()) / top_dbu
top_height = (top_die.yMax() - top_die.yMin()) / top_dbu
text = rst.banner("pin_map.rst", "ports of csc_lane and csc by edge and layer",
                  "scripts/maps/pin_map.py", f"the final layouts of run {arguments.run}")
text += "\n" + rst.title("Marbach-CSC pin map") + "\n"
text += (f"Every figure of this map is read from the final layouts of run {arguments.run}. Positions are "
         f"pin centres in um from the lower left corner of each level's outline, drawn in R0.\n\n")

text += rst.heading("1 Lane (csc_lane)", "=") + "\n"
edges = sorted({item["edge"] for item in lane_signals})
layers = sorted({item["layer"] for item in lane_signals})
text += (f"The lane outline is {um(lane_width)} x {um(lane_height)} um. Its {len(lane_signals)} signal pins "
         f"lie on the {' and '.join(edges)} edge on {' and '.join(layers)}, with pin shapes of "
         f"{shapes(lane_signals)} um. The pins are listed from the top of the edge down in the following "
         f"table.\n\n")
axis = along(edges[0]) if len({along(edge) for edge in edges}) == 1 else "position"
text += rst.table(["Edge", "Layer", "Port", "Dir", "Bits", "Pins", f"{axis} from", f"{axis} to"], lane_rows) + "\n"
text += ("The lane's supply pins are its straps, listed in the following table. The top's straps "
         "meet them across the whole lane.\n\n")
text += rst.table(["Net", "Edge", "Layer", "Shapes", "Position"], supply_rows(lane_pins)) + "\n"

text += rst.heading("2 Top (csc)", "=") + "\n"
edges = [edge for edge in ("south", "north", "west", "east") if any(item["edge"] == edge for item in top_signals)]
text += (f"The die is {um(top_width)} x {um(top_height)} um. Its {len(top_signals)} signal pins lie on the "
         f"{', '.join(edges[:-1])} and {edges[-1]} edges, with pin shapes of {shapes(top_signals)} um. "
         f"The port groups of the flow's settings are listed edge by edge in the following table, with the "
         f"span of their pin centres along the edge (x on the south and north edges, y on the west "
         f"edge).\n\n")
text += rst.table(["Edge", "Layer", "Ports", "Pins", "From", "To"], top_rows) + "\n"
text += ("The lanes are placed as listed in the following table. A mirrored copy (MY) keeps every y "
         "of its pins.\n\n")
text += rst.table(["Lane", "Orientation", "x from", "x to", "y from", "y to"], lanes) + "\n"
text += "The top's supply pins on its outline are listed in the following table.\n\n"
text += rst.table(["Net", "Edge", "Layer", "Shapes", "Position"], supply_rows(top_pins)) + "\n"

text += rst.heading("3 Bumps", "=") + "\n"
pitch_x = columns[1] - columns[0] if len(columns) > 1 else 0
pitch_y = rows_y[0] - rows_y[1] if len(rows_y) > 1 else 0
counts = {net: sum(1 for each, _, _ in bumps if each == net) for net in ("VDD", "VSS")}
text += (f"The die carries {len(bumps)} bumps, {len(columns)} columns by {len(rows_y)} rows at a pitch of "
         f"{pitch_x:g} x {pitch_y:g} um with pads of {pad:g} um square, {counts['VDD']} on VDD and "
         f"{counts['VSS']} on VSS. Each feeds the M9 straps under its pad. The bump map below gives the "
         f"net of each bump by the centre of its column and row, north at the top.\n\n")
text += rst.table(["y \\\\ x"] + [f"{x:.3f}" for x in columns],
                  [[f"{y:.3f}"] + [at.get((x, y), "") for x in columns] for y in rows_y])

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as document:
    document.write(rst.wrap(text))
print(f"pin map: lane {len(lane_signals)} signal pins in {len(lane_rows)} runs, top {len(top_signals)} in "
      f"{len(top_rows)} groups, {len(bumps)} bumps, written to {arguments.out}")
