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

The run is not finished. It was stopped in the top's second ECO routing, for
time, and resumes from that stage: every stage before it is kept in the
build folder, and make reruns a stage only when the content of an input
changes.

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

3 Top, run T11, to the second ECO round
=======================================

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
second ECO routing      (stopped)   stopped for time after about 30 minutes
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

4 Open
======

- The top's second ECO routing and what follows it: the third round, the
  final stage, GDS, views and sign-off run, flat timing, the top's
  simulations and the own checks of this run. They resume from the second
  ECO routing on the kept build folder.
- The cause of the lost pin access in the first ECO routing (DRT-1231 on
  two registers whose nets the ECO had not touched).
- The placement-time lane views (scripts/lane_views.tcl) are still written
  with one scalar constraint an input and without the output limits.
