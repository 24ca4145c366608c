# ============================================================================
# unit_area.py : cells, flops and area of each unit, as RST
# ============================================================================

import argparse
import collections
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import rst
from settings import kit_views, read_settings

parser = argparse.ArgumentParser()
parser.add_argument("--lane", required=True, help="synthesized lane netlist")
parser.add_argument("--top", required=True, help="synthesized top netlist")
parser.add_argument("--lane-rtl", required=True)
parser.add_argument("--top-rtl", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--signoff", nargs="*", default=[], help="sign-off report.json files whose synth_cells must match")
parser.add_argument("--detail", help="also write the largest register groups and cell types here")
arguments = parser.parse_args()


def fail(message):
    print(f"UNIT AREA FAILED: {message}")
    sys.exit(1)


for path in (arguments.lane, arguments.top):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
for path in (arguments.lane_rtl, arguments.top_rtl):
    if not os.path.isfile(path):
        fail(f"no RTL {path}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's Liberty cannot be found")

# Liberty: area, pin directions and sequential cells of every kit cell
libraries = set()
for config in ("flow/csc_lane.mk", "flow/top/csc.mk"):
    libraries.update(kit_views(read_settings(config))[1])
    for macro in read_settings(config).get("LANE_MACROS", "").split():
        libraries.update(kit_views({"VT_LIST": "", "MACROS": macro})[1])
token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\b(area|direction)\s*:\s*"?([\w.+-]+)"?'
                   r'|\b(ff|latch|clock_gating_integrated_cell)\b')
area, directions, sequential = {}, collections.defaultdict(dict), set()
for path in sorted(libraries):
    if not os.path.isfile(path):
        fail(f"no Liberty {path}")
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    cell = pin = None
    for match in token.finditer(text):
        kind, name, attribute, value, marker = match.groups()
        if kind == "cell":
            cell, pin = name, None
        elif kind in ("pin", "bus") and cell:
            if pin is None or not name.startswith(f"{pin}["):
                pin = name
        elif attribute == "area" and cell and cell not in area:
            area[cell] = float(value)
        elif attribute == "direction" and cell and pin:
            directions[cell].setdefault(pin, value)
        elif marker and cell:
            sequential.add(cell)


