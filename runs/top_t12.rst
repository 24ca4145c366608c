.. ======================================================================
.. top_t12.rst : clock round on run T11, run T12
.. ======================================================================

=====================================
Run T12: clock round on run T11
=====================================

1 Run
=====

Run T12 is the top of run T11 (runs/clean_l12_t11.rst) from the third ECO
routing on, with the clock round of commit 08847e7 between that routing and
the final stage. Every stage before the clock round has the same inputs in
both commits, so make reused them from the build folder of run T11. The
final stage, GDS, views, the top's sign-off run, flat timing, the top's
simulations and the own checks then ran on twelve threads with the lane of
run L12. A driver outside the checkout ran the make targets and steps of
scripts/signoff.sh from the clock round on, in its order, and did not
repeat the lane's sign-off run and chain shift, whose inputs had not
changed since run L12.

2 Cause and fix
===============

Sign-off of run T11 failed its clocks check on 11 clock pins under one
branch buffer of the steering's index clock, at up to 66.3 ps of slew at
TT against 60. The buffer stood 20 to 43 um from its registers and its own
output read 19.4 ps, so the wire made the slew. The tree builder places a
branch buffer of a small gated tree where the tree's topology puts it, not
at its registers.

The clock round (flow/top/clock_eco.tcl) reads the third round's routed
database with its extraction at TT. Each buffer with a clock pin over
54 ps, 90% of the limit, moves to the middle of the bounding box of its
loads, and only its own nets are routed again. Where no buffer is over,
the routed database goes on unchanged and nothing is routed.

::

   clock_eco: clkbuf_1_0_0_u_steer.g_channel[0].index_clk     4 pins over, worst 56.5 ps
   clock_eco: clkbuf_1_1_0_u_steer.g_channel[0].index_clk    13 pins over, worst 66.3 ps
   clock_eco: delaybuf_29_clk                                 2 pins over, worst 65.0 ps
   clock_eco: clkbuf_1_1_0_u_steer.g_channel[0].index_clk from (122.6, 114.5) to (110.4, 84.1) um
   clock_eco: 3 buffers moved, 5 routed nets taken up
   clock_eco: after, delaybuf_29_clk   2 pins over 44 ps, worst 45.7 ps (global route estimate)

On the global routes of the moved nets, no clock pin of the three
buffers reads more than 45.7 ps.

3 Stages
========

The stage times are given in the following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
clock round             0.7         3 buffers moved, 5 nets taken up
clock round routing     41          4 passes, 0 markers, peak 24.3 GB
final stage             3           327 cells to SLVT; setup +3.42 ps at SS,
                                    hold +4.77 ps at FF
GDS and views           3
======================  ==========  ==============================================

The routing of the five nets again began from several hundred markers on
the whole die:

::

   [INFO DRT-0199]   Number of violations = 690.     (pass 0)
   [INFO DRT-0199]   Number of violations = 511.
   [INFO DRT-0199]   Number of violations = 512.
   [INFO DRT-0199]   Number of violations = 0.       (pass 3)

The probe of run T11's section 4, on the final database at TT, reads the
worst clock pin at 51.2 ps (u_steer.g_channel[3].g_entry[2].u_entry_gate.u_icg/CLK
under delaybuf_29_clk), and no pin of the index clock's registers over
50 ps.

4 Sign-off run
==============

The top's sign-off run (`signoff run signoff/csc.toml --record -j 12`, from
a checkout of commit 3ac2e98 with the locked limits, 68 minutes) reads
SIGNOFF PASS:

::

   PASS  slack        105 of 105 items passed
   PASS  clocks       40 of 40 items passed
           slew/func/TT: 46.507 ps (at most 60), ctrl_mask[2]_reg/CLK; 0 of 11196 pins over
   SIGNOFF PASS csc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=51222 cell_area_um2=9479.5 wire_length_um=1.0665e+06 power_mw=301.78
            setup_slack_ns=0.003663 hold_slack_ns=0.004775

The following table compares the runs.

=====================  ===========  ===========  ===========
Figure                 Run T10      Run T11      Run T12
=====================  ===========  ===========  ===========
sign-off               PASS         FAIL clocks  PASS
worst clock pin slew   under 60     66.3 ps      46.5 ps
at TT
setup slack            +10.3 ps     +3.2 ps      +3.7 ps
hold slack             +8.3 ps      +4.8 ps      +4.8 ps
power                  301.64 mW    301.79 mW    301.78 mW
=====================  ===========  ===========  ===========

5 Flat timing, simulations and own checks
=========================================

Flat timing passes in every mode at both corners, with its worst setup
endpoint at +0.08 ps in func mode at SS (md_req_data[22], +0.61 ps in run
T11) and its worst hold at +1.2 ps at FF (+0.7 ps in run T11). No pin is
over its slew or capacitance limit. The top's chain shift simulation
passed (40 chains, 1,381 cycles), and so did the four-state reset
simulation. The own checks pass: chains 1,053 to 1,061 flops (0.75%), scan
wiring 2.79%, channel 8.64 um, SLVT 17.55% of the block, idle 6.39% of full
load, all-macro BIST 0.829 of the workload's power. The clock slew check
is not applicable, since no SDC limits clock slew.

6 Open
======

- The margins are thin: sign-off's +3.7 ps setup and +4.8 ps hold, flat
  timing's +0.08 ps setup at SS and +1.2 ps hold at FF.
- Every ECO routing, the clock round's with five nets too, starts from
  several hundred markers on the whole die and takes about 40 minutes.
  The cause was not traced.
