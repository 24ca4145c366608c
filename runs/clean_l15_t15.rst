.. ======================================================================
.. clean_l15_t15.rst : make signoff of commit dece4f6, runs L15 and T15
.. ======================================================================

================================================
Runs L15 and T15: one clean build of both levels
================================================

1 Run
=====

Runs L15 (the lane) and T15 (the top) are `make signoff`
(scripts/signoff.sh) of a clean clone of commit dece4f6 in /work/clean15,
with an empty build folder under /var/cache, on twelve threads a stage and
three jobs for the lane's sign-off run. Nothing was driven by hand. The RTL
is that of commit fc06db8, as in every run since L10 and T6.

The run started at 02:03:51. It was stopped at about 02:52 in the lane's
ECO stage, when the machine's working period ended, and resumed at 03:08:42
from the same build folder at the same commit (make reruns only a stage
whose inputs' content changed, so the stages before were kept). The lane's
ECO stage ran again from its start.

Between runs T14 and T15 the flow changed in one place: the top's global
route stage no longer inserts port and lane output buffers (commit dece4f6),
since insert_buffer there stopped run T14 on a floating point exception.
Placement places them, and the ECO places the few that routing adds.

2 Lane, run L15
===============

The lane's stages are those of run L14, and its databases and figures
equal run L14's. The stage times are given in the following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               0.7         57,739 cells (57,743 with the scan ports)
floorplan to placement  5.6         119.232 x 190.08 um; setup +20.5 ps at SS
stitch, clock tree,     5.4         1,921 hold buffers after the tree, 157 at
global route                        global route; no overflow (32.29% of the
                                    resources)
detailed routing        34          21 passes, from 19,146 markers in pass 0 to
                                    none; peak 20.9 GB
ECO                     2.1         24 port buffers, 12 nets split by 44
                                    buffers, 1 hold buffer; 87 cells new,
                                    resized or moved, 55 routed nets taken up
ECO routing             31.6        21 passes, from 19,107 markers in pass 0 to
                                    none; peak 20.9 GB
final stage and views   6.9         200 cells to SLVT, none kept back for hold;
                                    setup +15.34 ps at SS, hold +10.47 ps at FF
======================  ==========  ==============================================

The ECO stage's time is that of the resumed stage. Its routing starts from
as many markers as the first routing, because the lane's ECO routing takes
up the changed nets and routes the whole die again from the kept guides, the
remedy for DRT-1231 (runs/clean_l13_t13.rst, section 3). The markers of
each pass are:

::

   route  0:19146 1:2870 2:2223 3:379 4:326 5:301 ... 16:173 17:415 18:296 19:213 20:6 -> 0
   ECO    0:19107 1:3182 2:2254 3:398 4:336 5:318 ... 16:186 17:334 18:219 19:179 20:12 -> 0

The lane's sign-off run (three jobs, beside the top's clock tree, global
route and detailed routing, 47 minutes) reads SIGNOFF PASS with 28 checks,
the lock and the die area goal among them:

::

   SIGNOFF PASS csc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record
   goals  22664 (at most 23000)
   ir     0.20171 % (at most 0.3), 1.41 mV at u_stage1.u_macro (101.297, 161.712)
          0.20671 % (at most 0.3), 1.45 mV at u_resid1.u_macro (101.297, 23.088)
   clocks 44.252 ps (at most 60), u_output.slot[1753]_reg/CLK; 0 of 7889 pins over
          port skew 28.9 ps at SS (at most 44.4), 0 of 984 port registers over
   figures: synth_cells=57739 die_area_um2=22664 cell_area_um2=8234.7 power_mw=59.891
            setup_slack_ns=0.014733 hold_slack_ns=0.010472

Sign-off's setup slack is +14.73 ps at SS and its hold slack +10.47 ps at
FF, in every mode, beyond the aim of +10 and +5 ps. The lane's chain shift
simulation on its final netlist passes (10 chains).

3 Top, run T15
==============

