#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace and shift the scan chains of a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
LEVELS       = {"lane": ("csc_lane", 10), "top": ("csc", 40)}
BENCH        = "tb/scan_shift_tb.sv"

pin_pattern   = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
range_pattern = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def failure(message):
    print(f"SCAN SHIFT FAIL: {message}")


# ============================================================================
# Netlist
# ============================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def split_statements(body):
    """Statements of a module, with escaped names kept whole."""
    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|[^\\;]+|;|\\", body):
        if token.group(0) == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token.group(0))
    return statements


class Module:

    def __init__(self, name):
        self.name      = name
        self.widths    = {}
        self.direction = {}
        self.instances = {}
        self.assigns   = {}
        self.drivers   = {}

    def bits(self, text):
        """Bit nets of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1]):
                bits += self.bits(part)
            return bits
        if text.startswith("\\"):
            return [net_name(text)]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text):
            return ["constant"]
        match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", text)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if text in self.widths:
            high, low = self.widths[text]
            return [f"{text}[{i}]" for i in range(high, low - 1, -1)]
        return [text]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            module = Module(match.group(1))
            for statement in split_statements(match.group(2)):
                words = statement.split(None, 1)
                if not words:
                    continue
                kind = words[0]
                rest = words[1] if len(words) > 1 else ""
                if kind in ("input", "output", "inout", "wire"):
                    found = range_pattern.search(rest)
                    names = range_pattern.sub("", rest)
                    for name in re.findall(r"\\\S+|\w+", names):
                        name = net_name(name)
                        if found:
                            module.widths[name] = (int(found.group(1)), int(found.group(2)))
                        if kind != "wire":
                            module.direction[name] = kind
                elif kind == "assign":
                    left, right = rest.split("=", 1)
                    for target, source in zip(module.bits(left), module.bits(right)):
                        module.assigns[target] = source
                else:
                    head = re.match(r"(\\\S+\s|\w+)\s*\((.*)\)\s*$", rest, re.S)
                    if not head:
                        continue
                    pins = {pin: module.bits(connection) for pin, connection in pin_pattern.findall(head.group(2))}
                    module.instances[net_name(head.group(1))] = (kind, pins)
            modules[module.name] = module
    return modules


def build_drivers(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            inner = modules.get(cell)
            for pin, bits in pins.items():
                if inner is not None:
                    if inner.direction.get(pin) != "output":
                        continue
                elif pin not in CELL_OUTPUTS:
                    continue
                width = len(bits)
                for position, bit in enumerate(bits):
                    index = width - 1 - position
                    label = f"{pin}[{index}]" if (width > 1 or (inner and pin in inner.widths)) else pin
                    module.drivers[bit] = (name, label)


# ============================================================================
# Chains, traced back from each scan output
# ============================================================================

class Segment:

    def __init__(self):
        self.flops      = 0
        self.inversions = 0
        self.latches    = []
        self.start      = None
        self.problem    = None


def scan_pin(pins, pin):
    bits = pins.get(pin) or [""]
    return bits[0]


def port_bit(module, name):
    base = name.split("[")[0]
    return module.direction.get(base) == "input" or module.direction.get(name) == "input"


def buffered_port(module, net):
    """The input port that drives a net through assigns and buffers, or None."""
    for _ in range(64):
        if port_bit(module, net):
            return net
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in module.drivers:
            return None
        name, _pin = module.drivers[net]
        cell, pins = module.instances[name]
        if not cell.split("_")[0].startswith(("BUF", "HB")):
            return None
        net = scan_pin(pins, "A")
    return None


def trace(modules, module, net, cache, path=""):
    key = (module.name, net)
    if key in cache:
        return cache[key]
    segment = Segment()
    seen = set()
    while True:
        if port_bit(module, net):
            segment.start = net
            break
        if net in seen or len(seen) > 200000:
            segment.problem = f"loop through {path}{net}"
            break
        seen.add(net)
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in module.drivers:
            segment.problem = f"net {path}{net} has no driver"
            break
        name, pin = module.drivers[net]
        cell, pins = module.instances[name]
        family = cell.split("_")[0]
        if cell in modules:
            inner = trace(modules, modules[cell], pin, cache, f"{path}{name}/")
            segment.flops      += inner.flops
            segment.inversions += inner.inversions
            segment.latches    += [f"{name}/{latch}" for latch in inner.latches]
            if inner.problem:
                segment.problem = inner.problem
                break
            base, _, index = inner.start.partition("[")
            bits = pins.get(base, [])
            position = len(bits) - 1 - int(index.rstrip("]")) if index else 0
            if not 0 <= position < len(bits):
                segment.problem = f"{path}{name} has no connection on {inner.start}"
                break
            net = bits[position]
        elif family.startswith(("SDFH", "SDFL")):
            segment.flops      += 1
            segment.inversions += 1
            net = scan_pin(pins, "SI")
        elif family.startswith(("DLL", "DHL")):
            segment.latches.append(name)
            net = scan_pin(pins, "D")
        elif family.startswith(("BUF", "HB")):
            net = scan_pin(pins, "A")
        elif family.startswith(("INV", "CKINV")):
            segment.inversions += 1
            net = scan_pin(pins, "A")
        elif family.startswith("AND2") and re.fullmatch(r"scan_out_gate_\d+", name):
            # The top's output gate: the chain on A, the scan enable on B,
            # which must come from the scan_en port through buffers only
            source = buffered_port(module, scan_pin(pins, "B"))
            if source != "scan_en":
                segment.problem = f"{path}{name}/B comes from {source or 'logic'}, not from the scan_en port"
                break
            net = scan_pin(pins, "A")
        else:
            segment.problem = f"{path}{net} is driven by {cell} {path}{name}, not by scan logic"
            break
        if not net or net == "constant":
            segment.problem = f"{path}{name} has its scan input tied or open"
            break
    cache[key] = segment
    return segment


def read_report(path, chains):
    expected = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0].isdigit() and len(fields) > 1 and fields[1].isdigit():
            expected[int(fields[0])] = (int(fields[1]), sorted(f for f in fields if f.startswith("scan_lockup")))
    missing = [chain for chain in range(chains) if chain not in expected]
    if missing:
        failure(f"{path} gives no length for chains {missing}")
        return None
    return expected


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    top, chains = LEVELS[arguments.level]
    os.makedirs(arguments.work, exist_ok=True)
    for path in arguments.netlist + arguments.model + [arguments.report]:
        if not os.path.isfile(path):
            failure(f"{path} is missing")
            return 1

    modules = read_netlists(arguments.netlist)
    if top not in modules:
        failure(f"no module {top} in {' '.join(arguments.netlist)}")
        return 1
    build_drivers(modules)
    expected = read_report(arguments.report, chains)
    if expected is None:
        return 1

    # Structure of each chain against the report
    problems = 0
    plusargs = []
    cache = {}
    print(f"{'chain':>5}  {'report':>6}  {'flops':>6}  {'inversions':>10}  latches")
    for chain in range(chains):
        length, report_latches = expected[chain]
        segment = trace(modules, modules[top], f"scan_out[{chain}]", cache)
        own_latches = sorted(latch for latch in segment.latches if "/" not in latch)
        in_order = " ".join(reversed(segment.latches))
        print(f"{chain:>5}  {length:>6}  {segment.flops:>6}  {segment.inversions:>10}  {in_order}")
        if segment.problem:
            failure(f"chain {chain} cannot be traced: {segment.problem}")
            problems += 1
            inversions = length
        else:
            inversions = segment.inversions
            if segment.start != f"scan_in[{chain}]":
                failure(f"chain {chain} starts at {segment.start}, not at scan_in[{chain}]")
                problems += 1
            if segment.flops != length:
                failure(f"chain {chain} holds {segment.flops} flops, the report gives {length}")
                problems += 1
            if own_latches != report_latches:
                failure(f"chain {chain} has lockup latches {own_latches}, the report gives {report_latches}")
                problems += 1
            segment_latch = f"u_lane{chain // 10}/scan_lockup_{chain % 10}"
            if arguments.level == "top" and segment_latch not in segment.latches:
                failure(f"chain {chain} does not pass through lane segment {segment_latch}")
                problems += 1
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inversions % 2}"]

    # Shift through the netlist
    image = os.path.join(arguments.work, f"scan_shift_{arguments.level}.vvp")
    compile_command = ["iverilog", "-g2012", "-P", f"scan_shift_tb.TOP={int(arguments.level == 'top')}",
                       "-s", "scan_shift_tb", "-o", image, BENCH] + arguments.netlist + arguments.model
    run_command = ["vvp", "-n", image] + plusargs
    with open(os.path.join(arguments.work, f"scan_shift_{arguments.level}.cmd"), "w") as out:
        out.write(" ".join(compile_command) + "\n" + " ".join(run_command) + "\n")
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        failure("the bench does not compile")
        return 1
    try:
        ran = subprocess.run(run_command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        failure(f"the simulation did not finish in {arguments.timeout} s")
        return 1
    print(ran.stdout, end="")
    lines = [line for line in ran.stdout.splitlines() if line.startswith("SCAN SHIFT")]
    if ran.returncode != 0 or not lines or not lines[-1].startswith("SCAN SHIFT PASS"):
        failure(f"{arguments.level} netlist does not shift")
        return 1
    if problems:
        failure(f"{problems} structural problems in the {arguments.level} chains")
        return 1
    print(f"SCAN SHIFT PASS: {arguments.level}, {chains} chains as {arguments.report} gives them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
