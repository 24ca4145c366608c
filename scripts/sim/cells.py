#!/usr/bin/env python3
# ============================================================================
# cells.py : ASAP7 cell models for four-state netlist simulation
# ============================================================================

import argparse
import glob
import os
import re
import sys

KIT_FILES   = ("AO", "INVBUF", "OA", "SIMPLE")
THRESHOLDS  = ("R", "L", "SL")
PHYSICAL    = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# Kit cells of each own sequential model
SEQUENTIAL = {
    "DFFHQN":    ("DFFHQNx1", "DFFHQNx2", "DFFHQNx3"),
    "DFFHQ":     ("DFFHQx4",),
    "DFFLQN":    ("DFFLQNx1", "DFFLQNx2", "DFFLQNx3"),
    "DFFLQ":     ("DFFLQx4",),
    "DFFASRHQN": ("DFFASRHQNx1",),
    "SDFH":      ("SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"),
    "SDFL":      ("SDFLx1", "SDFLx2", "SDFLx3", "SDFLx4"),
    "DHL":       ("DHLx1", "DHLx2", "DHLx3"),
    "DLL":       ("DLLx1", "DLLx2", "DLLx3"),
    "ICG":       ("ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4", "ICGx4DC", "ICGx5",
                  "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"),
}

module_block = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.M | re.S)


def kit_modules(kit):
    blocks = []
    for name in KIT_FILES:
        found = glob.glob(os.path.join(kit, f"asap7sc7p5t_{name}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"cells: expected one kit model file for {name} in {kit}, found {len(found)}")
        blocks += [match.group(0) for match in module_block.finditer(open(found[0]).read())]
    if len(blocks) < 100:
        sys.exit(f"cells: only {len(blocks)} combinational models read from {kit}")
    return blocks


def sequential_modules(path):
    own = {match.group(1): match.group(0) for match in module_block.finditer(open(path).read())}
    blocks = []
    for model, cells in SEQUENTIAL.items():
        if model not in own:
            sys.exit(f"cells: {path} has no model {model}")
        for cell in cells:
            blocks.append(re.sub(rf"^module\s+{model}\b", f"module {cell}_ASAP7_75t_R", own[model], flags=re.M))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sequential", required=True)
    parser.add_argument("out")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    blocks = kit_modules(kit)
    blocks += sequential_modules(arguments.sequential)
    blocks += [f"module {name}_ASAP7_75t_R;\nendmodule" for name in PHYSICAL]

    # One copy per threshold voltage
    text = ["`timescale 1ns/1ps"]
    for threshold in THRESHOLDS:
        for block in blocks:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", block))
    with open(arguments.out, "w") as out:
        out.write("\n\n".join(text) + "\n")


if __name__ == "__main__":
    main()
