# ============================================================================
# activity.py : cell models and pin activity from a VCD
# ============================================================================

import argparse
import gzip
import re
import sys

# ============================================================================
# Cell models
# ============================================================================

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


# The kit's models OR a write into the old word and have specify paths that
# Icarus does not parse, so the top's SRAMs get a plain model of their own
SRAM_MODEL = """module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{width}-1:0] rd_out;
  input      [{address}-1:0] addr_in;
  input                we_in;
  input      [{width}-1:0] wd_in;
  input                clk;
  input                ce_in;
  reg        [{width}-1:0] mem [0:{depth}-1];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {{{width}{{1'bx}}}};
    end
endmodule
"""


def models(liberty_models, out, libraries, srams):
    """Cell models with random start states, and the clock gates.

    Flops and latches start from random values, as the unreset datapath
    flops of the chip do, so that X does not mask activity behind them."""
    text = open(liberty_models).read()
    modules = []
    for module in re.split(r"(?=^module )", text, flags=re.M):
        states = re.findall(r"^\s*reg (\w+);", module, flags=re.M)
        starts = "".join(f"  initial {state} = $random;\n" for state in states)
        modules.append(module.replace("endmodule", starts + "endmodule"))

    names = set()
    for path in libraries:
        if path.endswith(".gz"):
            library = gzip.open(path, "rt").read()
        else:
            library = open(path).read()
        names.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", library))
    if not names:
        sys.exit("ACTIVITY FAIL no clock gate cell in " + " ".join(libraries))
    modules.extend(ICG_MODEL.format(name=name) + "\n" for name in sorted(names))

    for name in srams:
        depth, width = (int(size) for size in re.fullmatch(r"fakeram\w*?_(\d+)x(\d+)", name).groups())
        address = max(1, (depth - 1).bit_length())
        modules.append(SRAM_MODEL.format(name=name, width=width, depth=depth, address=address) + "\n")

    with open(out, "w") as file:
        file.write("".join(modules))


# ============================================================================
# Net activity from the VCD window
# ============================================================================

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_vcd(path):
    """Toggles and high time of every bit, up to the first $dumpoff.

    Values are taken once time has moved on, so changes within one instant
    make no transition. An unknown value counts as high half of the time and
    makes no transition of its own."""
    bits = {}
    aliases = {}
    scale = None
    start = None
    now = None
    committed = {}
    known = {}
    since = {}
    toggles = {}
    high = {}
    pending = {}

    def commit(time):
        for code, value in pending.items():
            old = committed.get(code)
            if old == value:
                continue
            if old is not None:
                for bit, (before, after) in enumerate(zip(old, value)):
                    if before == after:
                        continue
                    key = (code, bit)
                    high[key] += weight(before) * (time - since[key])
                    since[key] = time
                    if after in "01":
                        if known[key] is not None and known[key] != after:
                            toggles[key] += 1
                        known[key] = after
            else:
                for bit, after in enumerate(value):
                    key = (code, bit)
                    since[key] = time
                    high[key] = 0.0
                    toggles[key] = 0
                    known[key] = after if after in "01" else None
            committed[code] = value
        pending.clear()

    with open(path) as file:
        header = True
        expect_scale = False
        for line in file:
            if header:
                words = line.split()
                if not words:
                    continue
                if expect_scale:
                    match = re.match(r"(\d+)\s*(\w+)", " ".join(words))
                    scale = int(match.group(1)) * UNITS[match.group(2)]
                    expect_scale = False
                elif words[0] == "$timescale":
                    rest = " ".join(words[1:]).replace("$end", "").strip()
                    if rest:
                        match = re.match(r"(\d+)\s*(\w+)", rest)
                        scale = int(match.group(1)) * UNITS[match.group(2)]
                    else:
                        expect_scale = True
                elif words[0] == "$var":
                    width = int(words[2])
                    code = words[3]
                    name = words[4].lstrip("\\")
                    ranged = len(words) > 6 and words[5].startswith("[")
                    if ranged:
                        msb, lsb = (int(x) for x in words[5].strip("[]").split(":"))
                        step = -1 if msb >= lsb else 1
                        names = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        names = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
                    bits.setdefault(code, names)
                    aliases.setdefault(code, []).append(names)
                elif words[0] == "$enddefinitions":
                    header = False
                continue

            first = line[0] if line else ""
            if first == "#":
                time = int(line[1:])
                if pending:
                    commit(now)
                if start is None:
                    start = time
                now = time
            elif first in "01xzXZ":
                pending[line[1:].strip()] = first.lower().replace("z", "x")
            elif first in "bB":
                value, code = line[1:].split()
                value = value.lower().replace("z", "x")
                width = len(bits[code])
                pad = "x" if value[0] == "x" else "0"
                pending[code] = value.rjust(width, pad)[-width:]
            elif line.startswith("$dumpoff"):
                break

    if pending:
        commit(now)
    if scale is None or start is None or now is None or now <= start:
        sys.exit(f"ACTIVITY FAIL {path}: no timescale or no window up to $dumpoff")

    window = (now - start) * scale
    nets = {}
    for code, names in bits.items():
        if code not in committed:
            continue
        for bit in range(len(names)):
            key = (code, bit)
            high[key] += weight(committed[code][bit]) * (now - since[key])
            for alias in aliases[code]:
                nets[alias[bit]] = (toggles[key] / window, high[key] / (now - start))
    return nets, window


def weight(value):
    return 1.0 if value == "1" else 0.5 if value == "x" else 0.0


# ============================================================================
# Pin activity file
# ============================================================================

# Applies the values when the file is sourced in a timing session of its own
APPLY = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \\
                             [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
        }
    }
}
"""


def tcl_name(name):
    return re.sub(r'([\[\]$"\\])', r"\\\1", name)


def annotate(vcd, pins, out):
    nets, window = read_vcd(vcd)
    missing = []
    lines = []
    count = 0
    with open(pins) as file:
        for row in file:
            if not row.strip():
                continue
            pin, net = row.split()
            count += 1
            if net not in nets:
                missing.append(net)
                continue
            density, duty = nets[net]
            lines.append(f'set "::so::activity({tcl_name(pin)})" {{{density:g} {duty:g}}}\n')
    if count == 0 or missing:
        sys.exit(f"ACTIVITY FAIL {len(missing)} of {count} pins on nets missing from {vcd}, "
                 f"first {missing[:3]}")
    with open(out, "w") as file:
        file.write("namespace eval ::so {}\n")
        file.writelines(lines)
        file.write(APPLY)
    print(f"ACTIVITY {count} pins from {len(nets)} nets over {window * 1e9:.1f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("models")
    command.add_argument("liberty_models")
    command.add_argument("out")
    command.add_argument("libraries", nargs="+")
    command.add_argument("--sram", nargs="*", default=[])
    command = commands.add_parser("annotate")
    command.add_argument("vcd")
    command.add_argument("pins")
    command.add_argument("out")
    arguments = parser.parse_args()
    if arguments.command == "models":
        models(arguments.liberty_models, arguments.out, arguments.libraries, arguments.sram)
    else:
        annotate(arguments.vcd, arguments.pins, arguments.out)


if __name__ == "__main__":
    main()