# Netlist: cells with their pins' nets, one bit a net
def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module (\w+)\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    widths = {}
    for direction, low_high, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if low_high:
                high, low = map(int, low_high[1:-1].split(":"))
                widths[name] = (min(high, low), max(high, low))
    ports = {}
    for direction, low_high, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split(expression[1:-1]) for bit in bits(part)]
        ranged = re.match(r"^(\\?\S+?)\s*\[(\d+):(\d+)\]$", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = 1 if high < low else -1
            return [f"{name.lstrip(chr(92))}[{index}]" for index in range(high, low + step, step)]
        name = expression.lstrip("\\").strip()
        if name in widths:
            low, high = widths[name]
            return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        return [name]

    def split(body):
        parts, depth, current = [], 0, ""
        for character in body:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += character == "{"
            depth -= character == "}"
            current += character
        return parts + [current] if current.strip() else parts

    cells = []
    pattern = re.compile(r"^[ ]+(\w+)[ ]+(\\\S+|\w+)[ ]*\((.*?)\n[ ]*\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\((.*?)\)(?=,\s*\n|\s*$)", body, re.S):
            pins[pin] = bits(expression)
        cells.append({"master": master, "name": name.lstrip("\\"), "pins": pins})
    if not cells:
        fail(f"no cells in {path}")
    return modules[0], cells, ports


lane_module, lane_cells, lane_ports = read_netlist(arguments.lane)
top_module, top_cells, top_ports = read_netlist(arguments.top)
for level, module in ((arguments.lane, lane_module), (arguments.top, top_module)):
    if module not in ("csc_lane", "csc"):
        fail(f"{level} holds module {module}")
directions[lane_module] = {name: direction for name, direction in lane_ports.items()}


# RTL: which instance of the level drives each of its own wires
def rtl_units(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    instances = {}
    for module, name, body in re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\((.*?)\);",
                                         text, re.M | re.S):
        instances[name] = (module, re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
    sources = {}
    for folder in ("rtl/common", "rtl/lane", "rtl/top", "macros"):
        for file in sorted(os.listdir(folder)):
            if file.endswith(".sv"):
                source = re.sub(r"//[^\n]*", "", open(os.path.join(folder, file)).read())
                for module, header in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", source, re.S):
                    sources[module] = header
    drivers = {}
    for name, (module, connections) in instances.items():
        header = sources.get(module)
        if header is None:
            continue
        outputs = set()
        for line in header.split(","):
            match = re.match(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", line)
            if match:
                outputs.add(match.group(1))
        for port, expression in connections:
            if port in outputs:
                for identifier in re.findall(r"\b([A-Za-z_]\w*)\b", expression):
                    drivers.setdefault(identifier, name)
    return sorted(instances), drivers


lane_units, lane_drivers = rtl_units(arguments.lane_rtl)
top_units, top_drivers = rtl_units(arguments.top_rtl)
LEVEL_OWN = "own logic of the level"


# Units: registers and macros by name, then each remaining cell by its loads
def attribute(cells, ports, units, drivers, level):
    def unit_of_name(name):
        head = name.split(".", 1)[0] if "." in name else None
        if head in units:
            return head
        base = re.sub(r"(\[\d+\])*_reg$", "", name)
        base = re.sub(r"\[\d+\]$", "", base)
        return drivers.get(base)

    unknown = sorted({cell["master"] for cell in cells if cell["master"] not in directions})
    if unknown:
        fail(f"{level}: no Liberty for {' '.join(unknown[:5])}")
    loads, driver = collections.defaultdict(list), {}
    for index, cell in enumerate(cells):
        for pin, nets in cell["pins"].items():
            direction = directions[cell["master"]].get(pin)
            if direction is None:
                fail(f"{level}: {cell['master']} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    driver[net] = index
                else:
                    loads[net].append(index)
    owner = {}
    for index, cell in enumerate(cells):
        if cell["master"] in sequential or cell["master"] not in area or cell["master"] == lane_module:
            found = unit_of_name(cell["name"])
            owner[index] = found if found else LEVEL_OWN

    # Reverse topological order from the registers: a cell takes the unit
    # that most of its loads have
    fanout = {index: [load for pin, nets in cell["pins"].items()
                      if directions[cell["master"]].get(pin) == "output"
                      for net in nets for load in loads.get(net, [])]
              for index, cell in enumerate(cells) if index not in owner}
    pending = {index: sum(1 for load in targets if load not in owner) for index, targets in fanout.items()}
    users = collections.defaultdict(list)
    for index, targets in fanout.items():
        for load in targets:
            if load not in owner:
                users[load].append(index)
    ready = [index for index, count in pending.items() if count == 0]
    while ready:
        index = ready.pop()
        votes = collections.Counter(owner[load] for load in fanout[index]
                                    if owner.get(load) not in (None, LEVEL_OWN) and cells[load]["master"] != lane_module)
        owner[index] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else None
        for user in users[index]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(owner) != len(cells):
        fail(f"{level}: {len(cells) - len(owner)} cells lie on a combinational loop")

    # Cells that feed only ports and lanes take the unit of their drivers
    fanin = {index: [driver[net] for pin, nets in cells[index]["pins"].items()
                     if directions[cells[index]["master"]].get(pin) != "output"
                     for net in nets if net in driver] for index in owner if owner[index] is None}
    changed = True
    while changed:
        changed = False
        for index in sorted(fanin):
            if owner[index] is not None:
                continue
            votes = collections.Counter(owner[source] for source in fanin[index]
                                        if owner.get(source) not in (None, LEVEL_OWN)
                                        and cells[source]["master"] != lane_module)
            if votes:
                owner[index] = min(votes, key=lambda unit: (-votes[unit], unit))
                changed = True
    return {index: unit or LEVEL_OWN for index, unit in owner.items()}


def summary(cells, owner, units):
    rows = collections.OrderedDict((unit, [0, 0, 0.0]) for unit in units + [LEVEL_OWN])
    for index, cell in enumerate(cells):
        if cell["master"] not in area or cell["master"] == lane_module or not cell["master"].endswith(
                tuple(f"_ASAP7_75t_{tag}" for tag in ("L", "R", "SL"))):
            continue
        row = rows.setdefault(owner[index], [0, 0, 0.0])
        row[0] += 1
        row[1] += cell["master"].startswith(("DFF", "SDF"))
        row[2] += area[cell["master"]]
    return {unit: row for unit, row in rows.items() if row[0]}


lane_owner = attribute(lane_cells, lane_ports, lane_units, lane_drivers, "csc_lane")
top_owner = attribute(top_cells, top_ports, top_units, top_drivers, "csc")
lane_rows = summary(lane_cells, lane_owner, lane_units)
top_rows = summary(top_cells, top_owner, top_units)


def macros(cells):
    found = collections.Counter(cell["master"] for cell in cells if cell["master"] in area
                                and not cell["master"].endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")))
    return found, sum(area[master] * count for master, count in found.items())


def table(rows):
    total = [sum(row[0] for row in rows.values()), sum(row[1] for row in rows.values()),
             sum(row[2] for row in rows.values())]
    lines = [[unit, f"{row[0]:,}", f"{row[1]:,}", f"{row[2]:,.1f}", f"{100 * row[2] / total[2]:.1f}"]
             for unit, row in rows.items()]
    lines.append(["total", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,.1f}", "100.0"])
    return rst.table(["Unit", "Cells", "Flops", "Area (um2)", "Share (%)"], lines), total


lane_table, lane_total = table(lane_rows)
top_table, top_total = table(top_rows)

# The totals against sign-off's count of the same netlists
for path in arguments.signoff:
    try:
        report = json.load(open(path))
        name, counted = report["name"], report["figures"]["synth_cells"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no synth_cells in {path}: {error}")
    total = {"csc_lane": lane_total[0], "csc": top_total[0]}.get(name)
    if total is None:
        fail(f"{path} is the report of {name}, not of a level")
    if total != counted:
        fail(f"{name}: {total} cells counted, sign-off's synth_cells is {counted} ({path})")
    print(f"unit area: {name} total equals sign-off's synth_cells, {counted}")
lane_macros, lane_macro_area = macros(lane_cells)
top_macros, top_macro_area = macros(top_cells)
text = rst.banner("unit_area.rst", "cells, flops and area by unit, generated",
                  "scripts/maps/unit_area.py", f"the synthesized netlists of run {arguments.run}")
text += (f"\nThe figures below are counted on the synthesized netlists of run {arguments.run} "
         f"(1_synth.v of each level). They cover the standard cells, as the cell count of the sign-off "
         f"size check does, so the totals are its synth_cells figures. Registers and clock gates "
         f"belong to the unit in whose name they stand, or to the instance that drives the level's wire "
         f"that they are named after. Every other cell belongs to the unit that most of its loads "
         f"belong to, and a cell that feeds only ports to the unit of its drivers.\n\n")
text += (f"The units of the lane are listed in the following table. The lane's "
         f"{sum(lane_macros.values())} SRAMs add {lane_macro_area:,.1f} um2.\n\n")
text += lane_table + "\n"
text += (f"The units of the top are listed in the following table. The lanes are black boxes there, and the "
         f"{sum(top_macros.values())} SRAMs of the cache add {top_macro_area:,.1f} um2.\n\n")
text += top_table

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as document:
    document.write(rst.wrap(text))
print(f"unit area: lane {lane_total[0]} cells, {lane_total[1]} flops, {lane_total[2]:.1f} um2 in {len(lane_rows)} "
      f"units; top {top_total[0]} cells, {top_total[1]} flops, {top_total[2]:.1f} um2 in {len(top_rows)} units; "
      f"written to {arguments.out}")

# Register groups and cell types of the largest units, for review
if arguments.detail:
    with open(arguments.detail, "w") as detail:
        for level, cells, owner, rows in (("csc_lane", lane_cells, lane_owner, lane_rows),
                                          ("csc", top_cells, top_owner, top_rows)):
            for unit in sorted(rows, key=lambda each: -rows[each][2])[:6]:
                members = [cell for index, cell in enumerate(cells) if owner[index] == unit
                           and cell["master"] in area]
                groups = collections.Counter(re.sub(r"\[\d+\]", "[]", cell["name"]) for cell in members
                                             if cell["master"].startswith("DFF"))
                kinds = collections.Counter()
                for cell in members:
                    kinds[re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", cell["master"])] += area[cell["master"]]
                detail.write(f"{level} {unit}: {rows[unit][0]} cells, {rows[unit][2]:.1f} um2\n")
                for name, count in groups.most_common(8):
                    detail.write(f"  flops {count:6d}  {name}\n")
                for name, value in kinds.most_common(8):
                    detail.write(f"  cells {value:8.1f} um2  {name}\n")
