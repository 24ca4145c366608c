# ============================================================================
# spine.py : cell utilization and mid-height track use of the spine
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "flow"))
from settings import read_settings

LAYERS = ("M5", "M7")

if len(sys.argv) != 4:
    print("usage: openroad -python scripts/checks/spine.py TOP_DATABASE TOP_SETTINGS LIMITS")
    sys.exit(2)
util_limit = track_limit = None


def finish(verdict, figure):
    bounds = "" if track_limit is None else f" (limits {util_limit:g}% cells, {track_limit:g}% tracks)"
    print(f"CHECK spine {verdict} {figure}{bounds}")
    sys.exit(0 if verdict == "PASS" else 1)


# Settings
try:
    settings = read_settings(sys.argv[2])
    settings.update(read_settings(sys.argv[3]))
except OSError as error:
    finish("FAIL", f"settings not read: {error}")
needed = ["SPINE_UTIL_LIMIT_PCT", "SPINE_TRACK_LIMIT_PCT", "SPINE_WIDTH", "SRAM_HALO", "MACROS"]
missing = [key for key in needed if not settings.get(key)]
if missing:
    finish("FAIL", f"{' '.join(missing)} not set in {sys.argv[2]} or {sys.argv[3]}")
try:
    width_um, halo_um = float(settings["SPINE_WIDTH"]), float(settings["SRAM_HALO"])
    limits = float(settings["SPINE_UTIL_LIMIT_PCT"]), float(settings["SPINE_TRACK_LIMIT_PCT"])
except ValueError as error:
    finish("FAIL", f"setting in {sys.argv[2]} not a number: {error}")
util_limit, track_limit = limits
sram_masters = settings["MACROS"].split()
planned_srams = len([key for key in settings if key.startswith("SRAM_") and key != "SRAM_HALO"])
lane_plan = [value.split() for key, value in sorted(settings.items()) if re.match(r"^LANE_\d+$", key)]
if not lane_plan or any(len(entry) < 2 for entry in lane_plan):
    finish("FAIL", f"no LANE_ entries with a column in {sys.argv[2]}")

# Database
if not os.path.isfile(sys.argv[1]):
    finish("FAIL", f"database {sys.argv[1]} not found")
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
die = block.getDieArea()

# Spine between the lane columns, full die height
columns = {"west": [], "east": []}
for name, side in (entry[:2] for entry in lane_plan):
    inst = block.findInst(name)
    if inst is None:
        finish("FAIL", f"lane {name} is not in the database")
    if not inst.isPlaced():
        finish("FAIL", f"lane {name} is not placed")
    if side not in columns:
        finish("FAIL", f"lane {name} in column {side}, not west or east")
    columns[side].append(inst.getBBox())
if not columns["west"] or not columns["east"]:
    finish("FAIL", "no lane in the west or the east column")
west = max(box.xMax() for box in columns["west"])
east = min(box.xMin() for box in columns["east"])
if east - west != round(width_um * dbu):
    finish("FAIL", f"spine {(east - west) / dbu:.3f} um wide between the lane columns, "
           f"SPINE_WIDTH {width_um:g} um")
spine_area = (east - west) * die.dy()
centre = (die.yMin() + die.yMax()) / 2
print(f"spine {west / dbu:.3f} to {east / dbu:.3f} um, {(east - west) / dbu:.3f} x {die.dy() / dbu:.3f} um, "
      f"centre line at {centre / dbu:.3f} um")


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


# SRAMs with their halos, clipped to the spine
halo = round(halo_um * dbu)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().getName() not in sram_masters:
        continue
    if not inst.isPlaced():
        finish("FAIL", f"SRAM {inst.getName()} is not placed")
    box = inst.getBBox()
    x0, y0 = max(box.xMin() - halo, west), max(box.yMin() - halo, die.yMin())
    x1, y1 = min(box.xMax() + halo, east), min(box.yMax() + halo, die.yMax())
    if x0 < x1 and y0 < y1:
        keepouts.append((x0, y0, x1, y1))
    print(f"sram {inst.getName()} ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to "
          f"({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f}) um")
