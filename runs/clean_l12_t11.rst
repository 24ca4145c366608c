.. ======================================================================
.. clean_l12_t11.rst : make signoff from a clean checkout, runs L12 and T11
.. ======================================================================

=========================================================
Runs L12 and T11: make signoff from a clean checkout
=========================================================

1 Run
=====

Runs L12 (the lane) and T11 (the top) are `make signoff` from a clean clone
of commit 33b4b55, with an empty build folder, on twelve threads a stage.
Up to the end of the lane's views, a driver script outside the checkout
ran the same make targets in the order of scripts/signoff.sh and put the
top's synthesis and placement beside the lane's clock tree and routing.
From there on, scripts/signoff.sh of commit a82d613 runs, which does the same
by itself, and found every stage before it up to date. Between 33b4b55 and
a82d613 only scripts/signoff.sh and the README changed, and no stage reads
either.

The run was stopped once, for time, in the top's second ECO routing, and
resumed from that stage with scripts/signoff.sh of the same commit: every
stage before it was kept in the build folder, and make reruns a stage only
when the content of an input changes. The resumed run reran the lane's
sign-off run and chain shift (both again passing, with the same figures)
and took the top to its views, its sign-off run, flat timing, its
simulations and the own checks.

The lane reads SIGNOFF PASS. The top's sign-off run fails one check,
clocks: 11 clock pins under one steering buffer read up to 66.3 ps of slew
at TT against 60 (section 4). Every other check, flat timing, both chain
shift simulations, the reset simulation and the own checks pass. Run T12
(runs/top_t12.rst) continues from this run's routed database with a clock
round for those pins.

2 Lane, run L12
===============

