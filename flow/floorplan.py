# ============================================================================
# floorplan.py : outline, rows, tracks, macros and pins of a level
# ============================================================================

import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import kit_views, macro_plan, pin_groups, read_settings

settings = read_settings(os.environ["FLOW_CONFIG"])
out_dir = os.environ["OUT_DIR"]

tech = Tech()
lefs, _ = kit_views(settings)
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(f"{out_dir}/1_synth.v")
design.link(settings["DESIGN"])

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(float(microns) * dbu))


def fail(message):
    print(f"[ERROR FLOW] {message}")
    sys.exit(1)


# Outline and rows; the rows stop short of the outline, so that no rail
# straddles it and loses its vias, and no rail end becomes a supply pin
width = to_dbu(settings["DIE_WIDTH"])
height = to_dbu(settings["DIE_HEIGHT"])
grid_x = to_dbu(settings["GRID_X"])
grid_y = to_dbu(settings["GRID_Y"])
if width % grid_x or height % grid_y:
    fail(f"outline is off the {settings['GRID_X']} x {settings['GRID_Y']} um grid")

floorplan = design.getFloorplan()
site = floorplan.findSite("asap7sc7p5t")
margin_x = to_dbu(settings["CORE_MARGIN_X"])
margin_y = to_dbu(settings["CORE_MARGIN_Y"])
core = odb.Rect(margin_x, margin_y, width - margin_x, height - margin_y)
floorplan.initFloorplan(odb.Rect(0, 0, width, height), core, site)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# Macros, fixed on the grid with their halos
halo = to_dbu(settings["MACRO_HALO"])
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
placed = set()
for entry, pattern, x, y, orientation in macro_plan(settings):
    found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
    if len(found) != 1:
        names = [inst.getName() for inst in found]
        fail(f"{entry}: pattern {pattern} matches {len(found)} macros {names}")
    inst = found[0]
    if to_dbu(x) % grid_x or to_dbu(y) % grid_y:
        fail(f"{entry}: origin ({x}, {y}) is off the grid")
    inst.setOrient(orientation)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    placed.add(inst.getName())
    box = inst.getBBox()
    print(f"macro {inst.getName():24s} {orientation:3s} "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")
missing = [inst.getName() for inst in macros if inst.getName() not in placed]
if missing:
    fail(f"macros without a place: {missing}")

# Pins on the west edge, centred in the band, inputs above outputs
if settings["PIN_EDGE"] != "west":
    fail(f"pins on the {settings['PIN_EDGE']} edge are not supported")
layer = tech.getDB().getTech().findLayer(settings["PIN_LAYER"])
track_pitch = layer.getPitch()
track_offset = layer.getOffset()
for grid in block.getTrackGrids():
    if grid.getTechLayer().getName() == layer.getName():
        pattern = grid.getGridPatternY(0)
        track_offset, track_pitch = pattern[0], pattern[2]
pin_width = layer.getWidth()
pin_length = to_dbu(settings["PIN_LENGTH"])
gap = to_dbu(settings["PIN_GROUP_GAP"])
dense_width = int(settings["PIN_DENSE_WIDTH"])

ports = {}
for bterm in block.getBTerms():
    ports.setdefault(bterm.getName().split("[")[0], []).append(bterm)


def bit_index(bterm):
    name = bterm.getName()
    return int(name[name.index("[") + 1:-1]) if "[" in name else 0


stack = []
for key in ("PIN_INPUTS", "PIN_OUTPUTS"):
    for group in pin_groups(settings, key):
        column = []
        for port in group:
            if port not in ports:
                fail(f"{key}: port {port} is not in the netlist")
            bits = sorted(ports.pop(port), key=bit_index, reverse=True)
            tracks = 1 if len(bits) > dense_width else 2
            column += [(bterm, tracks) for bterm in bits]
        stack.append(column)
if ports:
    fail(f"ports without a place: {sorted(ports)}")

span = sum(tracks for column in stack for _, tracks in column) * track_pitch + (len(stack) - 1) * gap
band_low, band_high = (to_dbu(value) for value in settings["PIN_BAND"].split())
if span > band_high - band_low:
    fail(f"pins need {span / dbu:.2f} um, the band has {(band_high - band_low) / dbu:.2f} um")
top = band_high - (band_high - band_low - span) // 2
track = (top - track_offset) // track_pitch

for column in stack:
    for bterm, tracks in column:
        centre = track_offset + track * track_pitch
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, 0, centre - pin_width // 2, pin_length, centre + pin_width // 2)
        pin.setPlacementStatus("FIRM")
        track -= tracks
    track -= gap // track_pitch
print(f"pins: {sum(len(column) for column in stack)} on {layer.getName()}, "
      f"{(top - span) / dbu:.3f} to {top / dbu:.3f} um")

design.writeDb(f"{out_dir}/2_floorplan.odb")