found = len([inst for inst in block.getInsts() if inst.getMaster().getName() in sram_masters])
if found != planned_srams:
    finish("FAIL", f"{found} SRAMs in the database, {planned_srams} in the settings")
blocked = union_area(keepouts)
free = spine_area - blocked
if free <= 0:
    finish("FAIL", "no area left for cells in the spine")

# Standard cells centred in the spine, with taps and buffers, fill and decap left out
fill = re.compile(r"^(FILLER|DECAP)")
cell_area = 0
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or fill.match(master.getName()):
        continue
    if not inst.isPlaced():
        finish("FAIL", f"cell {inst.getName()} is not placed")
    box = inst.getBBox()
    if west <= (box.xMin() + box.xMax()) / 2 < east:
        cell_area += master.getWidth() * master.getHeight()
        cell_count += 1
utilization = 100.0 * cell_area / free
print(f"cells: {cell_count}, {cell_area / dbu ** 2:.0f} um2 in {free / dbu ** 2:.0f} um2 free (spine "
      f"{spine_area / dbu ** 2:.0f} um2 less {blocked / dbu ** 2:.0f} um2 of SRAMs and halos)")

# Tracks of the vertical layers across the spine
tracks = {}
for name in LAYERS:
    layer = tech.getDB().getTech().findLayer(name)
    grid = block.findTrackGrid(layer) if layer is not None else None
    if grid is None:
        finish("FAIL", f"no {name} track grid in the database")
    tracks[name] = len([x for x in grid.getGridX() if west <= x < east])
    if tracks[name] == 0:
        finish("FAIL", f"no {name} track across the spine")
track_count = sum(tracks.values())


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


def straddles(net):
    points = pin_points(net)
    if len(points) < 2:
        return False
    ys = [y for x, y in points]
    xs = [x for x, y in points]
    return min(ys) < centre < max(ys) and max(xs) >= west and min(xs) <= east


# Nets across the centre line: routed segments on the vertical layers, or
# pins on both sides when the database holds no routing. Clock nets use the
# same tracks and count with the signals; only supply nets are left out.
nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
routed = any(net.getWire() is not None for net in nets)
bounding = [net for net in nets if straddles(net)]
if routed:
    unrouted = [net.getName() for net in bounding if net.getWire() is None]
    if unrouted:
        finish("FAIL", f"{len(unrouted)} nets across the centre line not routed, e.g. {unrouted[0]}")
    crossing = set()
    wires = {}
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        walk = odb.dbWirePathItr()
        walk.begin(wire)
        while walk.getNextPath(path):
            while walk.getNextShape(piece):
                shape = piece.shape
                if not shape.isSegment() or not shape.yMin() <= centre <= shape.yMax():
                    continue
                if not west <= (shape.xMin() + shape.xMax()) / 2 < east:
                    continue
                layer = piece.layer.getName()
                wires[layer] = wires.get(layer, 0) + 1
                if layer in LAYERS:
                    crossing.add(net.getName())
    for name in LAYERS:
        print(f"{name}: {wires.get(name, 0)} wires across the centre line on {tracks[name]} tracks")
    others = ", ".join(f"{name} {count}" for name, count in sorted(wires.items()) if name not in LAYERS)
    print(f"wires across the centre line on other layers: {others or 'none'}")
    print(f"nets with pins on both sides of the centre line: {len(bounding)}")
    across = len(crossing)
    basis = "from the routed wires"
else:
    for name in LAYERS:
        print(f"{name}: {tracks[name]} tracks")
    across = len(bounding)
    basis = "estimated from pins on both sides, the database holding no routing"
track_use = 100.0 * across / track_count

over = []
if utilization > util_limit:
    over.append("cell utilization")
if track_use > track_limit:
    over.append("track use")
figure = (f"{utilization:.1f}% cell utilization, {track_use:.1f}% track use: {cell_area / dbu ** 2:.0f} um2 "
          f"of cells in {free / dbu ** 2:.0f} um2, {across} nets across the centre line on {track_count} "
          f"{' and '.join(LAYERS)} tracks, {basis}")
if over:
    figure += f", {' and '.join(over)} over the limit"
finish("FAIL" if over else "PASS", figure)
