#!/usr/bin/env python3
# ============================================================================
# scan_chain_broken.py : netlist with one scan input opened, two swapped, or
# an output gate's enable taken from its chain
# ============================================================================

import argparse
import re
import sys


def scan_input(text, flop):
    """Span of the SI connection of one flop."""
    escaped = re.escape(f"\\{flop} ") if any(c in flop for c in "[].") else re.escape(flop) + r"\b"
    head = re.search(rf"^\s*SDF\w+\s+{escaped}\s*\(", text, re.M)
    if not head:
        sys.exit(f"scan_chain_broken: no scan flop {flop}")
    end = text.index(");", head.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, head.end(), end)
    if not pin:
        sys.exit(f"scan_chain_broken: {flop} has no SI connection")
    return pin.start(1), pin.end(1)


def chain_ends(report, chain):
    """First and last flop of a chain in the flow's chain report."""
    for line in open(report):
        fields = line.split()
        if fields and fields[0] == str(chain):
            flops = [field for field in fields if field.endswith("_reg")]
            if len(flops) == 2:
                return flops
    sys.exit(f"scan_chain_broken: no first and last flop of chain {chain} in {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("out")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--open", type=int, metavar="CHAIN", help="open the scan input of the chain's last flop")
    group.add_argument("--swap", type=int, metavar="CHAIN", help="swap the scan inputs of its first and last flop")
    group.add_argument("--gate", type=int, metavar="CHAIN",
                       help="drive the B input of the chain's scan_out gate from its A input, not scan_en")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    if arguments.open is not None:
        last = chain_ends(arguments.report, arguments.open)[1]
        start, end = scan_input(text, last)
        print(f"scan_chain_broken: SI of {last} ({text[start:end]}) left open")
        text = text[:start] + text[end:]
    elif arguments.gate is not None:
        head = re.search(rf"^\s*AND2\w+\s+scan_out_gate_{arguments.gate}\s*\(", text, re.M)
        if not head:
            sys.exit(f"scan_chain_broken: no scan_out_gate_{arguments.gate}")
        end = text.index(");", head.end())
        a = re.compile(r"\.A\(([^()]*)\)").search(text, head.end(), end)
        b = re.compile(r"\.B\(([^()]*)\)").search(text, head.end(), end)
        if not a or not b:
            sys.exit(f"scan_chain_broken: scan_out_gate_{arguments.gate} lacks A or B")
        print(f"scan_chain_broken: B of scan_out_gate_{arguments.gate} ({b.group(1)}) now {a.group(1)}")
        text = text[:b.start(1)] + a.group(1) + text[b.end(1):]
    else:
        flops = chain_ends(arguments.report, arguments.swap)
        spans = sorted(scan_input(text, flop) for flop in flops)
        (first_start, first_end), (second_start, second_end) = spans
        first, second = text[first_start:first_end], text[second_start:second_end]
        print(f"scan_chain_broken: SI of {' and '.join(flops)} swapped ({first}, {second})")
        text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]

    with open(arguments.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
