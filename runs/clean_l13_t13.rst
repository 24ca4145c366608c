.. ======================================================================
.. clean_l13_t13.rst : make signoff on the new floorplan, runs L13 to T14
.. ======================================================================

=====================================================
Runs L13 and T13: make signoff on the new floorplan
=====================================================

1 Run
=====

Runs L13 (the lane) and T13 (the top) are `make signoff` (scripts/signoff.sh)
from a clean clone of commit 69c6f4b, with an empty build folder, on twelve
threads a stage and three jobs for the lane's sign-off run. Nothing was
driven by hand. The RTL is that of commit fc06db8, as in runs L11 to T12.

The lane is 119.232 x 190.08 um (1.59:1) with its four SRAMs in its
corners, and the die is 323.136 x 388.8 um with 56 bumps (specification,
sections 12.3 to 12.5 and 13.1). Between run T12 and this run the flow
changed as follows.

=========================================  ====================================================
Change                                     Reason
=========================================  ====================================================
lane outline, macro places, pin band       lane of 2.24:1 against about 1.6:1
ECO round with nothing to change copies    run T11's third round routed 39 minutes with no
its database                               change
leaf clock buffers to the middle of their  run T11's steering branch buffer 20 to 43 um from
loads in the clock tree stage              its registers, 66.3 ps of clock slew at TT
port and lane output buffers at global     run T11's first ECO round placed 44 and 80 of them
route                                      on the routed database
placement-time lane views with the         the top placed against one scalar constraint an
routed views' input tables and limits      input and no output limit
reset simulation on the final netlists     it ran on synthesized netlists
=========================================  ====================================================

2 Measurements of the flow changes
==================================

On run T12's stitched top, the clock tree stage with the leaf buffer step
(commit 3a9ab3f) moved 167 leaf buffers. The leaf buffers with a load
farther than 20 um fell from 237 to 96, and the longest of the steering's
index clock, 54.8 um before, left the list of the fifteen longest. The
remaining long ones are the lockup latches' own buffers, which stand half
way to their latch by design, and tck and lane branch buffers whose loads
include other buffers.

The placement-time lane views of the new lane hold 1,372 constraints over
five input transitions, a max_transition on 355 inputs and a
max_capacitance on 371 outputs, 190 to 235 of them (by corner) set by the
resistance between the output's driver and its pin on the placement
estimate. Only scan_in and scan_out, unstitched at placement, are left
without an arc. The top's placement repair then fixed 74 capacitance and 7
slew violations, most of them lane outputs.

The four-state reset simulation on the final netlists of runs T12 and L12
(make reset-xcheck-final) passes: every control output is known from the
4th rising edge.

3 Traces of the ECO routing
===========================

Every ECO routing of the top took about 40 minutes, whatever it had to
route. The router keeps the wires that it reads, but it works through the
whole die. In run T11's third round, which changed no cell and took up no
wire, track assignment handled all 635,285 guides, pass 0 visited every
region and counted 648 markers on the database that the second routing had
left with none, and the passes after it changed the wires of 292 of the
67,531 nets and kept the rest to the byte (flow/probes/wire_compare.py on
run T11's databases before and after that routing). The markers of pass 0,
from that routing's log, are the following.

::

   Viol/Layer          M1     M2     M3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0      4      0      1
   Metal Spacing      333    285      1      0      0      0      0
   Short                0      0      7      1      0      9      0
   eolKeepOut           0      0      3      3      0      0      0

Of the 292 nets, 212 are clock nets, and 286 lie in the spine. Their pins
are mostly on BUFx12 clock buffers (567), SDFHx1 registers (272) and clock
gates (130). flow/probes/route_start.tcl, which writes the markers of one
pass with their places, was started on run T12's routed database and
stopped after 17 minutes to leave the memory to this run, so the markers'
places were not read. The markers are M1 and M2 spacing, where no signal wire runs on M1, so
they most likely sit at the via stacks by which the nets leave the cells'
pins. That the clock nets, whose lowest routing layer is M4 and whose stacks
are the tallest, make up most of the rerouted nets fits this, but it was
not shown. Why the router finds markers on a database that it wrote with
none lies inside the router, and the flow does not change it. The flow now
avoids the cost where it can: a round with nothing to change copies its
database (commit 1c2db1e), and the port and lane output buffers, most of
the first round's changes in run T11, are placed before routing (commit
cd24a29).

DRT-1231 stopped two attempts of run T11's first ECO routing, each in
pass 2, on the D and SI pins of SDFHx1 registers whose nets the round had
not touched. The router's pin access step alone gives both pins an access
point on the same database (flow/probes/pin_access.tcl), so the access is
lost inside the routing passes, where the router repairs the pass 0
markers. Its cause inside the router was not found. Fewer changed cells
after routing leave fewer markers for pass 0, and flow/top/eco_route.sh
still routes again with the named nets taken up.

