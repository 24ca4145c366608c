.. ======================================================================
.. release_1_0.rst : release 1.0, the build of runs L17 and T17
.. ======================================================================

=====================================
Release 1.0: runs L17 and T17
=====================================

1 Build
=======

Release 1.0 is the build of runs L17 (the lane) and T17 (the top): `make
signoff` (scripts/signoff.sh) of a clean clone of commit e1f7865 in
/work/clean17, with an empty build folder under /var/cache, on twelve
threads a stage and three jobs for the lane's sign-off run (THREADS=12
SIDE_JOBS=3). Nothing was driven by hand. The RTL is that of commit fc06db8
(RTL freeze 5a149d6 with the two changes that the README lists), as in
every run since L10 and T6.

The build started at 07:29:06 on 2026-12-27. It was stopped at 09:02, when
the machine's working period ended, with the lane finished through its
views and the top in its clock tree stage, and resumed at 09:19:57 from the
same build folder at the same commit. Make reruns a stage only when the
content of one of its inputs changes, so the finished stages were kept; the
top's clock tree stage and the lane's sign-off run started again.

Between runs L15/T15 and L17/T17 the flow changed at the top's grid stage
only (runs/clean_l15_t15.rst, sections 3 and 5): the supply straps on the
west pin layers end 0.75 um from the west edge, the grid stage fails on a
signal pin within 0.1 um of a supply shape (commit bf5a639), and the M7
straps are at a 5.4 um pitch and the spine's M5 and M6 straps at 2.7 um
(commit e1f7865).

2 Lane, run L17
===============

The lane's inputs are those of run L15, and its routing repeated run L15's
pass for pass. The stage times are given in the following table, from the
build's stage log.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               0.8         57,739 cells (57,743 with the scan ports)
floorplan to placement  6.6         119.232 x 190.08 um
stitch, clock tree,     5.9         1,921 hold buffers after the tree, 157 at
global route                        global route; no overflow (32.29% of the
                                    resources)
detailed routing        37.6        21 passes, from 19,146 markers in pass 0 to
                                    none
ECO                     2.0         24 port buffers, 12 nets split by 44
                                    buffers; 87 cells new, resized or moved, 55
                                    routed nets taken up
ECO routing             29.5        21 passes, from 19,107 markers in pass 0 to
                                    none
final stage             2.3         200 cells to SLVT, none kept back for hold;
                                    setup +15.34 ps at SS, hold +10.47 ps at FF
views                   3.4         abstract and timing models at SS, TT, FF
======================  ==========  ==============================================

The markers of each routing pass are:

::

   route  0:19146 1:2870 2:2223 3:379 4:326 5:301 ... 16:173 17:415 18:296 19:213 20:6 -> 0
   ECO    0:19107 1:3182 2:2254 3:398 4:336 5:318 ... 16:186 17:334 18:219 19:179 20:12 -> 0

The lane's ECO routing takes up the changed nets and routes the whole die
again from the kept guides, the remedy for DRT-1231 (runs/clean_l13_t13.rst,
section 3), so it starts from as many markers as the first routing.

After the lane's views, make handoff-lane wrote its hand-off abstract and
timing models, and the lane's sign-off run (`signoff run
signoff/csc_lane.toml --record -j 3`, beside the top's clock tree and
global route, 39 minutes) read SIGNOFF PASS with 29 checks, the lock, the
die area goal and the rebuilt check of the committed views among them:

::

   SIGNOFF PASS csc_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals   die_area_um2 22664 (at most 23000)
   ir      drop/VDD 0.20171 % (at most 0.3), 1.41 mV at u_stage1.u_macro (101.297, 161.712)
           drop/VSS 0.20671 % (at most 0.3), 1.45 mV at u_resid1.u_macro (101.297, 23.088)
   clocks  slew/func/TT 44.252 ps (at most 60), u_output.slot[1753]_reg/CLK; 0 of 7889 pins over
           port_skew/func/SS/clk 0.028908 ns (at most 0.04444); 0 of 984 port registers over
   slack   output_setup/func/SS 0.014733 ns, sec_data[234]_reg/QN to sec_data[234]
           hold/func/FF 0.010472 ns, stage_wdata[158]_reg/QN to u_stage0.u_macro/wd_in[158]
   power   total 59.89 mW on the run test=workload, mode func, corner TT
   record  14 figures were written to runs/signoff.csv, not compared

Its figures equal run L15's, and the lane rows of runs/signoff.csv that it
wrote equal the committed ones. The lane's chain shift simulation on its
final netlist passes (10 chains, 1,108 cycles).

A clone of commit 72fc3c4 (whose lane inputs, committed lane views and
lane rows of runs/signoff.csv equal those of commit e1f7865 and of the
build), its build folder a link to the release build's, then ran `signoff
run signoff/csc_lane.toml --release -j 3` into a folder of its own (46
minutes, beside the top's global route):

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, antenna, levels, faults

No item is open, the committed views equal the ones just built, and the
figures equal the record.
