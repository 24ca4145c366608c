# ============================================================================
# wire_compare.py : nets whose routing differs between two databases
# ============================================================================
# Lists how many nets of BEFORE have other wires in AFTER, and what those
# nets connect and where they lie. Written to learn what an ECO routing
# with nothing to route changes (runs/clean_l13_t13.rst, section 3). Run:
#   openroad -python -exit flow/probes/wire_compare.py BEFORE.odb AFTER.odb \
#       SPINE_WEST_UM SPINE_EAST_UM

import collections
import hashlib
import sys

import odb
from openroad import Design, Tech

kept = []


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    kept.append(tech)
    return design.getBlock()


def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    digest = hashlib.md5()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            digest.update(str(decoder.getPoint()).encode())
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            digest.update(b"via")
        elif opcode == odb.dbWireDecoder.RECT:
            digest.update(b"rect")
        elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                        odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            digest.update((layer.getName() if layer else "-").encode())
    return digest.hexdigest()


def signatures(path):
    return {net.getName(): signature(net) for net in load(path).getNets()}


before = signatures(sys.argv[1])
block = load(sys.argv[2])
dbu = block.getDbUnitsPerMicron()
spine_west, spine_east = float(sys.argv[3]), float(sys.argv[4])

changed = [net for net in block.getNets() if net.getName() in before and before[net.getName()] != signature(net)]
kinds = collections.Counter()
masters = collections.Counter()
for net in changed:
    kinds["clock" if net.getSigType() == "CLOCK" else "signal"] += 1
    iterms = list(net.getITerms())
    for iterm in iterms:
        masters[iterm.getInst().getMaster().getName().split("_ASAP7")[0]] += 1
    if iterms:
        found, x, y = iterms[0].getAvgXY()
        kinds["in the spine" if spine_west <= x / dbu <= spine_east else "over the lanes"] += 1

print(f"nets {len(before)}, with other wires {len(changed)}")
print(f"kinds {dict(kinds)}")
print(f"pins by master {masters.most_common(12)}")
print(f"examples {[net.getName() for net in changed[:5]]}")
