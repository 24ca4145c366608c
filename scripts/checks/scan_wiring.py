# ============================================================================
# scan_wiring.py : routed wire of scan-only nets against all signal wire
# ============================================================================

import fnmatch
import re
import sys

from openroad import Design, Tech

LIMIT_PCT = 5.0

if len(sys.argv) != 2:
    print("usage: openroad -python scripts/checks/scan_wiring.py ROUTED_DATABASE")
    sys.exit(2)


def finish(verdict, figure):
    print(f"CHECK scan_wiring {verdict} {figure} (limit {LIMIT_PCT}% of the routed signal wire)")
    sys.exit(0 if verdict == "PASS" else 1)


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

# Chain elements. A net is scan-only when every load on it is one of these, or a
# buffer or inverter whose own output net is scan-only (hold and repair buffers).
buffer_masters = re.compile(r"^(BUF|HB|INV)")
scan_ports = ("scan_in*", "scan_out*")


def is_lockup(inst):
    return "lockup" in inst.getName() and inst.getMaster().getName().startswith(("DLL", "DHL"))


def output_net(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


scan_only = {}


def net_is_scan(net, depth=0):
    name = net.getName()
    if name in scan_only:
        return scan_only[name]
    scan_only[name] = False
    if depth > 64:
        return False
    loads = 0
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        loads += 1
        inst = term.getInst()
        master = inst.getMaster()
        pin = term.getMTerm().getName()
        if master.getName().startswith("SDF") and pin == "SI":
            continue
        if is_lockup(inst) and pin == "D":
            continue
        if master.isBlock() and any(fnmatch.fnmatchcase(pin, port) for port in scan_ports):
            continue
        if buffer_masters.match(master.getName()) and output_net(inst) is not None \
                and net_is_scan(output_net(inst), depth + 1):
            continue
        return False
    for bterm in net.getBTerms():
        if not any(fnmatch.fnmatchcase(bterm.getName(), port) for port in scan_ports):
            return False
        if bterm.getIoType() == "OUTPUT":
            loads += 1
    scan_only[name] = loads > 0
    return scan_only[name]


# Routed length of every signal and clock net
total = scan = 0
scan_nets = unrouted = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    connections = len(net.getITerms()) + len(net.getBTerms())
    wire = net.getWire()
    if wire is None:
        if connections > 1:
            unrouted += 1
        continue
    length = wire.getLength()
    total += length
    if net_is_scan(net):
        scan += length
        scan_nets += 1

if total == 0:
    finish("FAIL", f"no routed signal wire in {sys.argv[1]}")
if unrouted:
    finish("FAIL", f"{unrouted} signal nets have no routed wire")
if scan_nets == 0:
    finish("FAIL", "no scan-only net found, chains not stitched")
share = 100.0 * scan / total
figure = (f"{share:.2f}%: {scan / dbu:.0f} um on {scan_nets} scan-only nets of {total / dbu:.0f} um "
          f"of signal wire")
finish("PASS" if share <= LIMIT_PCT else "FAIL", figure)
