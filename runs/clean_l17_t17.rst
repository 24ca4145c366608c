.. ======================================================================
.. clean_l17_t17.rst : make signoff of commit e1f7865, runs L17 and T17
.. ======================================================================

======================================================
Runs L17 and T17: make signoff of commit e1f7865
======================================================

1 Build
=======

Runs L17 (the lane) and T17 (the top) are `make signoff`
(scripts/signoff.sh) of a clean clone of commit e1f7865 in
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

3 Top, run T17
==============

The top's stages up to where the run stopped are given in the following
table, from the build's stage log.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               1.1         51,222 cells, as in run T15
lane views, floorplan   16.5        die 323.136 x 388.8 um, 56 bumps; the grid
to placement                        stage cut 6 west straps and found no pin
                                    within 0.1 um of a supply shape; spine
                                    2,109 nets on 68.3% of its M5 and M7 tracks
                                    (make check-spine), channel 8.64 um
stitch                  0.1         40 chains
clock tree              8.6         4,263 hold buffers on the placement
                                    estimate; lane branches 4.6 ps from the
                                    registers
global route            186.7       no overflow after 10 extra iterations
                                    (32.42% of the resources); hold repair over
                                    2,487 endpoints, about 2,500 cells added;
                                    the incremental route of the repairs ended
                                    congested (GRT-0116), and the run stopped
======================  ==========  ==============================================

The global route stage's own routing took 4 min 49 s. Its slew and
capacitance repair added 236 buffers, and its setup repair ran 704
iterations. The hold repair then found 2,487 endpoints under its 15 ps
margin, worst -85.3 ps and -8,290 ps in all, and ran until 12:35, when it
had brought the worst to -6.5 ps. The legalization after it placed 68,963
cells against 66,428 before the repairs, and `global_route -end_incremental`
then stopped the stage:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

4 Cause and fix
===============

The worst hold path of the stage was a tile port into the steering's
channel 2 (tile2_data[2] to u_steer.g_channel[2].flush_bit_reg), whose
capture clock arrives at 359.8 ps on the placement estimate and at 424.8 ps
on the routed estimate, against the port's reference at the mean arrival
(266.9 ps). Most of the difference is one leaf buffer of the register
tree, clkbuf_leaf_117_clk_regs, whose arrival grows from 72.0 to 123.4 ps:
its input net, from clkbuf_4_6_0_clk_regs at (150.1, 179.0), reaches 14 leaf
buffers down the spine over 133 um. The clock tree stage repairs hold on the
placement estimate, so every such growth at global route comes back as a
hold miss there.

To find what made the clock nets longer, the global route stage was run
again on run T17's clock tree database with a tenth, a twentieth and none
of the signal layers' tracks held back (probes beside the build, each the
stage's global route and routed estimate alone):

===============  ===========  ==========  =============  =========  ===========  ===========
Tracks held      Extra        Usage       Wire length    Hold       Hold total   Endpoints
back             iterations               (um)           worst                   under 0 ps
===============  ===========  ==========  =============  =========  ===========  ===========
0.10 (T17)       10           32.42%      1,103,892      -85.3 ps   -9,987 ps    not counted
0.05             3            30.45%      1,087,704      -71.8 ps   -8,789 ps    1,012
none             1            27.22%      1,074,578      -39.3 ps   -1,246 ps    157
===============  ===========  ==========  =============  =========  ===========  ===========

With none held back, 433 endpoints are under 5 ps, 774 under 8 ps and 1,898
under 15 ps. The tracks held back were set on the old grid, where a tenth
cleared the overflow in 3 extra iterations; the denser grid of commit
e1f7865 takes those tracks itself, and the extra iterations that the
reserve forced rerouted nets, clock nets among them, along longer ways.

The hold repair's time was measured on the same database. Timed on the
routed estimate alone, each buffer that it places reroutes its nets at once,
and the router then scans the whole grid's usage (backtraces in
grt::FastRouteCore::getOverflow3D and mazeRouteMSMD): on this grid the
repair visited 12 to 44 endpoints a minute, against about 150 a minute on
run T15's clock tree database with the old grid. Since the repair visits
every endpoint under its margin, run T17's 2,487 endpoints needed hours.