The top's stage times up to where the run was stopped are given in the
following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               0.8         51,222 cells, as in run T12
lane views, floorplan   16          die 323.136 x 388.8 um, 56 bumps; port
to placement                        buffers at every tile, write and metadata
                                    port
stitch                  0.2         40 chains
clock tree              11          hold slack +6.8 ps at SS, +5.9 ps at FF in
                                    the flow's mode
global route            12.6        no overflow (30.22% of the resources, as in
                                    the trial of run T14); setup +3.9 ps in the
                                    clk group, hold +15.3 ps at SS and +12.4 ps
                                    at FF
detailed routing        116         60 passes, from 31,669 markers in pass 0 to
                                    2 (pass 4: 19), peak 23 GB
first ECO round         5.5         40 port buffers at scan_out, 35 lane output
                                    buffers, 133 clock buffers to another
                                    flavour for port skew, hold buffers
                                    resized; 293 cells, 333 nets
first ECO routing       (10)        stopped, see below
======================  ==========  ==============================================

The routing's markers by pass were:

::

   0:31669 1:7091 2:5792 3:327 4:19 ... 17:2 25:2 33:2 41:2 49:2 57:2

The two markers that stayed are shorts at the west edge, in the channel
between the west lanes where the test, TAP, clock and reset ports enter:

::

   violation type: Short
       srcs: net:scan_in[10] net:VDD
       bbox = (0.0000, 195.1530) - (0.1710, 195.1680) on Layer M6
   violation type: Short
       srcs: net:scan_out[29] net:VSS
       bbox = (0.0000, 194.7690) - (0.0830, 194.7840) on Layer M6

The grid's M6 straps run across the whole die from x = 0, at a 5.4 um
pitch, and the pins are placed before the grid. On run T15's grid the pin of
scan_in[10] (M6, y = 195.392 to 195.424 um) lies inside the VDD strap (y =
195.153 to 195.441 um), which also ends in a VDD pin shape at the edge, and
scan_out[29]'s wire from its M4 pin had no room to leave the edge on M6
below the VSS strap. The south and north edges had the same fault on M7 in
runs T5 and T6, where the straps already end PIN_EDGE_KEEPOUT (0.75 um) from
the edge. The west edge's pin layers had no such cut: on the old die, whose
channel lay at another height, no west pin met a strap, and run T12's
routing ended without a marker.

Commit bf5a639 cuts every supply strap on the west pin layers (M4 and M6)
back to 0.75 um from the west edge, takes out the vias and supply pin shapes
west of that (2 straps, 2 vias and 2 pin shapes on this grid), and makes the
grid stage fail on any signal pin within PIN_GRID_SPACE (0.1 um) of a supply
shape on its layer (flow/top/pin_clearance.tcl). On run T15's grid the check
finds scan_in[10] inside the strap and scan_in[37] 0.08 um from it; on the
cut grid it finds none, the grid's connectivity check passes, and the bump
feed points are unchanged. Its bad input, tests/cases/pin_overlap.tcl (make
check-pin-clearance-selftest), lays a VDD strap over the first west pin on M6
and must make the check fail; it does:

::

   PIN OVERLAP CASE: VDD strap laid over scan_in[10]
   pdn: pin scan_in[10] M6 0.000 195.392 meets a supply shape
   pdn: pin scan_in[37] M6 0.000 195.520 meets a supply shape
   PIN OVERLAP CASE: check failed as it should: pdn: 2 pins meet supply shapes

The shorts lie under a pin, which no routing on that grid can remove, so run
T15 could not read SIGNOFF PASS. It was stopped in its first ECO routing,
and runs L16 and T16 are `make signoff` of a clean clone of commit bf5a639.

