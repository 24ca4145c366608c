# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan plan
# ============================================================================

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(root, "flow"))
from settings import macro_plan, pin_groups, read_settings

if len(sys.argv) < 2 or (len(sys.argv) < 3 and "FLOW_CONFIG" not in os.environ):
    print("usage: openroad -python scripts/check_floorplan.py DATABASE [SETTINGS], or FLOW_CONFIG=SETTINGS")
    sys.exit(2)
database = sys.argv[1]
settings = read_settings(sys.argv[2] if len(sys.argv) > 2 else os.environ["FLOW_CONFIG"])

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
misses = []


def um(value):
    return value / dbu


def miss(message):
    misses.append(message)
    print(f"MISS {message}")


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


def clip(box, outline):
    return (max(box[0], outline.xMin()), max(box[1], outline.yMin()),
            min(box[2], outline.xMax()), min(box[3], outline.yMax()))


die = block.getDieArea()
core = block.getCoreArea()
grid_x = round(float(settings["GRID_X"]) * dbu)
grid_y = round(float(settings["GRID_Y"]) * dbu)

# Outline on the grid
if die.xMin() % grid_x or die.yMin() % grid_y or die.dx() % grid_x or die.dy() % grid_y:
    miss(f"outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um is off the {settings['GRID_X']} x {settings['GRID_Y']} um grid")
for key, size in (("DIE_WIDTH", die.dx()), ("DIE_HEIGHT", die.dy())):
    if abs(um(size) - float(settings[key])) > 1e-3:
        miss(f"outline {key} is {um(size):.3f} um, planned {settings[key]}")

# Aspect, and the port edge as the long edge
aspect = max(die.dx(), die.dy()) / min(die.dx(), die.dy())
aspect_low, aspect_high = (float(value) for value in settings["ASPECT_RANGE"].split())
print(f"outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um, aspect {aspect:.3f}:1")
if not aspect_low <= aspect <= aspect_high:
    miss(f"aspect {aspect:.2f}:1 is outside {aspect_low:g} to {aspect_high:g}")
long_side = "y" if die.dy() > die.dx() else "x"
if {"west": "y", "east": "y", "south": "x", "north": "x"}[settings["PIN_EDGE"]] != long_side:
    miss(f"pin edge {settings['PIN_EDGE']} is not a long edge of the outline")

# Macros: place, orientation, grid
halo = round(float(settings["MACRO_HALO"]) * dbu)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
keepouts = []
planned = set()
for entry, pattern, x, y, orientation in macro_plan(settings):
    found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
    if len(found) != 1:
        miss(f"{entry}: {pattern} matches {len(found)} macros")
        continue
    inst = found[0]
    planned.add(inst.getName())
    box = inst.getBBox()
    if inst.getOrient() != orientation:
        miss(f"{inst.getName()}: orientation {inst.getOrient()}, planned {orientation}")
    if abs(um(box.xMin()) - x) > 1e-3 or abs(um(box.yMin()) - y) > 1e-3:
        miss(f"{inst.getName()}: at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}), planned ({x}, {y})")
    if box.xMin() % grid_x or box.yMin() % grid_y:
        miss(f"{inst.getName()}: origin ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) is off the grid")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        miss(f"{inst.getName()}: placement status {inst.getPlacementStatus()}, not fixed")
for inst in macros:
    if inst.getName() not in planned:
        miss(f"{inst.getName()}: macro not in the plan")
    box = inst.getBBox()
    keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

# Keep-outs: no standard cell inside a macro or its halo
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
intruders = []
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for x0, y0, x1, y1 in keepouts:
        if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
            intruders.append(inst.getName())
            break
if intruders:
    miss(f"{len(intruders)} cells inside macro keep-outs, e.g. {intruders[:3]}")
unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
if unplaced:
    miss(f"{len(unplaced)} cells not placed, e.g. {unplaced[:3]}")

# Utilization: cells, taps and buffers over the core less macros and halos
fill = re.compile(r"^(FILLER|DECAP)")
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in cells if not fill.match(inst.getMaster().getName()))
blocked = union_area([clip(box, core) for box in keepouts])
free = core.dx() * core.dy() - blocked
utilization = 100.0 * cell_area / free
print(f"utilization {utilization:.1f}% : {cell_area / dbu ** 2:.0f} um2 of cells in {free / dbu ** 2:.0f} um2 "
      f"(core {core.dx() * core.dy() / dbu ** 2:.0f} um2 less {blocked / dbu ** 2:.0f} um2 of macros and halos), "
      f"target {settings['UTIL_TARGET_PCT']}%")