4 Lane, run L13
===============

The lane's stage times are given in the following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               0.6         57,739 cells, as in run L12
floorplan to placement  5.3         setup +20.5 ps at SS (run L12: +16.5)
stitch, clock tree,     4.1         no overflow, setup +4.4 ps at SS,
global route                        157 hold buffers
detailed routing        30          23 passes, 0 markers, peak 20.7 GB
ECO                     1.8         24 port buffers, 12 nets split by 44
                                    buffers; 87 cells, 55 nets
ECO routing             29          23 passes, 0 markers, peak 20.8 GB
final stage and views   5.7         344 cells to SLVT; setup +10.6 ps at SS,
                                    hold +10.5 ps at FF
======================  ==========  ==============================================

The ECO routing started from 19,107 markers, as the whole-die pass does
after any change (run L12: 18,984), and ended with none:

::

   [INFO DRT-0199]   Number of violations = 19107.   (pass 0)
   [INFO DRT-0199]   Number of violations = 3182.
   [INFO DRT-0199]   Number of violations = 398.
   ...
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.       (pass 22)

The own checks on the final lane read as follows.

::

   CHECK utilization PASS 53.7%: 8301 um2 of cells in 15445 um2, outline 22664 um2
       less 7219 um2 of macros and halos, -0.3 points from the target
   outline 119.232 x 190.080 um, aspect 1.594:1
   FLOORPLAN CHECK PASSED
   CHECK chain_balance PASS 10 chains, 787 to 788 flops, chain 9 0.13% below the longest
   CHECK scan_wiring PASS 0.74%: 3079 um on 1765 scan-only nets of 413671 um of signal wire

The final cell area, 8,301 um2, is within 1 um2 of what section 12.3 of the
specification projected from the first placement and run L12's growth.

The lane's sign-off run (three jobs, beside the top's clock tree and global
route, 42 minutes) reads SIGNOFF PASS, with the die area goal among its
checks:

::

   SIGNOFF PASS csc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
       faults, record
   goals  22664 (at most 23000)
   ir     0.20171 % (at most 0.3), 1.41 mV at u_stage1.u_macro (101.297, 161.712)
          0.20671 % (at most 0.3), 1.45 mV at u_resid1.u_macro (101.297, 23.088)
   clocks 44.252 ps (at most 60), u_output.slot[1753]_reg/CLK; 0 of 7889 pins over
   figures: synth_cells=57739 die_area_um2=22664 cell_area_um2=8234.7 power_mw=59.879
            setup_slack_ns=0.009838 hold_slack_ns=0.010472

Sign-off's setup slack is +9.84 ps at SS in every mode, 0.16 ps short of
the aim of +10 ps, and its hold slack +10.47 ps at FF (run L12: +7.9 and
+10.6 ps). The lock check had nothing to compare, because the clean clone
has no locked files beside it; the limits files are copies of the locked
ones.

The lane's chain shift simulation on its final netlist passes (10 chains,
1,108 cycles shifted).

5 Top, run T13
==============

The top's stage times up to where the run was stopped are given in the
following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               0.6         51,222 cells, as in run T12
lane views, floorplan   10          die 323.136 x 388.8 um, 56 bumps, setup
to placement                        +9.8 ps at SS on the placed lane's views; 74
                                    capacitance and 7 slew violations repaired
stitch                  0.1         40 chains
clock tree              8           137 leaf buffers moved to their loads; 92
                                    leaf buffers keep a load over 20 um
global route            over 50     stopped: overflow kept through 159 extra
                                    iterations, clock nets' non-default rules
                                    dropped one by one
======================  ==========  ==============================================

Run T11's global route had needed 5 extra iterations. A global route of
each placed top alone (flow/probes/congestion.tcl, congestion allowed)
locates the difference:

::

   run T11's placement   Total   ...   25.33%   0 /  0 /   0
   run T13's placement   Total   ...   27.55%  13 / 13 / 112

All 112 of run T13's overflow lie within 10 um of (119, 194), the mouth of
the west channel at the spine's west edge. There the way 0 data SRAM and its
halo close the spine's west edge from y = 150.2 to 238.6 um, and the
placement's repair buffers of nets along that edge were legalized into the
channel's last rows: 138 cells within 20 um of the spine, against 90 in run
T11. Most of them are buffers on lane 0's sector and code outputs (for
example place14753 on lane_sec_addr[10], 119 um north of its lane pin),
which the placement-time views' new output limits made repair_design split
far from the pin, and the rest are repeaters of nets from the steering and
the west ports.

