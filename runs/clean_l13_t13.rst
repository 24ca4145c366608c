.. ======================================================================
.. clean_l13_t13.rst : make signoff on the new floorplan, runs L13 and T13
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
