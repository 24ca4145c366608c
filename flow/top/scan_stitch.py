# ============================================================================
# scan_stitch.py : top chains through the lanes, lockup latches, output gates
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from settings import read_settings

settings = read_settings(os.environ["FLOW_CONFIG"])
out_dir = os.environ["OUT_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(f"{out_dir}/4_place.odb")
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"[ERROR FLOW] {message}")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def bare(name):
    return name.replace("\\", "")


# Lane segments: length of each lane chain in the routed lane, through the
# hold buffers that its repair put on the shift paths
lane_db = odb.dbDatabase.create()
odb.read_db(lane_db, os.environ["LANE_FINAL_DB"])
lane_block = lane_db.getChip().getBlock()
buffer_cell = re.compile(r"^(BUF|HB)")


def next_scan_flop(net, depth=0):
    for each in net.getITerms():
        if each.getMTerm().getName() == "SI":
            return each.getInst()
    if depth > 8:
        return None
    for each in net.getITerms():
        inst = each.getInst()
        if each.isInputSignal() and buffer_cell.match(inst.getMaster().getName()):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
            found = output is not None and next_scan_flop(output, depth + 1)
            if found:
                return found
    return None


lane_lengths = {}
for term in lane_block.getBTerms():
    match = re.match(rf"^{settings['SCAN_IN']}\[(\d+)\]$", term.getName())
    if not match:
        continue
    length = 0
    flop = next_scan_flop(term.getNet())
    while flop:
        length += 1
        flop = next_scan_flop(flop.findITerm("QN").getNet())
    lane_lengths[int(match.group(1))] = length
print(f"lane chains: {[lane_lengths[index] for index in sorted(lane_lengths)]}")

# Scan flops, by clock branch
scan_flop = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
flops = [inst for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())]
excluded = [pattern for pattern in settings.get("SCAN_EXCLUDE", "").split()]
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        fail(f"{inst.getName()}/SI is already connected")
    if any(re.fullmatch(pattern.replace("*", ".*").replace("?", "."), bare(inst.getName())) for pattern in excluded):
        fail(f"{inst.getName()} is a scan flop but matches SCAN_EXCLUDE")
branches = {}
for inst in flops:
    branches.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)

# Order: branches west to east by their centre, each branch a serpentine of
# rows, so that a chain changes branch as seldom as the split allows
strip = int(float(settings["SCAN_STRIP_HEIGHT"]) * dbu)


