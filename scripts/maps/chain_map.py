# ============================================================================
# chain_map.py : scan chains of the final layouts as an RST map
# ============================================================================

import argparse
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
parser.add_argument("--top-chains", required=True)
parser.add_argument("--lane-chains", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

top_settings = read_settings("flow/top/csc.mk")
lane_settings = read_settings("flow/csc_lane.mk")
SCAN_IN, SCAN_OUT = top_settings["SCAN_IN"], top_settings["SCAN_OUT"]
LOCKUP = top_settings["LOCKUP_CELL"]
scan_flop = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")
buffer_cell = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"CHAIN MAP FAILED: {message}")
    sys.exit(1)


def bare(name):
    return name.replace("\\", "")


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"database {path} holds no block")
    return db.getChip().getBlock()


# Chain walk: the next stage behind a net, through hold and repair buffers
def next_stage(net, depth=0):
    if net is None:
        return None
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT":
            return ("port", term)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster()
        if pin == "SI" and scan_flop.match(master.getName()):
            return ("flop", inst)
        if pin == "D" and master.getName().startswith(LOCKUP.split("x")[0]):
            return ("latch", inst)
        # The ECO rounds may resize the output gate, so its name decides
        if bare(inst.getName()).startswith("scan_out_gate_"):
            return ("gate", inst)
        if master.isBlock() and pin.startswith(f"{SCAN_IN}["):
            return ("lane", iterm)
    if depth > 8:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and buffer_cell.match(inst.getMaster().getName()):
            outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
            found = next_stage(outputs[0].getNet(), depth + 1)
            if found:
                return found
    return None


def output_net(inst):
    pins = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
    return pins[0].getNet() if pins else None


# Clock branch: the clock gate that a clock net comes from, or the port
def branch(net):
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [term.getName() for term in net.getBTerms()]
            return f"{ports[0]} (ungated)" if ports else None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return re.sub(r"(\.u_icg)?(_clone\d+)?$", "", bare(inst.getName()))
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def clock_branch(inst):
    found = branch(inst.findITerm("CLK").getNet())
    if found is None:
        fail(f"no clock gate or port found behind the clock of {bare(inst.getName())}")
    return found


# Lane chains
lane_block = read_block(arguments.lane_db)
lane_chains = {}
for term in lane_block.getBTerms():
    match = re.match(rf"^{lane_settings['SCAN_IN']}\[(\d+)\]$", term.getName())
    if not match:
        continue
    index = int(match.group(1))
    flops, stage = [], next_stage(term.getNet())
    while stage and stage[0] == "flop":
        flops.append(stage[1])
        stage = next_stage(stage[1].findITerm("QN").getNet())
    if not stage or stage[0] != "latch":
        fail(f"lane chain {index} does not end on a lockup latch after {len(flops)} flops")
    latch = stage[1]
    stage = next_stage(latch.findITerm("Q").getNet())
    if not stage or stage[0] != "port" or stage[1].getName() != f"{lane_settings['SCAN_OUT']}[{index}]":
        fail(f"lane chain {index}: latch {bare(latch.getName())} does not drive scan_out[{index}]")
    lane_chains[index] = {"flops": len(flops), "latch": bare(latch.getName()),
                          "clock": clock_branch(latch)}
if not lane_chains or sorted(lane_chains) != list(range(len(lane_chains))):
    fail(f"lane chains are not numbered 0 to {len(lane_chains) - 1}")

