# Marbach-CSC

Marbach-CSC compresses 8x8 RGBA8 color tiles losslessly in one render backend of a desktop GPU. Four tile channels feed four lanes, which fit a plane per color channel, code the residuals and write 32-byte sectors on two write channels, while a 2-way metadata cache keeps a 4-bit code per tile.
It is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) in two levels, the lane (csc_lane, hardened once and placed four times) and the top (csc), with full scan, March C- BIST of its 19 SRAMs and an IEEE 1149.1 TAP.

![Routed csc_lane](runs/images/csc_lane_final.png)

The picture shows the routed lane of run L7, with the staging SRAMs at the north end and the residual SRAMs at the south end. runs/images/csc_cts.png shows the top after its first clock tree (run T3): the spine with the cache SRAMs between the two columns of lanes, which the picture draws as empty outlines.

## Targets

The specification's targets are listed below against the measured results. Runs are described in runs/runs.rst.

| Target | Measured | Run | Commit |
|---|---|---|---|
| Lane utilization 54% (cells over core less macros and halos) | 52.4% on the routed lane (`make check-utilization`) | L7 | e2c62c1 |
| Channel between stacked lanes at most 12 um | 8.64 um | T2 | 9c35ed6 |
| Routing layers M1 to M6 in the lane, M1 to M7 at the top | lane routed on M1 to M6 (sign-off routing check passes); top not routed | L6 | f45be7a |
| SLVT at most 25% of cells | lane 20.6%, top 11.3% (placed), block 18.9% (`make check-slvt_share`) | L7, T2 | e2c62c1 |
| Port budgets (tile 400 ps, write 355 ps, metadata 445 ps, test 40%) | in every top SDC; early sign-off sdc check passes | T2 | 9c35ed6 |
| Setup and hold in every mode, slow and fast | lane setup -59.1 ps at SS, hold -7.8 ps at SS (sign-off); top -227 ps at SS after its first clock tree | L7, T3 | e2c62c1, dea3745 |
| Static IR drop, lane share 0.3% | VDD 0.197%, VSS 0.204% (sign-off ir check passes) | L7 | e2c62c1 |
| Static IR drop, top share 2.1% | not measured | | |
| Idle standard-cell power at most 15% of full load | not measured (the check fails for want of idle activity) | | |
| Chains within 2% of the longest | lane 754 flops each; top 1,024 to 1,026 flops, 0.19% (`make check-chain_balance`) | L7, T3 | e2c62c1, dea3745 |
| Scan wiring at most 5% of routed wirelength | lane 0.63%; top not routed (`make check-scan_wiring`) | L7 | e2c62c1 |
| Sector latency at most 40 cycles | 31 cycles | bench latency | 9c35ed6 |
| A tile every 2 cycles at 2:1 | 2.00 cycles a tile | bench workload | 9c35ed6 |
| Cells: lane estimate 26,000, top 17,000 | lane 54,220, top 51,236 synthesized | L6, T2 | f45be7a, 9c35ed6 |

## Status

The design is not signed off. What is closed and what is open:

- Closed: the specification, interface and design review; the reference model and its vectors; the Murphi models of the metadata protocol and cache pipeline (`make model`); the full RTL at PREDICTOR_WIDTH 32; the self-checking testbench with twelve runs, which passes on the RTL of commit 5a149d6 with coverage and mutants passing at both levels; both levels placed within 5% of the period at SS (lane -28.4 ps in run L5, top -14.8 ps in run T2); the lane's static drop (0.20% against its 0.3% share, run L7).
- The lane has been taken to a routed GDS with its views, and one whole `signoff run` of it (run L6) gave SIGNOFF FAIL with 23 checks passing (gatesim, equiv, structure, crossings, clocks, routing, DRC and LVS among them). Run L7 repeated ir (now passing), electrical and slack. Each miss stands in signoff/pending with its figure.
- The sector FIFO is now written by pointer (commit 5a149d6), which removed sec_ready and the packer's push from the slots' load enables. Run L8 with this RTL reached +5.3 ps at SS at global route; it has not been routed. On the same routed lane, sign-off reads setup about 110 ps worse than the flow's own extracted report (runs L6 and L7), for a reason not yet found.
- The top is scan-stitched (40 chains) and has a first clock tree (run T3, -227 ps at SS), whose lanes and clock gates sit on an early macro tree. The top's routing, GDS, views and whole sign-off run are open, and the top stages after the tree have not run.
- The project's own checks (chain balance, scan wiring, utilization, channel, SLVT, idle and peak power, clock slew) are in scripts/checks with a bad input each (`make own-checks`, `make own-checks-selftest`); idle and peak power fail because no idle or BIST activity has been produced yet. Flat timing (scripts/flat_timing.tcl, `make -f scripts/flat.mk flat-timing`) has only run against the placed top. The scan shift simulation and the four-state reset simulation do not exist yet. `make signoff`, which is to rebuild both levels from a clean checkout and run all of these, does not exist yet.
- RTL freeze is not declared: the lane's setup miss at sign-off may still call for an RTL change in the packer's rotator.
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
| Icarus Verilog 13 | four-state reset simulation (not yet running) |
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
| tb | self-checking top-level testbench |
| model | reference model and vector generator |
| tests/cases | tile vectors generated by the model, and the bad inputs of the project's checks |
| formal | Murphi models of the metadata channel and cache pipeline |
| constraints | SDC by level and mode |
| flow | Yosys and OpenROAD stages and their settings; flow/top for the top level |
| scripts | floorplan check, own checks (scripts/checks), flat timing, CI driver, lane views |
| signoff | sign-off configurations, locked limits and the pending list |
| designs | design description of the lane as tested where it stands |
| doc | specification, interface, design review |
| runs | table of runs, run records and layout pictures |

## Build and test

The test command is

```
make ci
```

CI runs `.ci/run`, which runs `make ci`. It runs the reference model's self-test and the vector check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane flow through detailed placement with the floorplan check (and its failure on an SRAM moved off its grid), the self-tests of the chain balance, utilization and clock slew checks, the early sign-off on the placed lane and on the synthesized top, in about 15 minutes.

The lane is built to GDS by `make final-lane views-lane`, the top through its clock tree by `make cts-top` (later top stages exist but have not run), each stage from a database of its own in build/ (a link to a folder outside the checkout). `make model` runs the Murphi models, outside CI.
