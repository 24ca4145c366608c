#!/usr/bin/env python3
# ============================================================================
# reset_removed.py : netlist with the reset of one flop taken away
# ============================================================================

import re
import sys

OUTPUTS = ("Y", "Q", "QN")

instance_pattern = re.compile(r"^(\s*)(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern      = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: reset_removed.py NETLIST RESET_REGISTER FLOP OUT")
    source, register, flop, target = sys.argv[1:]
    text = open(source).read()

    instances = {}
    drivers = {}
    loads = {}
    for match in instance_pattern.finditer(text):
        cell, name = match.group(2), match.group(3).strip()
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(4))}
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)

    # Reset nets with the level each has while the reset is asserted
    if register not in instances:
        sys.exit(f"reset_removed: no register {register}")
    _, pins, _ = instances[register]
    asserted = {}
    pending = [(pins["QN"], 1)] if "QN" in pins else [(pins["Q"], 0)]
    while pending:
        net, level = pending.pop()
        if net in asserted:
            continue
        asserted[net] = level
        for name in loads.get(net, []):
            cell, pins, _ = instances[name]
            if cell.startswith(("BUF", "HB")):
                pending.append((pins["Y"], level))
            elif cell.startswith("INV"):
                pending.append((pins["Y"], 1 - level))

    # Nearest gate in front of the flop's D with a reset input and one load
    if flop not in instances:
        sys.exit(f"reset_removed: no flop {flop}")
    queue = [instances[flop][1]["D"]]
    visited = set()
    while queue:
        net = queue.pop(0)
        if net in visited or net not in drivers:
            continue
        visited.add(net)
        name = drivers[net]
        cell, pins, match = instances[name]
        if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
            continue
        inputs = [(pin, value) for pin, value in pins.items() if pin not in OUTPUTS]
        hits = [(pin, value) for pin, value in inputs if value in asserted]
        if hits and len(loads.get(net, [])) == 1:
            pin, value = hits[0]
            body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b{1 - asserted[value]})", match.group(0), count=1)
            with open(target, "w") as out:
                out.write(text[:match.start()] + body + text[match.end():])
            print(f"reset_removed: {name} ({cell}) pin {pin} tied off {value}, reset of {flop} removed")
            return
        queue += [value for _, value in inputs]
    sys.exit(f"reset_removed: no private reset gate in front of {flop}")


if __name__ == "__main__":
    main()
