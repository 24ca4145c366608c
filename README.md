# Marbach-CSC

Marbach-CSC compresses 8x8 RGBA8 color tiles losslessly in one render backend of a desktop GPU. Four tile channels feed four lanes, which fit a plane per color channel, code the residuals and write 32-byte sectors on two write channels, while a 2-way metadata cache keeps a 4-bit code per tile.
It is implemented in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) in two levels, the lane (csc_lane, hardened once and placed four times) and the top (csc), with full scan, March C- BIST of its 19 SRAMs and an IEEE 1149.1 TAP.

![Routed csc_lane](runs/images/csc_lane_final.png)

The picture shows the routed lane of run L11, with the staging SRAMs at the north end and the residual SRAMs at the south end. runs/images/csc_final.png shows the routed top of run T12: the spine between the two columns of lanes, which the picture draws as dark outlines, with the pins in the channel at mid-height.

## Targets

The specification's targets are listed below against the measured results. Runs are described in runs/runs.rst. Both levels read SIGNOFF PASS in one `make signoff` build from a clean checkout: the lane in run L12 (run L11 to the byte) and the top in run T12, which is run T11 with the clock round of commit 08847e7. The project's own checks, flat timing among them, pass on both.

| Target | Measured | Run | Commit |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/csc_lane.toml`) | SIGNOFF PASS, 27 checks passing | L11, L12 | 61c7e32, run from 2fa87e9; L12 from a clean clone of 33b4b55 |
| Top sign-off (`signoff run signoff/csc.toml`) | SIGNOFF PASS, 29 checks passing (lock, slack in every mode and corner, electrical, clocks, levels, lvs, drc, ir, routing, sdc among them); sign-off's slack +3.7 ps setup, +4.8 ps hold; clock pin slew at most 46.5 ps at TT (limit 60) | T12 | 08847e7 (stages before the clock round from a82d613, same inputs) |
| Setup and hold in every mode, slow and fast | lane +7.9 ps setup, +10.6 ps hold (sign-off); top passes setup and hold in every mode and corner (sign-off slack check, 105 of 105 items); flat timing passes setup, hold, slew and capacitance in every mode at SS and FF (setup +0.08 ps at SS, hold +1.2 ps at FF) (`make -f scripts/flat.mk flat-timing`) | L11, T12 | 61c7e32, 08847e7 |
| Lane utilization 54% (cells over core less macros and halos) | 53.8% (`make check-utilization`) | L11 | 61c7e32 |
| Channel between stacked lanes at most 12 um | 8.64 um (`make check-channel`) | T12 | 08847e7 |
| Routing layers M1 to M6 in the lane, M1 to M7 at the top | lane on M1 to M6 (sign-off routing check passes); top on M1 to M7, no router marker after each of the three ECO routings and the clock round's routing, sign-off routing, drc and lvs pass | L11, T12 | 61c7e32, 08847e7 |
| SLVT at most 25% of cells | lane 19.59%, top 9.71%, block 17.55% (`make check-slvt_share`) | L11, T12 | 61c7e32, 08847e7 |
| Port budgets (tile 400 ps, write 355 ps, metadata 445 ps, test 40%) | in every top SDC; early sign-off sdc check passes | T2 | 9c35ed6 |
| Static IR drop, lane share 0.3% | passes (sign-off ir check) | L11 | 61c7e32 |
| Static IR drop, top share 2.1% | passes (sign-off ir check; M8 and M9 straps at 5.2 um since run T6; 2.93% in run T5 at 10.4 um) | T12 | 08847e7 |
| Idle standard-cell power at most 15% of full load | whole block 6.39% (10.98 of 171.92 mW, lanes included), lane 0.57% (0.18 of 32.13 mW) (`make check-idle_power`) | T12, L11 | 08847e7, 61c7e32 |
| Peak power: all-macro BIST against the workload | whole block 195.59 mW BIST against 235.92 mW workload (ratio 0.829), lane 42.35 against 48.13 mW (0.880), macros included (`make check-peak_power`) | T12, L11 | 08847e7, 61c7e32 |
| Chains within 2% of the longest | lane 787 to 788 flops (0.13%); top 1,053 to 1,061 flops, 0.75% (`make check-chain_balance`) | L11, T12 | 61c7e32, 08847e7 |
| Scan wiring at most 5% of routed wirelength | lane 0.63%, top 2.79% (`make check-scan_wiring`) | L11, T12 | 61c7e32, 08847e7 |
| Chain shift simulation on the final netlist | lane passes, 10 chains (`make scan-shift-lane`); top with its lanes of run L12 passes, 40 chains, 1,381 cycles (`make scan-shift-top`) | L11, T12 | 61c7e32, 08847e7 |
| Control outputs known after reset (four-state) | 9 outputs known from the 4th edge (`make reset-xcheck`) | synthesized T2 top, L8 lane | 68f5a75 |
| Sector latency at most 40 cycles | 31 cycles | bench latency | 5a149d6 |
| A tile every 2 cycles at 2:1 | 2.00 cycles a tile | bench workload | 5a149d6 |
| Cells: lane estimate 26,000, top 17,000 | lane 57,739, top 51,236 synthesized | L11, T2 | 61c7e32, 9c35ed6 |

## Status

RTL freeze is declared at commit 5a149d6. From there on, an RTL change needs a reason from a report, a review or a failing test. Coverage passes at both levels and runs in CI. Two changes have been made since. The lane's full-FIFO assertion (simulation only, no logic) is checked once a reset has been seen, because sign-off's gatesim of run T4 fired it before the synchronized reset reached the lanes (commit f2e6386, runs/top_t5.rst). The steering's entry banks take their clock enable from registers alone (the ready flop and the write pointer, without the port's valid), because sign-off's slack check of run T5 missed setup by 112.2 ps at SS on those enables, whose gate clocks stand ahead of their registers; the bank that the next beat would take now loads the port in every ready cycle, and a beat that is not accepted is overwritten by the next accepted one (rtl/top/csc_steer.sv, commit fc06db8; the top's bench, coverage and mutants pass, and so do gatesim, equiv and rtl in run T6's sign-off).

Figures of the top are from run T12 (RTL of commit fc06db8; `make signoff` of a clean clone of commit 33b4b55, from the lane's views on with scripts/signoff.sh of commit a82d613, as run T11, and the clock round, final stage, views, sign-off run and own checks of commit 08847e7 on run T11's routed database; lane of run L12); those of the lane from run L11 (RTL of commit fc06db8, flow of commit 61c7e32), which run L12 repeats to the byte. Both levels read SIGNOFF PASS: the lane in runs L11 and L12 and the top in run T12. The project's own checks, flat timing among them, pass on both.

What is closed and what is open:

- Closed: the specification, interface and design review; the reference model and its vectors; the Murphi models of the metadata protocol and cache pipeline (`make model`); the RTL; the self-checking testbench with twelve runs, with coverage and mutants passing at both levels; of run T7's six mutant survivors, three are caught by the bench of commit 839a62d and three are argued equivalent (runs/mutant_survivors.rst).
- The lane (run L11, runs/lane_l11.rst) is signed off: SIGNOFF PASS with 27 checks passing, among them rtl, slack, electrical, clocks, DRC, LVS, IR, power, gatesim, bench, coverage and mutants. Its synthesis maps memories word by word (commit 1c00b6f), which closed the rtl item of run L10, and its sec_ready budget is 360 ps (commit 61c7e32), which the ECO met with a port buffer; the model's setup at sec_ready fell from 259.1 to 167.6 ps at SS. Its own checks pass: chains 0.13% apart, scan wiring 0.63%, utilization 53.8%, idle 0.57%, BIST 0.880 of the workload's power, and its 10 chains shift.
- The top (run T12, runs/top_t12.rst) is signed off: SIGNOFF PASS with 29 checks passing, among them lock, slack in every mode and corner, electrical, clocks, levels, lvs, drc, ir, routing, sdc, rtl, equiv, gatesim, bench, coverage, mutants, crossings, power, grid and macros (sign-off's slack +3.7 ps setup and +4.8 ps hold, clock pin slew at most 46.5 ps at TT). Run T11 (runs/clean_l12_t11.rst), the top of the clean build, routed with no marker after three ECO rounds and passed everything but sign-off's clocks check: 11 clock pins under one branch buffer of the steering's index clock read up to 66.3 ps at TT against 60, because the tree builder had put the buffer 20 to 43 um from its registers. The clock round (flow/top/clock_eco.tcl, commit 08847e7) moves each clock buffer with a clock pin over 54 ps at TT to the middle of its loads and routes only its nets again (3 buffers, 5 nets in run T12). Run T10 (runs/top_t10.rst), on run T7's placement, was signed off before: it set the lane views' output limits (20 ps over the resistance behind each pin, commit 2c2ecb0), the lane output buffers and the third ECO round (commit 3a0b1dd), which run T11 reuses.
- The project's own checks (chain balance, scan wiring, utilization, channel, SLVT, idle and peak power, clock slew) are in scripts/checks, and the scan shift and reset simulations are in scripts/sim, each with a bad input that it is seen to fail on (`make own-checks`, `make own-checks-selftest`, `make scan-shift-top-selftest` and the like). On run T12 with run L12 all pass: chains 0.75% apart, scan wiring 2.79%, SLVT 17.55% of the block, channel 8.64 um, idle 6.39% of full load, BIST 0.829 of the workload's power, and every chain of the top's final netlist shifts; the clock slew check is not applicable (no clock slew limit in the SDC). Flat timing (both levels' final netlists and SPEFs, every mode at SS and FF, judging setup, hold, slew and capacitance against Liberty's and the SDC's limits; commit b208909, with a bad input that it rejects) passes in every mode at both corners on run T12 (setup +0.08 ps at SS on md_req_data[22], hold +1.2 ps at FF). On run T11, flow/probes/lane_outputs.tcl read the worst lane output at 172.3 ps at its top loads (limit 320) and the largest gap over the lane model at 42.3 ps, inside the 60 ps that the views' 20 ps budget allows at run T9's factor of 3.0.
- `make signoff` rebuilds both levels from a clean checkout to GDS and views, runs both sign-off runs with `--record`, the own checks, the simulations and flat timing, with independent work side by side. Runs L12 and T11 ran it from a clean clone of commit 33b4b55 on twelve threads a stage (stopped once for time in the second ECO routing and resumed there); run T12 added the clock round of commit 08847e7 on run T11's build folder, where make reused every earlier stage, whose inputs are the same in both commits. In run T11 the first ECO routing needed three attempts: two stopped on DRT-1231 at register pins on nets that the round had not touched, although the router's pin access step, run alone on that database (flow/probes/pin_access.tcl), gives both pins an access point. Its cause, and why an ECO routing with few or no nets to route starts from several hundred markers and takes about 40 minutes, were not traced.
- Open: the placement-time lane views (scripts/lane_views.tcl, used up to detailed placement) are still written with one scalar constraint an input and without the output limits; the DRT-1231 stops above; sign-off's margins of run T12 (+3.7 ps setup, +4.8 ps hold; flat timing +0.08 ps setup at SS and +1.2 ps hold at FF) are thinner than run T10's.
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

`make signoff` builds both levels to GDS and their views, stage by stage, each from a database of its own in build/ (a link to a folder outside the checkout), and then runs both sign-off runs and the project's own checks (scripts/signoff.sh, twelve threads a stage by default, THREADS=n to change). Work that does not depend on each other runs side by side: the top's synthesis and placement, which read views of the placed lane, beside the lane's clock tree and routing; the lane's sign-off run (SIDE_JOBS=3 jobs) beside the top's clock tree and routing; flat timing and the top's simulations beside the top's sign-off run. Stages rerun only when the content of an input changes, so a stopped run resumes from the stage that it was in. The lane alone is built by `make route-lane`, `make eco-lane`, `make eco-route-lane`, `make final-lane` and `make views-lane` in turn, since a stage reaches the previous database through its checksum and make will not chain that rule twice in one search. `make model` runs the Murphi models, outside CI.
