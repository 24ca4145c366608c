# ============================================================================
# scan_stitch.py : scan chains by placement, lockup latches at the ends
# ============================================================================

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


# Scan flops and their clock
scan_flop = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
flops = [inst for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())]
clock_nets = {inst.findITerm("CLK").getNet().getName() for inst in flops}
if len(clock_nets) != 1:
    fail(f"scan flops on {len(clock_nets)} clock nets {sorted(clock_nets)}; chains need a lockup latch at each change")
clock = block.findNet(clock_nets.pop())
for inst in flops:
    if inst.findITerm("SI").getNet() is not None:
        fail(f"{inst.getName()}/SI is already connected")

# Chains by region: equal bands in y, each band a serpentine over an even
# number of strips, so that every chain starts and ends at the west edge
chain_count = int(settings["SCAN_CHAINS"])
strip_count = int(settings["SCAN_STRIPS"])
if strip_count % 2:
    fail("SCAN_STRIPS must be even")


def split(items, parts):
    size, rest = divmod(len(items), parts)
    pieces, start = [], 0
    for index in range(parts):
        end = start + size + (1 if index < rest else 0)
        pieces.append(items[start:end])
        start = end
    return pieces


by_height = sorted(flops, key=lambda inst: (centre(inst)[1], centre(inst)[0], inst.getName()))
middle = block.getDieArea().yCenter()
chains = []
for band in split(by_height, chain_count):
    strips = split(band, strip_count)
    # The last strip ends nearest the ports in the middle of the west edge
    if centre(band[0])[1] > middle:
        strips.reverse()
    order = []
    for index, strip in enumerate(strips):
        order += sorted(strip, key=lambda inst: centre(inst)[0], reverse=bool(index % 2))
    chains.append(order)

# Stitching: SI from the previous flop's QN, so every stage inverts
latch_master = db.findMaster(settings["LOCKUP_CELL"])
if latch_master is None:
    fail(f"no master {settings['LOCKUP_CELL']}")
vdd, vss = block.findNet("VDD"), block.findNet("VSS")


def output_net(inst, pin, name):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


report = []
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"{settings['SCAN_IN']}[{index}]")
    scan_out = block.findBTerm(f"{settings['SCAN_OUT']}[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"chain {index} has no scan ports")

    previous = scan_in.getNet()
    for position, inst in enumerate(chain):
        inst.findITerm("SI").connect(previous)
        previous = output_net(inst, "QN", f"scan_{index}_{position}")

    # The RTL ties scan_out low, through a port buffer or not; the latch
    # takes the place of both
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

    # Lockup latch, open while the clock is low, beside its port
    latch = odb.dbInst_create(block, latch_master, f"scan_lockup_{index}")
    latch.findITerm("CLK").connect(clock)
    latch.findITerm("D").connect(previous)
    latch.findITerm("Q").connect(port_net)
    latch.findITerm("VDD").connect(vdd)
    latch.findITerm("VSS").connect(vss)
    pin_box = scan_out.getBPins()[0].getBBox()
    latch.setLocation(pin_box.xMax() + int(2 * dbu), (pin_box.yMin() + pin_box.yMax()) // 2)
    latch.setPlacementStatus("PLACED")

    first, last = chain[0], chain[-1]
    report.append((index, len(chain), *(inst.getName().replace("\\", "") for inst in (first, last, latch))))

# Balance
lengths = [length for _, length, *_ in report]
if min(lengths) < 0.98 * max(lengths):
    fail(f"chains are {min(lengths)} to {max(lengths)} flops long, more than 2% apart")

# Legal rows for the latches
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

os.makedirs(f"{out_dir}/reports", exist_ok=True)
with open(f"{out_dir}/reports/scan_chains.txt", "w") as text:
    text.write(f"{'chain':>5}  {'length':>6}  {'first flop':<40}  {'last flop':<40}  lockup latch\n")
    for index, length, first, last, latch in report:
        text.write(f"{index:>5}  {length:>6}  {first:<40}  {last:<40}  {latch}\n")
print(f"scan chains: {chain_count} of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops, "
      f"clock {clock.getName()}")
design.writeDb(f"{out_dir}/4_2_stitch.odb")