A buffer at each such lane output's pin before the repair (the lane output
buffers of the later stages, now also after placement) did not clear it:
repair_design still put repeaters of those nets and of others into the
channel's mouth, and the overflow was 143. The fix is a placement blockage
over the last 25.92 um of the west channel (CHANNEL_MOUTH_KEEPOUT, flow/top/place_lanes.tcl),
which keeps cells out of the mouth and leaves the channel's west part to the
port buffers and the clock trunk.

The run was stopped there. The lane of runs L13 and L14 is the same, apart
from the final stage's margin, so the top is taken again in run T14 from a
new commit.

6 Final stage margins
=====================

The final stages of both levels were run again on existing routed
databases with the wider SLVT margin of commit dbaf439 (15 ps in the lane,
20 ps at the top, with the hold guard). The results are given in the
following table.

==================================  ============  ============  ===========  ===========
Database                            SLVT margin   Cells moved   Setup at SS  Hold at FF
==================================  ============  ============  ===========  ===========
run L13's routed lane               10 ps         344           +10.6 ps     +10.5 ps
run L13's routed lane               15 ps         200 (once)    +15.3 ps     +10.5 ps
run T12's routed top                10 ps         327           +3.4 ps      +4.8 ps
run T12's routed top                20 ps         313 (once)    +3.4 ps      +8.3 ps
==================================  ============  ============  ===========  ===========

The earlier stage counted a cell once for each reported path through it;
the new one counts each cell once. The top's worst setup path is an input,
wr1_ready, to the enable of write queue 0's output clock gate:

::

   355.0  916.8 ^ input external delay
    17.8  937.4 ^ port_buffer24244/Y (BUFx6f_ASAP7_75t_SL)
    42.5  980.0 ^ hold23310/Y (BUFx2_ASAP7_75t_SL)
    ...
     9.4 1087.1 ^ u_arbiter.g_queue[0].u_out_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
     0.1 1189.8 ^ u_arbiter.g_queue[0].u_out_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
   -72.3 1090.5   library setup time
           3.4   slack (MET)

The gate's clock pin arrives 301 ps after the edge, against 562 ps at the
register that the port budget counts from, its setup is 72.3 ps, and a
hold buffer of 42.5 ps sits on the path. Every cell on it is SLVT already,
so a later clock at that gate, or the hold buffer's removal where the
port's hold allows it, is needed for the aim of +10 ps. Neither is in
run T14.

7 Runs L14 and T14
==================

Runs L14 and T14 are `make signoff` of a clean clone of commit ee1fd47
(/work/clean14, so that sign-off's lock check has the locked files beside
it), with the channel's mouth cut and the wider SLVT margins. The lane is
run L13's up to its final stage, which moved 200 cells to SLVT and read
+15.34 ps setup at SS and +10.47 ps hold at FF (run L13: +10.60 and
+10.47 ps). The top's placement is that of the trial above, and its clock
tree stage moved 137 leaf buffers.

Its global route ended after 3 extra iterations with no overflow on any
layer (30.22% of the resources used), against 159 extra iterations with
overflow in run T13:

::

   Total          5593401       1690080           30.22%             0 /  0 /  0

The stage then stopped on a floating point exception in the legalizer,
called by insert_buffer for a port or lane output buffer:

::

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

Placement already places those buffers, and the ECO places the few that
routing adds, so commit dece4f6 takes them out of the global route stage.
Runs L15 and T15 are `make signoff` of a clean clone of that commit, started
at 02:04 in /work/clean15 with its build folder under /var/cache.

The global route stage of commit dece4f6 was run once outside the build,
on run T14's clock tree database with run L14's lane views, to see it past
the point where run T14 stopped. It finished: no overflow after repair
(30.22% of the resources), no antenna violation, hold +15.3 ps at SS and
+12.4 ps at FF, and in the flow's mode setup +3.9 ps in the clk group. The
inputs group reads -153.8 ps at u_lane0/clk_en and the lanes' test_mode
pins, paths from the scan and test controls that the flow's mode leaves free
and times at the core clock (run T11 read -168.9 ps there), which the
sign-off modes time in shift and capture.

Run L14's sign-off run, beside the stopped top, reads SIGNOFF PASS with 28
checks, the lock check among them now that the clone stands beside the
locked files:

::

   SIGNOFF PASS csc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
       record
   figures: die_area_um2=22664 cell_area_um2=8234.7 power_mw=59.891
            setup_slack_ns=0.014733 hold_slack_ns=0.010472

Sign-off's setup slack is +14.73 ps at SS, beyond the aim of +10 ps, and
its hold slack +10.47 ps at FF. IR drop and clock slew are run L13's (0.21%,
44.3 ps).