The first ECO round still had work that the flow meant to leave before
routing: the 40 scan_out ports, which the stitch stage adds after the
placement's port buffers, and 35 lane outputs whose routed load passed the
lane model's limit less 20%. Both are placed by the ECO as before. The round
also found 619 registers over 30 ps from the mean clock arrival at SS on the
routed database (worst 84.4 ps, the cache's open_data registers), and
brought them to 180 (worst 70.6 ps) by 133 clock buffers of another flavour;
most likely because the clock tree and global route stages judge the
branches on the placement and routing estimates, which the routed wires
move; the cause was not traced further.

4 Lane release run
==================

After run L15's sign-off run, make handoff wrote the lane's abstract and
timing models from the build (build/handoff/csc_lane), and commit f5238e6
commits them in views/csc_lane with two [[rebuilt]] entries in the lane's
sign-off configuration and run L15's figures in runs/signoff.csv. A clone of
that commit, its build folder a link to run L15's, then ran `signoff run
signoff/csc_lane.toml --release` (three jobs, 49 minutes):

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars add nothing that fails on the lane: no item is open, the
committed views equal the built ones, and the figures equal the record.

5 Static drop on the new die
============================

Sign-off's ir check needs routed nets, so it could not run on the placed top
(specification, section 13.1). It was run on run T15's routed top (the
database of its detailed routing, with the supply pins of the cells added
after placement connected to VDD and VSS, and run L15's lane views), with
`signoff run signoff/csc.toml --only ir` into a folder of its own:

::

   FAIL  ir           1 of 2 items passed, 638 s
         fail drop/VSS: 2.2134 % (at most 2.1), 15.5 mV at clkbuf_lanes_spine (162, 196.56)
   drop/VDD: 1.8341 % (at most 2.1), 12.8 mV at u_lane0 (59.616, 92.967)

On VSS the lanes' supply pins read up to 13.8 mV, and a row of clock root
and port buffers in the channel at the die's centre 14.0 to 15.5 mV, over
the top's share of 14.7 mV at 0.70 V. To find which layer carries which part,
the grid of that database was taken up and laid again by the grid stage with
one layer's pitch halved at a time (a probe beside the build, no routing
redone), and the same check was run on each:

==================================  ==========  ==========  =====================
Grid (strap pitch)                  VDD drop    VSS drop    VSS worst place
==================================  ==========  ==========  =====================
as run T15 (M5, M6 5.4; M7 10.8)    1.83%       2.21%       clkbuf_lanes_spine
the same, laid again                1.83%       2.21%       clkbuf_lanes_spine
M7 5.4 um                           1.27%       2.12%       clkbuf_lanes_spine
M5, M6 2.7 um                       1.83%       1.98%       u_lane1 supply pins
M6 2.7 um, M7 5.4 um                1.27%       2.05%       clkbuf_lanes_spine
M5 2.7 um, M7 5.4 um                1.27%       1.91%       clkbuf_lanes_spine
M5, M6 2.7 um, M7 5.4 um            1.27%       1.86%       clkbuf_lanes_spine
==================================  ==========  ==========  =====================

The grid laid again reads as run T15's, so the probe keeps the stage's grid.
M7 carries the drop to the lanes' pins (13.8 to 8.6 mV on VSS when halved),
and M5 the drop at the clock root, whose buffers reach M5 along the rails.
Commit e1f7865 takes the last grid. Its cost in tracks was measured by the
global route stage on run T15's clock tree database with the new grid laid
on it: no overflow, after 11 extra iterations instead of 3, and 32.56% of
the resources used against 30.22%:

::

   M5              895343        415977           46.46%             0 /  0 /  0
   M6              619964         54534            8.80%             0 /  0 /  0
   M7              637824        203835           31.96%             0 /  0 /  0
   Total          5249254       1709200           32.56%             0 /  0 /  0

6 Runs L16, T16, L17 and T17
============================

Runs L16 and T16 are `make signoff` of a clean clone of commit bf5a639 in
/work/clean16, started at 06:24:51. They were stopped at 06:54, in the
lane's detailed routing, when the probe above showed that the top would
fail its ir check with that grid.

Runs L17 and T17 are `make signoff` of a clean clone of commit e1f7865 in
/work/clean17, with an empty build folder under /var/cache, on twelve
threads a stage and three jobs for the lane's sign-off run, started at
07:29:06. Their lane stages have the inputs of run L15; the top's grid
stage and everything after it differ by the cut at the west edge and the
denser grid.