The stage times are given in the following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               0.8         57,739 cells (sign-off's count)
floorplan to placement  5.4         setup +16.5 ps at SS
stitch, clock tree,     4.7         no overflow, setup +5.4 ps at SS
global route
detailed routing        35          23 passes, 0 markers, peak 21.1 GB
ECO                     1.7         28 port buffers, 9 nets split by 30 buffers
ECO routing             36          27 passes, 0 markers, peak 21.5 GB
final stage and views   5.6         setup +13.3 ps at SS, hold +10.6 ps at FF
======================  ==========  ==============================================

The lane of run L12 is run L11's: its netlist, placement, routed database,
final DEF and timing models are the same to the byte (md5sum), although
run L11 routed on eight threads and run L12 on twelve. The final SPEF and
GDS differ in their date stamps. The lane's own sign-off run (three jobs,
beside the top's clock tree and routing) read:

::

   SIGNOFF PASS csc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
       faults, record
   figures: synth_cells=57739 cell_area_um2=8148.6 wire_length_um=4.1019e+05 power_mw=59.481
            setup_slack_ns=0.0079 hold_slack_ns=0.01057

Its figures in runs/signoff.csv are unchanged. The lane's chain shift
simulation on the final netlist passed (10 chains, 1,108 cycles shifted).
Its mutant check lists the six survivors of run M2
(runs/mutant_survivors.rst).

3 Top, run T11
==============

Unlike runs T7 to T10, run T11 places the top on views of run L11's placed
lane, and its first ECO round reads the lane views that hold each output's
load (flow/views.tcl, commit 2c2ecb0). The stage times are given in the
following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               1           beside the lane
lane views, floorplan   11          setup +17.7 ps at SS on the placed lane's
to placement                        views, no failing endpoint
stitch                  0.1         40 chains of 1,053 to 1,061 flops, 126
                                    lockup latches
clock tree              9           12 clock buffers for the lockup latches
global route            9           no overflow (M3 46.7%, M5 45.4%),
                                    952 hold buffers, 212 buffers for slew
                                    and capacitance
detailed routing        79          8 passes, 0 markers, peak 24.3 GB
first ECO round with    4           44 port buffers, 80 lane output buffers,
                                    217 clock buffers of another flavour,
extraction                          6 hold buffers resized; 294 cells, 357 nets
first ECO routing       35 + 42     attempts 1 and 2 stopped on DRT-1231
                        + 49        attempt 3: 5 passes, 0 markers, peak
                                    24.7 GB
second ECO round with   3           1 lane output buffer, 6 clock buffers of
extraction                          another flavour, 20 hold buffers resized;
                                    45 cells, 85 nets; +0.28 ps setup, +8.14 ps
                                    hold in func mode (the round's estimate)
second ECO routing      46          4 passes, 0 markers, peak 24.4 GB
third ECO round with    3           no change (0 cells, 0 nets)
extraction
third ECO routing       39          5 passes, 0 markers, peak 24.8 GB
final stage             3           333 cells to SLVT; setup +2.97 ps at SS,
                                    hold +4.77 ps at FF
GDS and views           4
======================  ==========  ==============================================

The report at global route, in the flow's own mode with scan enable and test
mode free, read -168.9 ps at SS on scan_out[19] (run T8: -218.1 ps), and
the first ECO round's report on the routed extraction -152.4 ps before its
changes in that mode and +0.13 ps after them in func mode (setup and hold
repair on the extraction, with the new nets estimated). Detailed routing:

::

   [INFO DRT-0199]   Number of violations = 30091.   (pass 0)
   [INFO DRT-0199]   Number of violations = 6266.
   [INFO DRT-0199]   Number of violations = 5056.
   [INFO DRT-0199]   Number of violations = 290.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.       (pass 7)

The first round's own report after its changes still lists lane 0's
sec_data[220] at 43.3 fF against 33.9. The round had put a buffer at that
pin, and the report most likely read the net's parasitics from the
extraction before the buffer: the second round's report, on the new
extraction, lists no pin over a slew or capacitance limit.

The first ECO routing took three attempts. The first stopped after 35
minutes of routing with DRT-1231 (u_steer.g_channel[2].buffer_data_reg[485]_reg/D
has no access point), the second after 42 minutes with DRT-1231 on
u_arbiter.fifo_rec_reg[110]_reg/SI; each time flow/top/eco_route.sh routed
again from the ECO's database with the nets of those pins taken up, as it
was written to do after run T6. Neither net was one that the ECO had
touched. The third attempt ended with no marker:

::

   [INFO DRT-0199]   Number of violations = 5851.    (pass 0)
   [INFO DRT-0199]   Number of violations = 1449.
   [INFO DRT-0199]   Number of violations = 1310.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.       (pass 4)

Both pins are SDFHx1 registers in rows packed with buffers. The router's
pin access step, run alone on the ECO's database (flow/probes/pin_access.tcl),
gives each of them one preferred access point and leaves no signal pin of a
standard cell without one:

::

   pin_access: u_steer.g_channel\[2\].buffer_data_reg\[485\]_reg/D 1 preferred access points
   pin_access: u_arbiter.fifo_rec_reg\[110\]_reg/SI 1 preferred access points
   pin_access: 0 signal pins of standard cells without a preferred access point

The access is therefore lost inside the routing passes, not in pin access
(both stops came in pass 2, the third). Within 3 um across and 1 um up or
down of the two registers, the only cell that the round changed is a clock
buffer swapped to SLVT (BUFx12), placed 3.6 um to the right of the first
register and four rows above it. Nothing near the second changed. The cause was not traced
further. In runs T7 to T10 each ECO routing needed one attempt; here the
first round took up 357 nets (run T10's second round: 128) and the two
failed attempts cost 77 minutes.

The second round, on the first's routed database and extraction, put one
lane output buffer, where the first round's routing had pushed a load over
its limit less the margin, and its own estimate read +0.28 ps setup and
+8.14 ps hold in func mode.

The second ECO routing ended with no marker in its first attempt:

::

   [INFO DRT-0199]   Number of violations = 1445.    (pass 0)
   [INFO DRT-0199]   Number of violations = 702.
   [INFO DRT-0199]   Number of violations = 695.
   [INFO DRT-0199]   Number of violations = 0.       (pass 3)

The third round found nothing to change (no lane output over its limit
less the margin, no pin over a slew or capacitance limit, and no clock
buffer flavour to swap), yet its routing took 39 minutes. On the second
routing's database, which that routing had left with no marker, the
router's pass 0 counted 648 markers, and pass 4 ended with none. Which
shapes the router reads differently after a database is written and read
again was not traced. The final stage moved 333 cells on setup paths
within 10 ps at SS to SLVT and read +2.97 ps setup at SS and +4.77 ps hold
at FF in func mode (run T10: +10.2 and +8.3 ps).

4 Sign-off run of the top
=========================

The top's sign-off run (`signoff run signoff/csc.toml --record -j 12`,
76 minutes, beside flat timing and the top's simulations) fails one check:

::

   FAIL  clocks       35 of 40 items passed
           fail slew/func/TT: 66.31 ps (at most 60), u_steer.g_channel[0].index_reg[8]_reg/CLK;
                11 of 11196 pins over
           (the same in bist, shift, capture and tap)
   SIGNOFF FAIL csc (not signed off): 28 passed; failed: clocks
   figures: synth_cells=51222 cell_area_um2=9479.5 wire_length_um=1.0665e+06 power_mw=301.79
            setup_slack_ns=0.00319 hold_slack_ns=0.004775

Slack passes in every mode and corner (105 of 105 items), and so do
electrical, drc, lvs, ir, routing, sdc, equiv, gatesim, bench, coverage and
mutants. Port skew passes at every corner (func at SS: 23.4 ps against
44.4). A probe of the final database at TT (the typical Liberty with the
final extraction) lists the clock pins over 54 ps:

::

   driver (BUFx12)                                   pins over 54 ps   worst    output slew
   clkbuf_1_1_0_u_steer.g_channel[0].index_clk (L)   13 of 15          66.3 ps  19.4 ps
   clkbuf_1_0_0_u_steer.g_channel[0].index_clk (R)    4 of 10          56.5 ps
   delaybuf_29_clk (L)                                2 of 3           65.0 ps

The first buffer is a branch of the tree under the steering's index
clock gate. It stands at (122.6, 114.5) um, and its 15 registers lie at
x = 108 to 114 um and y = 72 to 96 um, 20 to 43 um away, with 12.3 fF of
wire. Its output slew is 19.4 ps, so the wire makes the slew, and a larger
buffer or another flavour would not bring it under 60. In run T10 the
same check passed on run T7's placement.

5 Flat timing and simulations
=============================

Flat timing (both levels' final netlists and SPEFs) passes in every mode
at both corners, and no pin is over its slew or capacitance limit:

::

   FLAT func    slow setup WNS  0.0 TNS 0.0  hold worst 4.8  failing 0  pass
   FLAT func    fast setup WNS  0.0 TNS 0.0  hold worst 0.7  failing 0  pass
   FLAT shift   fast setup WNS  0.0 TNS 0.0  hold worst 6.1  failing 0  pass
   (bist and tap as func, capture as shift)
   FLAT TIMING PASSED

Its worst setup endpoint in func mode at SS is md_req_data[22] at +0.61 ps.
flow/probes/lane_outputs.tcl read the worst slew at the top loads of each
of the 1,524 lane outputs with a top load, flat and on the lane's timing
model, at SS:

::

   worst flat       u_lane3/code_line[17] at _54577_/A      172.3 ps (model 154.2)
   worst model      u_lane2/sec_data[31] at place13956/A    154.3 ps (flat 158.3)
   largest gap      u_lane0/sec_data[225] at wire17050/A     96.7 ps flat, 54.4 model, +42.3

Every lane output stays under the 320 ps limit, and the largest gap
between flat and model timing, 42.3 ps, is inside the 60 ps that the
views' 20 ps budget allows at the factor of 3.0 measured in run T9
(runs/top_t10.rst, section 3). Run T10 read its worst lane output at
217.8 ps. The top's chain shift simulation passed on the final netlist
with the lanes (40 chains, 1,381 cycles shifted), and the four-state
reset simulation passed (9 control outputs known from rising edge 4).

6 Own checks
============

The own checks on run T11 with run L12 all pass:

::

   CHECK chain_balance PASS 40 chains, 1053 to 1061 flops, chain 3 0.75% below the longest
   CHECK scan_wiring PASS 2.79%: 29755 um on 3442 scan-only nets of 1067074 um of signal wire
   CHECK channel PASS 8.640 um widest, between u_lane2 and u_lane3
   CHECK slvt_share PASS lane 19.59%, top 9.71%, block 17.56%
   CHECK idle_power PASS 6.39%: idle 10.98 mW of 171.92 mW at full load
   CHECK peak_power PASS workload 235.92 mW, all-macro BIST 195.59 mW, ratio 0.829
   CHECK clock_slew N/A not applicable: no clock slew limit in the SDC

The lane's own checks read as in run L11.

7 Open
======

- The top's clock check (section 4), which run T12 passes after the clock
  round (runs/top_t12.rst).
- The cause of the lost pin access in the first ECO routing (DRT-1231 on
  two registers whose nets the ECO had not touched), and why a routing
  with nothing to route starts from 648 markers.
- The placement-time lane views (scripts/lane_views.tcl) are still written
  with one scalar constraint an input and without the output limits.