# Top chains
top_block = read_block(arguments.top_db)
chains = []
for term in sorted(top_block.getBTerms(), key=lambda each: each.getName()):
    match = re.match(rf"^{SCAN_IN}\[(\d+)\]$", term.getName())
    if not match:
        continue
    index = int(match.group(1))
    stage = next_stage(term.getNet())
    if not stage or stage[0] != "lane":
        fail(f"{term.getName()} reaches no lane scan input")
    lane_pin = stage[1]
    lane = bare(lane_pin.getInst().getName())
    lane_index = int(re.match(rf"^{SCAN_IN}\[(\d+)\]$", lane_pin.getMTerm().getName()).group(1))
    if lane_index not in lane_chains:
        fail(f"{term.getName()} enters {lane}/{lane_pin.getMTerm().getName()}, which the lane does not have")
    lane_out = lane_pin.getInst().findITerm(f"{SCAN_OUT}[{lane_index}]")

    flops, latches = [], []
    previous_branch = f"{lane} lane clock"
    stage = next_stage(lane_out.getNet())
    while stage and stage[0] in ("flop", "latch"):
        inst = stage[1]
        if stage[0] == "flop":
            current = clock_branch(inst)
            if latches and latches[-1]["to"] is None:
                latches[-1]["to"] = current
            elif flops and current != previous_branch:
                fail(f"chain {index} changes from {previous_branch} to {current} at "
                     f"{bare(inst.getName())} without a lockup latch")
            flops.append(inst)
            previous_branch = current
            stage = next_stage(inst.findITerm("QN").getNet())
        else:
            latches.append({"name": bare(inst.getName()), "clock": clock_branch(inst),
                            "from": previous_branch, "to": None})
            stage = next_stage(inst.findITerm("Q").getNet())
    if not stage or stage[0] != "gate" or not latches or latches[-1]["to"] is not None:
        fail(f"chain {index} does not end on a lockup latch and its output gate after {len(flops)} top flops")
    latches[-1]["to"] = f"{SCAN_OUT}[{index}]"
    gate = stage[1]
    stage = next_stage(output_net(gate))
    if not stage or stage[0] != "port":
        fail(f"chain {index}: gate {bare(gate.getName())} drives no output port")
    chains.append({"index": index, "scan_in": term.getName(), "scan_out": stage[1].getName(),
                   "lane": lane, "lane_index": lane_index, "lane_flops": lane_chains[lane_index]["flops"],
                   "lane_latch": lane_chains[lane_index], "first_branch": clock_branch(flops[0]),
                   "top_flops": len(flops), "latches": latches, "gate": bare(gate.getName())})
if not chains or [chain["index"] for chain in sorted(chains, key=lambda each: each["index"])] != \
        list(range(len(chains))):
    fail(f"top chains are not numbered 0 to {len(chains) - 1}")
chains.sort(key=lambda each: each["index"])


# The stitch reports must agree with the walk
def report_rows(path, pattern):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    rows = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            break
        match = re.match(pattern, line)
        if not match:
            fail(f"line {number} of {path} is not a chain row: {line.strip()[:60]}")
        rows[int(match.group(1))] = match
    return rows


lane_rows = report_rows(arguments.lane_chains, r"^\s*(\d+)\s+(\d+)\s+\S+\s+\S+\s+(\S+)\s*$")
top_rows = report_rows(arguments.top_chains, r"^\s*(\d+)\s+(\d+)\s+(\S+):(\d+)\s+\((\d+)\)\s+(\d+)\s+\S+\s+\S+\s+\S+\s+(.*)$")
for index, chain in lane_chains.items():
    row = lane_rows.get(index)
    if row is None or int(row.group(2)) != chain["flops"] or row.group(3) != chain["latch"]:
        fail(f"lane chain {index}: the walk gives {chain['flops']} flops to {chain['latch']}, the report "
             f"{row.group(2) + ' to ' + row.group(3) if row else 'no row'}")
for chain in chains:
    row = top_rows.get(chain["index"])
    walked = (chain["lane_flops"] + chain["top_flops"], chain["lane"], chain["lane_index"], chain["top_flops"],
              [latch["name"] for latch in chain["latches"]])
    reported = row and (int(row.group(2)), row.group(3), int(row.group(4)), int(row.group(6)), row.group(7).split())
    if walked != reported:
        fail(f"chain {chain['index']}: the walk gives {walked[0]} flops ({walked[1]}:{walked[2]}, "
             f"{walked[3]} top) and latches {' '.join(walked[4])}, the report disagrees")
for chain in chains:
    if (chain["lane"], chain["lane_index"]) != (f"u_lane{chain['index'] // len(lane_chains)}",
                                                chain["index"] % len(lane_chains)):
        fail(f"chain {chain['index']} runs through {chain['lane']}, chain {chain['lane_index']}")
