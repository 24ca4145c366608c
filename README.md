# Marbach-CSC

Marbach-CSC compresses 8x8 RGBA8 color tiles losslessly in one render backend of a desktop GPU, steering four tile channels to four lanes that write 32-byte sectors on two write channels and keep a 4-bit code per tile in a 2-way metadata cache.
It is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) in two levels, csc_lane and csc, with full scan, March C- BIST of its 19 SRAMs and an IEEE 1149.1 TAP.

![Placed csc_lane](runs/images/csc_lane_place.png)

## Targets

The specification's targets are listed below against the measured results.

| Target                                                        | Measured          | Run               | Commit            |
|---------------------------------------------------------------|-------------------|-------------------|-------------------|
| Lane utilization 54% (cells over core less macros and halos)  | not yet measured  | not yet measured  | not yet measured  |
| Channel between stacked lanes at most 12 um                   | not yet measured  | not yet measured  | not yet measured  |
| Routing layers M1 to M6 in the lane, M1 to M7 at the top      | not yet measured  | not yet measured  | not yet measured  |
| SLVT cells at most 25% of cells                               | not yet measured  | not yet measured  | not yet measured  |
| Tile channels 400 ps input delay, tileN_ready 400 ps          | not yet measured  | not yet measured  | not yet measured  |
| Write channels 355 ps output delay, wrN_ready 355 ps          | not yet measured  | not yet measured  | not yet measured  |
| Metadata channel 445 ps both ways                             | not yet measured  | not yet measured  | not yet measured  |
| Test ports 40% of the period                                  | not yet measured  | not yet measured  | not yet measured  |
| Static IR drop in the lane at most 0.3% at peak               | not yet measured  | not yet measured  | not yet measured  |
| Static IR drop at the top at most 2.1% at peak                | not yet measured  | not yet measured  | not yet measured  |
| Idle standard-cell power at most 15% of full load             | not yet measured  | not yet measured  | not yet measured  |
| Every scan chain within 2% of the longest                     | not yet measured  | not yet measured  | not yet measured  |
| Scan wiring at most 5% of routed wirelength                   | not yet measured  | not yet measured  | not yet measured  |
| Sector latency at most 40 cycles                              | not yet measured  | not yet measured  | not yet measured  |
| Cycles per tile at most 2.0 at 2:1                            | not yet measured  | not yet measured  | not yet measured  |
| Cells: lane at most 52,000, top at most 34,000                | not yet measured  | not yet measured  | not yet measured  |

The two IR drop rows are the shares of the limit of 3% per rail at 1.25 times peak.
The cell ceilings are twice the estimates of 26,000 cells for the lane and 17,000 for the top.

## Status

The design is not signed off, and no target above has been measured.
The specification, the interface, the design review and the floorplan and power plan are written.
The RTL, the testbench, the reference model, the protocol models, the constraints and the flow are still open, and no level has been synthesized or placed.
Every SRAM timing and power figure is an estimate, because the SRAM Liberty of the kit has a typical corner only.

## Tools

The project needs the following tools.

| Tool                         | Use                                                              |
|------------------------------|------------------------------------------------------------------|
| `signoff`                    | the machine's sign-off command, configured in signoff/           |
| OpenROAD                     | floorplan, power grid, placement, clock tree, routing, ECO       |
| Yosys 0.69 (read_slang)      | synthesis                                                        |
| SymbiYosys and EQY           | proofs and equivalence runs in formal/                           |
| Verilator 5.046              | lint and the top-level testbench                                 |
| Icarus Verilog 13            | four-state reset simulation and scan shift simulation            |
| KLayout                      | GDS and layout pictures                                          |
| Python 3                     | reference model and scripts on OpenDB                            |
| rumur (Debian package)       | Murphi model checking of the metadata protocol (`make model`)    |
| ASAP7 platform               | cells, fakeram macros and technology files of OpenROAD-flow-scripts, at `$FLOW_HOME/platforms/asap7` |

## Layout of the repository

The folders hold the following.

| Folder       | Contents                                                          |
|--------------|-------------------------------------------------------------------|
| rtl          | SystemVerilog of the lane (rtl/lane), the top (rtl/top) and common wrappers (rtl/common) |
| macros       | the project's model of fakeram7_64x256                            |
| tb           | self-checking top-level testbench                                 |
| model        | reference model and Murphi models                                 |
| tests/cases  | test inputs written by the project                                |
| formal       | proofs and equivalence checks                                     |
| constraints  | SDC by level and mode                                             |
| flow         | OpenROAD Tcl stages and their settings, by level                  |
| scripts      | Python on OpenDB and the project's own target checks              |
| signoff      | sign-off configurations and limits of csc_lane and csc, pending list |
| designs      | design settings of the two levels                                 |
| doc          | specification, interface, floorplan and power, design review      |
| runs         | table of runs, run records and layout pictures                    |

## Test

The test command is

```
make ci
```

CI runs `.ci/run`, which runs `make ci`.
It runs the sign-off command on the lock, the design and the testbench, the early checks on every level, and the flow through global placement with the floorplan and scan checks.
`make signoff` rebuilds every level from a clean checkout to GDS and runs the full sign-off outside CI, and `make model` runs the Murphi models.