def serpentine(items):
    rows = {}
    for inst in items:
        rows.setdefault(centre(inst)[1] // strip, []).append(inst)
    order = []
    for count, row in enumerate(sorted(rows)):
        order += sorted(rows[row], key=lambda inst: centre(inst)[0], reverse=bool(count % 2))
    return order


def branch_centre(name):
    points = [centre(inst) for inst in branches[name]]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


ordered = []
for name in sorted(branches, key=branch_centre):
    ordered += serpentine(branches[name])

chain_count = int(settings["SCAN_CHAINS"])
lanes_per_chain_group = int(settings["LANE_SCAN_CHAINS"])
size, rest = divmod(len(ordered), chain_count)
segments, start = [], 0
for index in range(chain_count):
    end = start + size + (1 if index < rest else 0)
    segments.append(ordered[start:end])
    start = end

# Each chain enters its top segment from a lane's scan_out, a path that the
# lane's lockup latch launches half a cycle late: run T6 missed setup by
# 57.6 ps where that flop lay 345 um away. So segments go to chains by a
# minimum-cost assignment on the distance from the lane pin to the nearer end
# of the segment, which becomes its first flop. Where that is still over
# SCAN_ENTRY_MAX, the chain takes the flop nearest its pin out of another
# segment (at most eight from each, so that lengths stay within 1%) as its
# first flop; the hop from there to
# the rest of the segment is a full-cycle path, or two half-cycle halves
# around a lockup latch, and the lengths change by one flop at most.


def lane_pin_centre(index):
    lane = block.findInst(f"u_lane{index // lanes_per_chain_group}")
    box = lane.findITerm(f"{settings['SCAN_OUT']}[{index % lanes_per_chain_group}]").getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assignment(cost):
    # Hungarian method on a square matrix; returns the column of each row
    n = len(cost)
    infinity = float("inf")
    u, v, p, way = [0.0] * (n + 1), [0.0] * (n + 1), [0] * (n + 1), [0] * (n + 1)
    for row in range(1, n + 1):
        p[0], column = row, 0
        low, used = [infinity] * (n + 1), [False] * (n + 1)
        while True:
            used[column] = True
            current, delta, next_column = p[column], infinity, 0
            for j in range(1, n + 1):
                if not used[j]:
                    reduced = cost[current - 1][j - 1] - u[current] - v[j]
                    if reduced < low[j]:
                        low[j], way[j] = reduced, column
                    if low[j] < delta:
                        delta, next_column = low[j], j
            for j in range(n + 1):
                if used[j]:
                    u[p[j]] += delta
                    v[j] -= delta
                else:
                    low[j] -= delta
            column = next_column
            if p[column] == 0:
                break
        while column:
            previous_column = way[column]
            p[column] = p[previous_column]
            column = previous_column
    result = [0] * n
    for j in range(1, n + 1):
        result[p[j] - 1] = j - 1
    return result


pins = [lane_pin_centre(index) for index in range(chain_count)]
entry = [[min(distance(pin, centre(segment[0])), distance(pin, centre(segment[-1]))) / dbu
          for segment in segments] for pin in pins]
# Squared distances, so that the assignment shortens the longest entries first
chosen = assignment([[value ** 2 for value in row] for row in entry])
assigned = []
for index, column in enumerate(chosen):
    segment = segments[column]
    if distance(pins[index], centre(segment[-1])) < distance(pins[index], centre(segment[0])):
        segment = segment[::-1]
    assigned.append(list(segment))
segments = assigned
entries = [distance(pins[index], centre(segments[index][0])) / dbu for index in range(chain_count)]
print(f"lane scan_out to first top flop after assignment: {min(entries):.1f} to {max(entries):.1f} um")

entry_limit = float(settings["SCAN_ENTRY_MAX"])
owner = {inst.getName(): index for index, segment in enumerate(segments) for inst in segment}
donated, moved = {}, set()
for index in sorted(range(chain_count), key=lambda each: -entries[each]):
    if entries[index] <= entry_limit:
        continue
    for inst in sorted(flops, key=lambda each: (distance(pins[index], centre(each)), each.getName())):
        source = owner[inst.getName()]
        segment = segments[source]
        if source == index or donated.get(source, 0) >= 8 or inst.getName() in moved \
                or inst in (segment[0], segment[-1]):
            continue
        segment.remove(inst)
        segments[index].insert(0, inst)
        owner[inst.getName()] = index
        donated[source] = donated.get(source, 0) + 1
        moved.add(inst.getName())
        break
entries = [distance(pins[index], centre(segments[index][0])) / dbu for index in range(chain_count)]
print(f"lane scan_out to first top flop: {min(entries):.1f} to {max(entries):.1f} um, "
      f"{len(moved)} chains with a first flop taken from another segment")
if max(entries) > entry_limit:
    fail(f"a lane scan_out lies {max(entries):.1f} um from its first top flop, over {entry_limit} um")
hops = sorted(distance(centre(a), centre(b)) / dbu for segment in segments for a, b in zip(segment, segment[1:]))
print(f"scan hops: {sum(hops):.0f} um in all, longest {hops[-1]:.1f} um, {sum(1 for h in hops if h > 20)} over 20 um")

latch_master = db.findMaster(settings["LOCKUP_CELL"])
if latch_master is None:
    fail(f"no master {settings['LOCKUP_CELL']}")
vdd, vss = block.findNet("VDD"), block.findNet("VSS")

# Output gates of scan_out, and the scan enable behind its port buffer
gate_master = db.findMaster(settings["SCAN_OUT_GATE"])
if gate_master is None:
    fail(f"no master {settings['SCAN_OUT_GATE']}")
enable_port = block.findBTerm(settings["SCAN_ENABLE"])
if enable_port is None:
    fail(f"no port {settings['SCAN_ENABLE']}")
scan_enable = enable_port.getNet()
port_loads = [each for each in scan_enable.getITerms() if each.isInputSignal()]
if len(port_loads) == 1 and port_loads[0].getInst().getMaster().getName().startswith("BUF"):
    scan_enable = [each for each in port_loads[0].getInst().getITerms() if each.isOutputSignal()][0].getNet()


def output_net(inst, pin, name):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


# Lockup latch, open while its clock is low, clocked by the launching flop
def lockup(name, clock, data, location):
    latch = odb.dbInst_create(block, latch_master, name)
    latch.findITerm("CLK").connect(clock)
    latch.findITerm("D").connect(data)
    latch.findITerm("VDD").connect(vdd)
    latch.findITerm("VSS").connect(vss)
    latch.setLocation(*location)
    latch.setPlacementStatus("PLACED")
    return latch


report = []
for index, segment in enumerate(segments):
    lane = block.findInst(f"u_lane{index // lanes_per_chain_group}")
    lane_pin = index % lanes_per_chain_group
    lane_out = lane.findITerm(f"{settings['SCAN_OUT']}[{lane_pin}]")
    if lane_out.getNet() is not None:
        fail(f"{lane.getName()}/{settings['SCAN_OUT']}[{lane_pin}] is already connected")
    scan_out = block.findBTerm(f"{settings['SCAN_OUT']}[{index}]")
    if scan_out is None:
        fail(f"chain {index} has no scan_out port")

    # Lane scan_out into the first top flop; the lane ends on its own latch
    previous = odb.dbNet_create(block, f"scan_{index}_lane")
    lane_out.connect(previous)
    latches = []
    for position, inst in enumerate(segment):
        if position and inst.findITerm("CLK").getNet() != segment[position - 1].findITerm("CLK").getNet():
            launch = segment[position - 1]
            # Midway, so that each half of the hop has half a cycle; the
            # clock tree stage gives a latch far from its leaf a buffer
            (x0, y0), (x1, y1) = centre(launch), centre(inst)
            latch = lockup(f"scan_lockup_{index}_{len(latches)}", launch.findITerm("CLK").getNet(), previous,
                           ((x0 + x1) // 2, (y0 + y1) // 2))
            previous = odb.dbNet_create(block, f"scan_{index}_lockup_{len(latches)}")
            latch.findITerm("Q").connect(previous)
            latches.append(latch)
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst, "QN", f"scan_{index}_{position}")

    # The RTL ties scan_out low through a port buffer; the latch takes the
    # place of both
    port_net = scan_out.getNet()
    for iterm in list(port_net.getITerms()):
        driver = iterm.getInst()
        master = driver.getMaster().getName()
        if master.startswith("BUF"):
            tied = driver.findITerm("A").getNet()
            odb.dbInst_destroy(driver)
            if not any(each.isInputSignal() for each in tied.getITerms()):
                for each in list(tied.getITerms()):
                    odb.dbInst_destroy(each.getInst())
                odb.dbNet_destroy(tied)
        elif master.startswith("TIELO"):
            odb.dbInst_destroy(driver)
        else:
            fail(f"{scan_out.getName()} is driven by {driver.getName()}, not a tie cell")
    pin_box = scan_out.getBPins()[0].getBBox()
    latch = lockup(f"scan_lockup_{index}", segment[-1].findITerm("CLK").getNet(), previous,
                   (pin_box.xMax() + int(2 * dbu), (pin_box.yMin() + pin_box.yMax()) // 2))
    latched = odb.dbNet_create(block, f"scan_{index}_out_latch")
    latch.findITerm("Q").connect(latched)
    latches.append(latch)

    # scan_out follows the chain only while scan_en is high and is low
    # otherwise, as the RTL ties it. The falling-edge latch leaves half a
    # cycle for its 40% budget, which no functional mode can meet (-213 ps
    # at SS in run T4); with scan_en held low there, the gate stops the path.
    gate = odb.dbInst_create(block, gate_master, f"scan_out_gate_{index}")
    gate.findITerm("A").connect(latched)
    gate.findITerm("B").connect(scan_enable)
    gate.findITerm("Y").connect(port_net)
    gate.findITerm("VDD").connect(vdd)
    gate.findITerm("VSS").connect(vss)
    gate.setLocation(pin_box.xMax() + int(4 * dbu), (pin_box.yMin() + pin_box.yMax()) // 2)
    gate.setPlacementStatus("PLACED")

    lane_length = lane_lengths[lane_pin]
    report.append((index, lane_length + len(segment), f"{lane.getName()}:{lane_pin} ({lane_length})",
                   len(segment), entries[index], bare(segment[0].getName()), bare(segment[-1].getName()),
                   " ".join(bare(each.getName()) for each in latches)))

# Balance
lengths = [entry[1] for entry in report]
if min(lengths) < 0.98 * max(lengths):
    fail(f"chains are {min(lengths)} to {max(lengths)} flops long, more than 2% apart")

# Legal rows for the latches
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

os.makedirs(f"{out_dir}/reports", exist_ok=True)
with open(f"{out_dir}/reports/scan_chains.txt", "w") as text:
    text.write(f"{'chain':>5}  {'length':>6}  {'lane segment':<16}  {'top':>4}  {'entry um':>8}  "
               f"{'first top flop':<56}  "
               f"{'last top flop':<56}  lockup latches\n")
    for index, length, lane_segment, top_length, entry_um, first, last, latches in report:
        text.write(f"{index:>5}  {length:>6}  {lane_segment:<16}  {top_length:>4}  {entry_um:>8.1f}  "
                   f"{first:<56}  {last:<56}  "
                   f"{latches}\n")
    unscanned = sorted(bare(inst.getName()) for inst in block.getInsts()
                       if re.match(r"^DFF", inst.getMaster().getName()))
    text.write(f"\nunscanned flops ({len(unscanned)}):\n")
    for name in unscanned:
        text.write(f"  {name}\n")
print(f"scan chains: {chain_count} of {min(lengths)} to {max(lengths)} flops with the lane segments, "
      f"{len(flops)} top flops on {len(branches)} clock branches, "
      f"{sum(len(entry[7].split()) for entry in report)} lockup latches")
design.writeDb(f"{out_dir}/4_4_stitch.odb")