if len(chains) != int(top_settings["SCAN_CHAINS"]):
    fail(f"{len(chains)} chains, the top's settings give {top_settings['SCAN_CHAINS']}")

# Clock branch labels, in order of first use
labels = {}
for chain in chains:
    for name in [item for latch in chain["latches"] for item in (latch["from"], latch["to"], latch["clock"])]:
        if name and not name.startswith(f"{SCAN_OUT}[") and not name.endswith("lane clock"):
            labels.setdefault(name, f"B{len(labels) + 1}")


def label(name):
    return labels.get(name, name)


# Document
lengths = [chain["lane_flops"] + chain["top_flops"] for chain in chains]
latch_count = sum(len(chain["latches"]) for chain in chains)
lanes = sorted({chain["lane"] for chain in chains})
text = rst.banner("chain_map.rst", "scan chains of csc, from the final layouts",
                  "scripts/maps/chain_map.py", f"the final layouts of run {arguments.run}")
text += "\n" + rst.title("Marbach-CSC scan chain map") + "\n"
text += rst.heading("1 Chains", "=") + "\n"
text += (f"The block has {len(chains)} scan chains of {min(lengths):,} to {max(lengths):,} flops "
         f"({sum(lengths):,} in all). Chain i enters at {SCAN_IN}[i], runs through lane chain i mod "
         f"{len(lane_chains)} of lane i div {len(lane_chains)}, which ends on the lane's lockup latch at its "
         f"scan_out, and then through a top segment that ends on a lockup latch and the output gate "
         f"in front of {SCAN_OUT}[i]. Within the top segment a lockup latch sits wherever the chain "
         f"moves to another clock branch. Every stage takes the previous flop's QN, so a chain inverts "
         f"at every flop. The figures are those of run {arguments.run}.\n\n")
text += "The chains are listed in the following table.\n\n"
rows = []
for chain in chains:
    rows.append([chain["index"], chain["scan_in"], f"{chain['lane']}, chain {chain['lane_index']}",
                 chain["lane_flops"], chain["top_flops"], len(chain["latches"]), chain["scan_out"],
                 f"{chain['lane_flops'] + chain['top_flops']:,}"])
text += rst.table(["Chain", "Scan in", "Lane segment", "Lane flops", "Top flops", "Top latches",
                   "Scan out", "Length"], rows) + "\n"

text += rst.heading("2 Lockup latches", "=") + "\n"
text += (f"Each latch ({LOCKUP}) is open while its clock is low. The lane's latch at its scan_out[j] "
         f"({lane_chains[0]['latch']} for chain 0) is clocked inside the lane behind its root gate, and "
         f"the first top flop of each chain takes its output. The latches of each chain, "
         f"{latch_count} in the top segments, are listed in the following table with the branch that "
         f"clocks each, the branch that it leaves and the branch or port that it joins.\n\n")
rows = []
for chain in chains:
    rows.append([chain["index"], f"{chain['lane']}/{chain['lane_latch']['latch']}",
                 f"lane {chain['lane_latch']['clock']}", "lane", label(chain["first_branch"])])
    for latch in chain["latches"]:
        rows.append([chain["index"], latch["name"], label(latch["clock"]), label(latch["from"]),
                     label(latch["to"])])
text += rst.table(["Chain", "Latch", "Clock", "Leaves", "Joins"], rows) + "\n"

text += rst.heading("3 Clock branches", "=") + "\n"
text += ("The clock branches of the top segments are named by their clock gate, as listed in the "
         "following table with the number of chains that have flops on each. A gate that the clock "
         "tree cloned counts as one branch, since its clones share one enable.\n\n")
counts = {}
for chain in chains:
    counts.setdefault(chain["first_branch"], set()).add(chain["index"])
    for latch in chain["latches"]:
        if latch["to"] in labels:
            counts.setdefault(latch["to"], set()).add(chain["index"])
rows = [[labels[name], name, len(counts.get(name, ()))] for name in labels]
text += rst.table(["Label", "Clock gate or port", "Chains with flops on it"], rows)

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as document:
    document.write(rst.wrap(text))
print(f"chain map: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops through {len(lanes)} lanes, "
      f"{latch_count} top latches, {len(labels)} clock branches, written to {arguments.out}")
