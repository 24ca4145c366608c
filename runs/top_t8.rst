.. ======================================================================
.. top_t8.rst : top run T8 on the signed-off lane
.. ======================================================================

===================================
Run T8: the top on the lane of L11
===================================

1 Run
=====

Run T8 takes the top from the scan stitch on with the lane of run L11,
which signs off, and the flow of commit e571dd7, on twelve threads for
detailed routing and eight before it. It keeps run T7's synthesized netlist,
floorplan and placement: the lane's abstract of run L11 is the same as the
one that run T7 placed (the pins are fixed by the lane's floorplan), and the
tree stage, which balances the lanes' clock pins against the lane model's
insertion, runs again on run L11's models.

2 Changes since run T7
======================

==============================================  ==========================================
Change                                          Where
==============================================  ==========================================
a far lockup latch's clock buffer is a BUFx12   flow/top/cts.tcl (LOCKUP_CLOCK_SPAN)
sibling of its leaf driver, half way to the
latch
a register on an inner tree net over 30 um      flow/top/cts.tcl, flow/top/csc.mk
from its driver moves to the nearest leaf       (INNER_SINK_SPAN)
a repeater half way along each net whose        flow/top/eco.tcl, flow/top/csc.mk
input pins stay over the slew limit on the      (SLEW_REPEATER)
routed parasitics
the lane's sec_ready budget of 360 ps, met      constraints/csc_lane/interface.tcl,
inside run L11                                  run L11
==============================================  ==========================================

3 Stitch, clock tree and global route
=====================================

::

   lane scan_out to first top flop: 2.1 to 17.5 um, 35 chains with a first flop taken from another segment
   scan chains: 40 of 1053 to 1061 flops with the lane segments, 10869 top flops on 56 clock branches, 128 lockup latches
   lockup latches: 8 clock buffers added
   inner sink: result_addr\[72\]_reg to clknet_leaf_143_clk_regs, 1.9 um
   slow  registers  548.6 ps, lane pins  301.4 + insertion  241.6 =  543.0 ps
   fast  registers  341.1 ps, lane pins  194.7 + insertion  147.8 =  342.5 ps

Global routing ended with no overflow (M3 46.6%, M5 43.7% of their
resources). The flow's report at global route, in the flow's own mode with
scan enable and test mode free, read -218.1 ps at SS (run T7: -182.1 ps);
the functional endpoints among the worst read as in run T7 or better, for
example lane_sec_ready[2]_reg/D -43.2 ps (-53.4) and
u_arbiter.push_rec[388]_reg/D -47.0 ps (-57.6).

A timing session at TT on the globally routed database, with global-route
parasitics, read no clock pin over 60 ps. The lockup latches and
result_addr[72]_reg, which failed sign-off's clock slew in run T7, are
under 45 ps. The worst are the index registers of channel 0 at 59.3 ps, on
a leaf net of 15 loads over 46 um (57.7 ps at TT in run T7's sign-off),
which leaves under 1 ps of margin.

4 Detailed routing
==================

Detailed routing ended with no marker after 8 passes in 73 minutes on twelve
threads (peak 24.0 GB). Run T7 took 49 passes and 117 minutes and left one.

::

   [INFO DRT-0199]   Number of violations = 30461.   (pass 0)
   [INFO DRT-0199]   Number of violations = 6161.
   [INFO DRT-0199]   Number of violations = 5326.
   [INFO DRT-0199]   Number of violations = 294.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.       (pass 7)

5 ECO
=====

The ECO stage, on the routed database with its extraction, found 26 pins
over the slew limit before repair (the worst at a channel 3 buffer register,
389 ps), and 850 registers over 30 ps from the mean clock arrival at SS
(worst offset 70.2 ps). Its results are given in the following table.

============================================  ==============  ==============
Figure                                        Run T7          Run T8
============================================  ==============  ==============
clock buffers to another flavour (port skew)  197             167
worst register offset at SS after the swaps   50.3 ps         34.5 ps
buffers of the slew repair                    39              48
slew repeaters                                (none)          0
hold buffers on setup paths to a faster cell  13 of 13        9 of 9
hold buffers added                            43              4
setup at SS after the ECO, func mode          +0.0 ps         +0.4 ps
hold after the ECO                            +8.1 ps         +8.2 ps
cells new, resized or moved                   121             87
============================================  ==============  ==============

No input pin was left over the slew limit after repair_design, so the new
repeater section had nothing to do in this run.

6 ECO routing and final stage
=============================

The ECO's detailed routing (flow/top/eco_route.sh) routed in its first
attempt: 5 passes in 43 minutes on fourteen threads (peak 25.7 GB), ending
with no marker.

::

   [INFO DRT-0199]   Number of violations = 4218.    (pass 0)
   [INFO DRT-0199]   Number of violations = 1359.
   [INFO DRT-0199]   Number of violations = 1282.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.       (pass 4)

The final stage, on the ECO's routed database with its extraction, moved
344 cells to SLVT and no hold buffer, and its report read as follows.

::

   slow  max  worst     10.14  total        0.00
   slow  min  worst     19.85  total        0.00
   fast  max  worst    117.23  total        0.00
   fast  min  worst      6.81  total        0.00

No pin is over the slew or capacitance limit in that report. The GDS, views and layout picture (runs/images/csc_final.png) were written.

===================================  ==============  ==============
Figure (final stage, func mode)      Run T7          Run T8
===================================  ==============  ==============
setup at SS                          +5.4 ps         +10.1 ps
hold at FF                           +8.0 ps         +6.8 ps
cells moved to SLVT                  413             344
pins over the slew limit             1               0
routing markers after the ECO        0               0
===================================  ==============  ==============

7 Flat timing
=============

Flat timing (scripts/flat_timing.sh, every mode at SS and FF) on run T8's
final netlist and SPEF with run L11's lane in all four places read as
follows.

::

   FLAT func    slow setup WNS  -23.7 TNS  -72.8  hold worst 19.9  failing 10  FAIL
   FLAT bist    slow setup WNS  -23.7 TNS  -72.8  hold worst 19.9  failing 10  FAIL
   FLAT shift   slow setup WNS    0.0 TNS    0.0  hold worst 31.6  failing  0  pass
   FLAT capture slow setup WNS    0.0 TNS    0.0  hold worst 19.9  failing  0  pass
   FLAT tap     slow setup WNS  -23.7 TNS  -72.8  hold worst 19.9  failing 10  FAIL
   FLAT func    fast setup WNS    0.0 TNS    0.0  hold worst  8.4  failing  0  pass
   (bist, shift, capture and tap pass at FF, hold +8.4 to +9.1 ps)

The sec_data paths of run T7 are gone. The ten misses all end inside the
lanes behind the tile beat inputs, mostly lane 0's stage_wdata registers
(u_lane0/stage_wdata[47]_reg/D -23.7 ps). The cause is the lane's timing
model, which sign-off and the flow read at the top:

- write_timing_model gives each input one scalar setup and hold, for the
  transition that the SDC sets (none, so an ideal edge). The top drove
  u_lane0/in_data[47] at 320 ps from an AO221x1 over 28 fF, and the lane's
  first hold buffer then took 95 ps instead of about 50.
- At the same 320 ps, the model's setup (-13.3 ps) lay 20 ps under what the
  lane's own timing of that path gives (6.9 ps: 191.0 ps to the register,
  27.8 ps setup, 211.9 ps of early capture clock).
- The model carries no max_transition on inputs, so the top drove lane
  inputs at up to 491 ps (u_lane1/bist_mask[1]) while its sign-off's
  electrical check passed. Flat timing read 18 pins inside the lanes and
  at the top over the kit's 320 ps, which it reports but does not judge.

The lane's views now give each input's setup and hold as a table over the
input transition, taken from the lane's own timing, with a max_transition
on each input and a max_capacitance on each output (flow/views.tcl, commit
e182dcc). Read against run T8's final database, that model gives -27.2 ps at
SS on 9 endpoints (flat timing: -23.7 ps on 10) and +8.35 ps hold at FF
(flat timing: +8.4 ps), 17 lane inputs over 300 ps and 5 lane outputs over
their load limit. Run T9 repairs them.

8 Sign-off
==========

The whole sign-off run was made from the main checkout at commit d4cf1e3,
with the build folder of run T8, run L11's lane views and run L11's sign-off
report (signoff 1.6d, -j 8, 73 minutes):

::

   SIGNOFF FAIL csc (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   30 of 31 items passed
         fail port_buffers: 44 ports meet logic with no buffer or pad between:
         md_req_ready, scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 39 more
   PASS  clocks       40 of 40 items passed
   PASS  slack        105 of 105 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.010138 hold_slack_ns=0.008352 power_mw=301.49
            cell_area_um2=9462.6 wire_length_um=1.0591e+06

Run T7's clock slew misses are gone (clocks passes, channel 0's index
registers included), and so is its slew miss (max slew at SS 0.311 ns at
place15900/A against 0.32). levels passes on run L11's report. electrical
now fails on an item that run T7's sign-off run passed on the same
structure: a port that switches must meet a buffer or pad. The 44 ports
are the 40 scan_out ports, driven by their output gates, and md_req_ready,
wr0_ready, wr1_ready and tile0_valid, which meet gates and a clock gate's
enable directly. The flow buffers no port of its own accord; the other
ports met a buffer of the placement's repairs. The ECO stage now gives each
such port a buffer at its pin (flow/top/eco.tcl, PORT_BUFFER).

9 Open
======

- Run T9: the ECO stage on run T8's routed database with the lane's new
  views and the port buffers, then the ECO's routing, the final stage, a
  whole sign-off run, flat timing, the own checks and the scan shift
  simulation.