if utilization > float(settings["UTIL_LIMIT_PCT"]):
    miss(f"utilization {utilization:.1f}% is over the limit of {settings['UTIL_LIMIT_PCT']}%")

# Pins: planned edge, layer and band, inputs above outputs
edge = settings["PIN_EDGE"]
tracks = {}
for grid in block.getTrackGrids():
    pattern = grid.getGridPatternY(0) if grid.getNumGridPatternsY() else None
    if pattern:
        tracks[grid.getTechLayer().getName()] = (pattern[0], pattern[2])
band_low, band_high = (round(float(value) * dbu) for value in settings["PIN_BAND"].split())
planned_ports = {key: {port for group in pin_groups(settings, key) for port in group}
                 for key in ("PIN_INPUTS", "PIN_OUTPUTS")}
lowest_input, highest_output = None, None
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if not pins:
        miss(f"port {name} has no pin")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != settings["SUPPLY_PIN_LAYER"]:
                    miss(f"supply pin {name} on {layer}, planned {settings['SUPPLY_PIN_LAYER']}")
                continue
            on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]
            if not on_edge:
                miss(f"pin {name} is off the {edge} edge")
            if layer != settings["PIN_LAYER"]:
                miss(f"pin {name} on {layer}, planned {settings['PIN_LAYER']}")
            centre = (box.yMin() + box.yMax()) // 2
            if layer in tracks and (centre - tracks[layer][0]) % tracks[layer][1]:
                miss(f"pin {name} at {um(centre):.3f} um is off the {layer} tracks")
            if not band_low <= centre <= band_high:
                miss(f"pin {name} at {um(centre):.3f} um is outside the band")
            port = name.split("[")[0]
            if port in planned_ports["PIN_INPUTS"]:
                lowest_input = centre if lowest_input is None else min(lowest_input, centre)
            elif port in planned_ports["PIN_OUTPUTS"]:
                highest_output = centre if highest_output is None else max(highest_output, centre)
            else:
                miss(f"port {name} is not in the pin plan")
if lowest_input is not None and highest_output is not None and lowest_input <= highest_output:
    miss("an output pin stands above an input pin")

# Routing layers
def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            found.add(decoder.getLayer().getName())
    return found


low_name, high_name = settings["ROUTING_LAYERS"].split()
layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
allowed = set(layers[layers.index(low_name):layers.index(high_name) + 1])
routing = set(layers)
above = set()
for net in block.getNets():
    if net.getWire() is not None and (wire_layers(net.getWire()) & routing) - allowed:
        above.add(net.getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in routing - allowed:
                above.add(net.getName())
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() not in allowed:
                above.add(bterm.getName())
if above:
    miss(f"wires or pins beyond {low_name}-{high_name}: {sorted(above)[:5]}")

# Channel between hardened blocks, at the top only
if "CHANNEL_MAX" in settings:
    limit = float(settings["CHANNEL_MAX"])
    blocks = [inst.getBBox() for inst in macros if fnmatch.fnmatchcase(inst.getMaster().getName(), settings.get("LANE_MASTER", "csc_lane"))]
    for i, a in enumerate(blocks):
        for b in blocks[i + 1:]:
            if a.xMin() < b.xMax() and b.xMin() < a.xMax():
                gap = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            elif a.yMin() < b.yMax() and b.yMin() < a.yMax():
                gap = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            else:
                continue
            if um(gap) > limit:
                miss(f"channel of {um(gap):.2f} um between blocks, limit {limit} um")

# Scan: every flop outside the exclusions is a scan flop on the enable
def reaches_port(net, port):
    """Follows buffers back from a net to the port."""
    for _ in range(32):
        if net is None:
            return False
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


excluded = settings.get("SCAN_EXCLUDE", "").split()
enable = settings.get("SCAN_ENABLE", "scan_en")
plain, off_enable = [], []
scan = stitched = 0
for inst in cells:
    master = inst.getMaster().getName()
    if master.startswith("DFF"):
        if not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded):
            plain.append(inst.getName())
    elif master.startswith("SDF"):
        scan += 1
        if not reaches_port(inst.findITerm("SE").getNet(), enable):
            off_enable.append(inst.getName())
        if inst.findITerm("SI").getNet() is not None:
            stitched += 1
if plain:
    miss(f"{len(plain)} flops without scan, e.g. {plain[:3]}")
if off_enable:
    miss(f"{len(off_enable)} scan flops with SE off {enable}, e.g. {off_enable[:3]}")
print(f"scan flops {scan}, {stitched} stitched" + ("" if stitched else " (chains not stitched yet)"))

if misses:
    print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