Commit a6e5e9c holds no tracks back at the top's global route, and times
the repairs of that stage on the routed estimate for every net that they
leave (written by the routed estimate as SPEF and read back) and on the
placement estimate for the nets that they make or change, which the
incremental route then routes once at its end. On run T17's clock tree
database this took 15 s for slew and capacitance (78 buffers), 56 s for
setup and 33 s for hold (1,487 buffers, to +15 ps); after the incremental
route, hold read -5.2 ps worst and -56.6 ps in all, with 33 endpoints under
0 ps and 132 under the ECO's 8 ps, which the ECO on the routed database
repairs. A probe of the same kind that rerouted the whole die after the
repairs read -18.7 ps, since the clock nets were routed again as well, so
the stage keeps the incremental route.

The stage with commit a6e5e9c, run on run T17's clock tree database as a
probe (the clock tree database of run T18 has the same inputs), wrote its
database in 6 minutes on two threads. Its report reads setup -17.9 ps at SS
in the clk group (27 endpoints under 0 ps, worst
u_steer.g_table[1].g_entry[1].wait_slot_bank_reg[0], launched by
u_steer.cand_base_reg[23] through a leaf buffer that its 24-load parent net
makes 161.7 ps slow) and hold -5.2 ps at FF. Two further probes on that
database show what the stage leaves:

* A second round of the same repairs took 3 minutes and put 564 more hold
  buffers in, after which setup read -33.6 ps (lane_in_base[123]).
* A setup repair on the routed estimate alone, each move rerouted at once
  (151 iterations, 3.5 minutes, in the flow's mode), brought the clk group
  to +5.2 ps with no endpoint under 0 ps, and hold to -9.6 ps at FF.

Run T18 was already building with the stage as committed, so these figures
are not in its flow: its ECO on the routed database repairs setup in the
functional mode and hold at 8 ps, as in every run since T6. A setup repair
on the routed estimate at the end of the global route stage is the next
change that these figures support.

Run T17 does not give a sign-off. Runs L18 and T18 are `make signoff` of a
clean clone of commit a6e5e9c in /work/clean18, with an empty build folder
under /var/cache, on twelve threads a stage and three jobs for the lane's
sign-off run, started at 13:00:07. Their stages before the top's global
route have the inputs of runs L17 and T17.

5 Runs L18 and T18
==================

Run L18 repeated run L17 pass for pass through its views, and its sign-off
run in the build read SIGNOFF PASS with 29 checks, its rows equal to run
L17's. A release run of the lane (`signoff run signoff/csc_lane.toml
--release --record -j 3`) from a clone of commit 9d97e30 on the same build
read SIGNOFF PASS with 30 checks, the rebuilt check of the committed views
and the record among them (40.6 minutes).

Run T18's stages kept the times of the probes. The clock tree stage took 8.4
minutes and put 4,263 hold buffers in. The global route stage took 3.5
minutes: no overflow after 1 extra iteration, 27.22% of the resources, 1,487
hold buffers, and in the flow's mode setup -17.9 ps at SS in the clk group
(27 endpoints under 0 ps) and hold -5.2 ps at FF (33 endpoints under 0 ps,
132 under 8 ps). Its detailed routing started at 14:49 on twelve threads,
with a peak of about 24 GB, and its markers fell slowly, as the following
table gives beside run T15's (a tenth of the tracks held back on the old
grid).

=====  =========  =========
Pass   Run T18    Run T15
=====  =========  =========
0      53,895     31,669
1      17,893     7,091
2      15,304     5,792
3      2,347      327
4      1,182      19
5      793        -
6      621        -
7      568        -
8      529        -
9      487        -
=====  =========  =========

Pass 9's 487 markers lay mostly on M2 to M4: 49, 67 and 31 shorts, 45, 63
and 51 end-of-line keep-out markers, and 51 M3 spacing markers. Their places
were not read. The run was stopped in its eleventh pass, and its build
folder was lost when the machine was replaced, so run T18 gives no routed
database.

With none of the tracks held back, global routing fills the lower layers to
a capacity that the detailed router cannot use around the pins of the
spine's cells. Commit 48caa3d holds back a twentieth of the tracks (3 extra
iterations and hold -71.8 ps on run T17's clock tree database, which the
repairs of commit a6e5e9c take in minutes), and adds the setup repair on
the routed estimate at the end of the stage.
