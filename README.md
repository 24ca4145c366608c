# Marbach-CSC

Marbach-CSC compresses 8x8 RGBA8 color tiles losslessly in one render backend of a desktop GPU. Four tile channels feed four lanes, which fit a plane per color channel, code the residuals and write 32-byte sectors on two write channels, while a 2-way metadata cache keeps a 4-bit code per tile.
It is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) in two levels, the lane (csc_lane, hardened once and placed four times) and the top (csc), with full scan, March C- BIST of its 19 SRAMs and an IEEE 1149.1 TAP.

![Routed csc_lane](runs/images/csc_lane_final.png)

The picture shows the routed lane of run L11, with the staging SRAMs at the north end and the residual SRAMs at the south end. runs/images/csc_final.png shows the routed top of run T8: the spine between the two columns of lanes, which the picture draws as dark outlines, with the pins in the channel at mid-height.

## Targets

The specification's targets are listed below against the measured results. Runs are described in runs/runs.rst. The design is not signed off.

| Target | Measured | Run | Commit |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/csc_lane.toml`) | SIGNOFF PASS, 27 checks passing | L11 | 61c7e32, run from 2fa87e9 |
| Top sign-off (`signoff run signoff/csc.toml`) | SIGNOFF FAIL, 28 checks passing (slack in every mode and corner, clocks, levels, lvs, drc, ir, routing, sdc among them); electrical fails on 44 ports that meet logic with no buffer (the 40 scan_out ports, md_req_ready, wr0_ready, wr1_ready, tile0_valid) | T8 | e571dd7, run from d4cf1e3 |
| Setup and hold in every mode, slow and fast | lane +7.9 ps setup, +10.6 ps hold (sign-off); top passes setup and hold in every mode and corner (sign-off slack check, 105 of 105 items); flat timing -23.7 ps in func, bist and tap at SS (10 endpoints inside the lanes behind the tile beat inputs; run T7 with the lane of run L10 read -22.4 ps through sec_ready), hold passes at FF (`make -f scripts/flat.mk flat-timing`) | L11, T7, T8 | 61c7e32, 26b9fa1, e571dd7 |
| Lane utilization 54% (cells over core less macros and halos) | 53.8% (`make check-utilization`) | L11 | 61c7e32 |
| Channel between stacked lanes at most 12 um | 8.64 um (`make check-channel`) | T7 | 26b9fa1 |
| Routing layers M1 to M6 in the lane, M1 to M7 at the top | lane on M1 to M6 (sign-off routing check passes); top on M1 to M7, no router marker after the ECO's routing, sign-off routing, drc and lvs pass | L11, T7 | 61c7e32, 26b9fa1 |
| SLVT at most 25% of cells | lane 18.83%, top 9.65%, block 16.92% (`make check-slvt_share`) | L10, T7 | ce0bcb6, 26b9fa1 |
| Port budgets (tile 400 ps, write 355 ps, metadata 445 ps, test 40%) | in every top SDC; early sign-off sdc check passes | T2 | 9c35ed6 |
| Static IR drop, lane share 0.3% | passes (sign-off ir check) | L11 | 61c7e32 |
| Static IR drop, top share 2.1% | passes (sign-off ir check; M8 and M9 straps at 5.2 um; 2.93% in run T5 at 10.4 um) | T6 | f512d4d |
| Idle standard-cell power at most 15% of full load | whole block 6.27% (10.88 of 173.38 mW, lanes of run L10), lane 0.57% (0.18 of 32.13 mW) (`make check-idle_power`) | T7, L11 | 26b9fa1, 61c7e32 |
| Peak power: all-macro BIST against the workload | whole block 194.96 mW BIST against 237.38 mW workload (lanes of run L10), lane 42.35 against 48.13 mW, macros included (`make check-peak_power`) | T7, L11 | 26b9fa1, 61c7e32 |
| Chains within 2% of the longest | lane 787 to 788 flops (0.13%); top 1,053 to 1,061 flops, 0.75% (`make check-chain_balance`) | L11, T7 | 61c7e32, 26b9fa1 |
| Scan wiring at most 5% of routed wirelength | lane 0.63%, top 2.80% (`make check-scan_wiring`) | L11, T7 | 61c7e32, 26b9fa1 |
| Chain shift simulation on the final netlist | lane passes, 10 chains (`make scan-shift-lane`); top with its lanes of run L10 passes, 40 chains (`make scan-shift-top`) | L11, T7 | 61c7e32, 26b9fa1 |
| Control outputs known after reset (four-state) | 9 outputs known from the 4th edge (`make reset-xcheck`) | synthesized T2 top, L8 lane | 68f5a75 |
| Sector latency at most 40 cycles | 31 cycles | bench latency | 5a149d6 |
| A tile every 2 cycles at 2:1 | 2.00 cycles a tile | bench workload | 5a149d6 |
| Cells: lane estimate 26,000, top 17,000 | lane 57,739, top 51,236 synthesized | L11, T2 | 61c7e32, 9c35ed6 |

## Status

RTL freeze is declared at commit 5a149d6. From there on, an RTL change needs a reason from a report, a review or a failing test. Coverage passes at both levels and runs in CI. Two changes have been made since. The lane's full-FIFO assertion (simulation only, no logic) is checked once a reset has been seen, because sign-off's gatesim of run T4 fired it before the synchronized reset reached the lanes (commit f2e6386, runs/top_t5.rst). The steering's entry banks take their clock enable from registers alone (the ready flop and the write pointer, without the port's valid), because sign-off's slack check of run T5 missed setup by 112.2 ps at SS on those enables, whose gate clocks stand ahead of their registers; the bank that the next beat would take now loads the port in every ready cycle, and a beat that is not accepted is overwritten by the next accepted one (rtl/top/csc_steer.sv, commit fc06db8; the top's bench, coverage and mutants pass, and so do gatesim, equiv and rtl in run T6's sign-off).

Figures of the top are from run T7 (RTL of commit fc06db8, run T6's netlist and floorplan, flow of commit 583c36a up to detailed routing and of commit 26b9fa1 from the ECO on, lane of run L10); those of the lane from run L11 (RTL of commit fc06db8, flow of commit 61c7e32). The design is not signed off: the lane is, the top is not.

What is closed and what is open:

- Closed: the specification, interface and design review; the reference model and its vectors; the Murphi models of the metadata protocol and cache pipeline (`make model`); the RTL; the self-checking testbench with twelve runs, with coverage and mutants passing at both levels; of run T7's six mutant survivors, three are caught by the bench of commit 839a62d and three are argued equivalent (runs/mutant_survivors.rst).
- The lane (run L11, runs/lane_l11.rst) is signed off: SIGNOFF PASS with 27 checks passing, among them rtl, slack, electrical, clocks, DRC, LVS, IR, power, gatesim, bench, coverage and mutants. Its synthesis maps memories word by word (commit 1c00b6f), which closed the rtl item of run L10, and its sec_ready budget is 360 ps (commit 61c7e32), which the ECO met with a port buffer; the model's setup at sec_ready fell from 259.1 to 167.6 ps at SS. Its own checks pass: chains 0.13% apart, scan wiring 0.63%, utilization 53.8%, idle 0.57%, BIST 0.880 of the workload's power, and its 10 chains shift.
- The top (run T7, runs/top_t7.rst) kept run T6's netlist and floorplan and ran again from the grid stage: each top scan segment now begins within 17.5 um of its lane's scan_out (up to 345 um in run T6), a lockup latch far from its clock leaf gets a buffer of its own, and the ECO stage swaps the flavour of clock buffers above late or early registers (port skew), gives hold buffers on failing setup paths a faster cell, and was routed with no marker. Its whole sign-off run reads SIGNOFF FAIL with 26 checks passing, among them slack in every mode and corner (the scan entry and entry gate misses of runs T5 and T6 are gone), lvs, drc, ir, routing, sdc, rtl, equiv, gatesim, bench, coverage, mutants, crossings, power, grid and macros. electrical fails on one pin (a 173 um net), clocks fails on clock slew at TT at two lockup latches and one register on an inner tree net, and levels is open while the lane is open. The ECO now puts a repeater half way along a net over the slew limit, and the tree stage drives a far lockup latch from a sibling of its leaf buffer placed half way and moves registers off inner tree nets (commits 61c7e32 and c9a338e); these need the next top run.
- Open at the top (signoff/pending): run T8 (runs/top_t8.rst) runs from the scan stitch with run T7's placement and the lane of run L11; its detailed routing and the ECO's routing ended with no marker, and its final stage reads +10.1 ps setup at SS and +6.8 ps hold at FF. Its whole sign-off run (from commit d4cf1e3) reads SIGNOFF FAIL with 28 checks passing: run T7's clock slew and slew misses are gone, levels passes on run L11's report, and electrical fails on 44 ports that meet logic with no buffer (the 40 scan_out ports, md_req_ready, wr0_ready, wr1_ready and tile0_valid). The ECO stage now puts a buffer at each such port (commit 1b26adb). Flat timing on run T8 with run L11 misses setup by 23.7 ps at SS in func, bist and tap on 10 endpoints inside the lanes behind the tile beat inputs: the lane's timing model gave one setup value an input for an ideal edge, 20 ps under the lane's own timing, while the top drove those pins at up to 320 ps. The lane's views now carry setup and hold tables over the input transition, a max_transition on each input and a max_capacitance on each output (commit e182dcc); run T9, the ECO on run T8's routed database with those views and the port buffers, is the next top run.
- The project's own checks (chain balance, scan wiring, utilization, channel, SLVT, idle and peak power, clock slew) are in scripts/checks, and the scan shift and reset simulations are in scripts/sim, each with a bad input that it is seen to fail on (`make own-checks`, `make own-checks-selftest`, `make scan-shift-top-selftest` and the like). On run T7 all pass: chains 0.75% apart, scan wiring 2.80%, SLVT 16.92% of the block, channel 8.64 um, idle 6.27% of full load, BIST 0.821 of the workload's power, and every chain of the top's final netlist shifts; the clock slew check is not applicable (no clock slew limit in the SDC). Flat timing across both levels misses setup by 22.4 ps in func, bist and tap at SS on 54 paths from top registers through lane 0's sec_ready input into its sec_data registers, which sign-off, reading the lane's timing model, passes; capture and shift pass, and hold passes at FF in every mode. The model gives sec_ready one setup value for an ideal edge, while the top drives that pin with a 70 ps slew and takes 311 ps of the lane's 300 ps budget; the budget is now 360 ps (commit 61c7e32), and run L11 meets it. A probe with run T7's top and run L11's lane read -13.4 ps at SS on top registers that the top's tree had balanced to run L10's lane, and no sec_data path failed; flat timing of record needs the top run on run L11.
- `make signoff` rebuilds both levels from a clean checkout to GDS and views, runs both sign-off runs with `--record`, the own checks, the simulations and flat timing. It has not been run from a clean checkout as a whole, since the two levels take about eight hours together on this machine; its stages have run one by one in runs L11, T6 and T7.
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
