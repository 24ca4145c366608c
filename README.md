# Marbach-CSC

Marbach-CSC compresses 8x8 RGBA8 color tiles losslessly in one render backend of a desktop GPU. Four tile channels feed four lanes, which fit a plane per color channel, code the residuals and write 32-byte sectors on two write channels, while a 2-way metadata cache keeps a 4-bit code per tile.
It is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) in two levels, the lane (csc_lane, hardened once and placed four times) and the top (csc), with full scan, March C- BIST of its 19 SRAMs and an IEEE 1149.1 TAP.

![Routed csc_lane](runs/images/csc_lane_final.png)

The picture shows the routed lane of run L10, with the staging SRAMs at the north end and the residual SRAMs at the south end. runs/images/csc_final.png shows the routed top of run T4: the spine between the two columns of lanes, which the picture draws as dark outlines, with the pins in the channel at mid-height.

## Targets

The specification's targets are listed below against the measured results. Runs are described in runs/runs.rst. The design is not signed off.

| Target | Measured | Run | Commit |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/csc_lane.toml`) | SIGNOFF OPEN, 26 checks passing, the rtl check open (register names of the predictor's arrays) | L10 | ce0bcb6 |
| Top sign-off (`signoff run signoff/csc.toml`) | routed with 6,020 routing markers left; whole run (started on run T4): design, bench, coverage, grid pass; lvs (328 shorts), drc, electrical (slew 0.435 ns), parasitics, slack and gatesim fail, and rtl, structure, crossings, equiv, power and ir could not read the netlist (clock buffers named like their nets, fixed in 001b449, not rerun) | T4 | bb9d24d |
| Setup and hold in every mode, slow and fast | lane +6.8 ps setup, +10.5 ps hold (sign-off); top -237 ps setup at SS and -3.6 ps hold at FF in the flow's report; flat timing -210 ps in func at SS (`make -f scripts/flat.mk flat-timing`) | L10, T4 | ce0bcb6, bb9d24d |
| Lane utilization 54% (cells over core less macros and halos) | 53.6% (`make check-utilization`) | L10 | ce0bcb6 |
| Channel between stacked lanes at most 12 um | 8.64 um (`make check-channel`) | T4 | bb9d24d |
| Routing layers M1 to M6 in the lane, M1 to M7 at the top | lane on M1 to M6 (sign-off routing check passes); top routed on M1 to M7 with 6,020 markers left | L10, T4 | ce0bcb6, bb9d24d |
| SLVT at most 25% of cells | lane 18.83%, top 10.16%, block 17.01% (`make check-slvt_share`) | L10, T4 | ce0bcb6, bb9d24d |
| Port budgets (tile 400 ps, write 355 ps, metadata 445 ps, test 40%) | in every top SDC; early sign-off sdc check passes | T2 | 9c35ed6 |
| Static IR drop, lane share 0.3% | passes (sign-off ir check) | L10 | ce0bcb6 |
| Static IR drop, top share 2.1% | not measured (the ir check could not read the top's netlist) | T4 | bb9d24d |
| Idle standard-cell power at most 15% of full load | lane 0.55% (0.18 of 32.55 mW, `make check-idle_power-lane`); whole block not measured | L10 | 68f5a75 |
| Peak power: all-macro BIST against the workload | lane 42.23 mW BIST against 48.55 mW workload, macros included | L10 | 68f5a75 |
| Chains within 2% of the longest | lane 787 to 788 flops (0.13%); top 1,058 to 1,060 flops, 0.19% (`make check-chain_balance`) | L10, T4 | ce0bcb6, bb9d24d |
| Scan wiring at most 5% of routed wirelength | lane 0.63%, top 3.18% (`make check-scan_wiring`) | L8, T4 | aa0a118, bb9d24d |
| Chain shift simulation on the final netlist | lane passes, 10 chains (`make scan-shift-lane`); top passes after global route (40 chains), not yet run on its final netlist | L10, T4 | 68f5a75 |
| Control outputs known after reset (four-state) | 9 outputs known from the 4th edge (`make reset-xcheck`) | synthesized T2 top, L8 lane | 68f5a75 |
| Sector latency at most 40 cycles | 31 cycles | bench latency | 5a149d6 |
| A tile every 2 cycles at 2:1 | 2.00 cycles a tile | bench workload | 5a149d6 |
| Cells: lane estimate 26,000, top 17,000 | lane 56,430, top 51,236 synthesized | L8, T2 | 5a149d6, 9c35ed6 |

## Status

RTL freeze is declared at commit 5a149d6. From there on, an RTL change needs a reason from a report, a review or a failing test. Coverage passes at both levels and runs in CI.

What is closed and what is open:

- Closed: the specification, interface and design review; the reference model and its vectors; the Murphi models of the metadata protocol and cache pipeline (`make model`); the RTL; the self-checking testbench with twelve runs, which passes on the RTL of commit 5a149d6 with coverage and mutants passing at both levels.
- The lane (run L10) is routed, streamed and through a whole sign-off run: SIGNOFF OPEN with slack, electrical, DRC, LVS, IR, power, gatesim, bench, coverage and mutants passing. The only open item is the rtl check, which reports 128 registers of the predictor's prediction array as differing from the RTL while gatesim and equiv pass on the same netlist; the synthesized names of the unpacked arrays are suspected (signoff/pending). Its figures are in runs/signoff.csv.
- The flow's own timing now reads parasitics from the written SPEF with the kit's via resistance. Parasitics kept in memory after extraction had lost their coupling capacitance and read 110 ps better than sign-off (runs/lane_eco_route.rst).
- The top (run T4) has a new clock tree, with the clock gates on the register tree and the lanes on a branch balanced to the registers (lanes 498 ps against 506 ps at SS), and has been routed and streamed, but detailed routing was stopped after two passes with 6,020 markers, and setup misses by about 240 ps at SS. Its functional misses are the tile inputs into the channel entry gates' enables (-85 ps), the arbiter's output gates and the cache match; scan_out in func mode (-254 ps) needs its own budget or an exception (runs/top_route.rst). Its first whole sign-off run could not read the netlist in several checks, since eleven clock buffers had their nets' names (fixed in the tree stage, not rerun). Its gatesim on the synthesized netlist fails at time 0, before reset, with the lane's FIFO assertion, which suggests that the lanes leave reset later than the assertion expects when flops start from random values; this has not been shown.
- The project's own checks (chain balance, scan wiring, utilization, channel, SLVT, idle and peak power, clock slew) are in scripts/checks, and the scan shift and reset simulations are in scripts/sim, each with a bad input that it is seen to fail on (`make own-checks`, `make own-checks-selftest`, `make scan-shift-lane-selftest` and the like). Flat timing across both levels runs every mode at SS and FF on the routed top and lane (func and capture miss by about 210 ps at SS, shift passes). The whole block's idle and peak power wait for a top sign-off run that reads the netlist.
- `make signoff` rebuilds both levels from a clean checkout to GDS and views, runs both sign-off runs with `--record`, the own checks, the simulations and flat timing. It has not been run from a clean checkout as a whole; its stages have run one by one in the runs named above.
- Both levels are over the specification's cell estimates (signoff/pending) but within the sign-off size check.

Every SRAM timing and power figure is an estimate, because the SRAM Liberty of the kit has a typical corner only.

## Tools

The project needs the following tools.

| Tool | Use |
|---|---|
| `signoff` | the machine's sign-off command, configured in signoff/; only SIGNOFF PASS is signed off |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, views |
| Yosys 0.69 (read_slang) | synthesis |
| Verilator 5.046 | lint and the top-level testbench |
| Icarus Verilog 13 | scan shift, four-state reset and activity simulations of the netlists |
| KLayout | GDS and layout pictures |
| Python 3 | reference model, vectors and scripts on OpenDB |
| rumur (Debian package) | Murphi model checking of the metadata protocol (`make model`) |
| ASAP7 platform | cells, fakeram macros and technology files of OpenROAD-flow-scripts, at `$FLOW_HOME/platforms/asap7` |

## Layout of the repository

The folders hold the following.

| Folder | Contents |
|---|---|
| rtl | SystemVerilog of the lane (rtl/lane), the top (rtl/top) and common wrappers (rtl/common) |
| macros | the project's model of fakeram7_64x256 |
| tb | self-checking top-level testbench, netlist benches (scan shift, reset, activity) |
| model | reference model and vector generator |
| tests/cases | tile vectors generated by the model, and the bad inputs of the project's checks |
| formal | Murphi models of the metadata channel and cache pipeline |
| constraints | SDC by level and mode |
| flow | Yosys and OpenROAD stages and their settings; flow/top for the top level |
| scripts | floorplan check, own checks (scripts/checks), simulations (scripts/sim), activity (scripts/power), flat timing, CI and sign-off drivers, lane views |
| signoff | sign-off configurations, locked limits and the pending list |
| designs | design description of the lane as tested where it stands |
| doc | specification, interface, design review |
| runs | table of runs, run records and layout pictures |

## Build and test

The test command is

```
make ci
```

CI runs `.ci/run`, which runs `make ci`. It runs the reference model's self-test and the vector check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through detailed placement with the floorplan check (and its failure on an SRAM moved off its grid), the self-tests of the chain balance, utilization and clock slew checks, the early sign-off on the placed lane and on the synthesized top, and the four-state reset simulation with its bad input, in about 20 minutes.

`make signoff` builds both levels to GDS and their views, stage by stage, each from a database of its own in build/ (a link to a folder outside the checkout), and then runs both sign-off runs and the project's own checks (scripts/signoff.sh). The lane alone is built by `make route-lane`, `make eco-lane`, `make eco-route-lane`, `make final-lane` and `make views-lane` in turn, since a stage reaches the previous database through its checksum and make will not chain that rule twice in one search. `make model` runs the Murphi models, outside CI.
