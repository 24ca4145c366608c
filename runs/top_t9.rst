.. ======================================================================
.. top_t9.rst : top run T9, the ECO on run T8 with the new lane views
.. ======================================================================

==================================================
Run T9: run T8's ECO with slew-aware lane views
==================================================

1 Run
=====

Run T9 repeats run T8's ECO stage and everything after it, on run T8's
routed database (6_2_route), and reads run L11's lane by the views of
flow/views.tcl at commit e182dcc, written again from run L11's final
database (one corner a session). The lane's layout, netlist and sign-off
report are run L11's. The first ECO round ran with the flow of commit
1b26adb; the second round, which that flow did not have, and the stages
after it with the flow of commit 43ddb18, whose first round is the same.
Both ECO routings ran on twelve threads, the ECO stages on four and eight.

2 Changes since run T8
======================

==============================================  ==========================================
Change                                          Where
==============================================  ==========================================
lane views: setup and hold tables over the      flow/views.tcl (commit e182dcc)
input transition from the lane's own timing;
max_transition 300 ps on inputs;
max_capacitance on outputs at a 160 ps
output transition
a buffer at each port that meets logic          flow/top/eco.tcl, flow/top/csc.mk
                                                (PORT_BUFFER)
a second ECO round on the first's routed        flow/top/eco.tcl, flow/top.mk
database and extraction, with slew repeaters    (ECO_SOURCE, ECO_NAME)
and without repair_design
==============================================  ==========================================

3 Lane views
============

Each corner's model has 1,412 setup and hold constraints, each a table
over the input transition at 0, 40, 80, 160 and 320 ps, all from the
lane's own timing (none left as write_timing_model gives them), a
max_transition of 300 ps on its 355 inputs and a max_capacitance on its 381
outputs (26.9 to 78.9 fF at SS). At u_lane0's in_data[47] the setup at SS
reads as follows, against the scalar of run L11's first views.

::

   transition (ps)      0       40      80      160     320
   setup, rise (ps)   -56.8   -42.1   -31.0   -15.2    +6.9
   scalar of the first views: -74.1 at any transition

Read against run T8's final database and extraction, these views give -27.2
ps at SS on 9 endpoints (flat timing: -23.7 ps on 10) and +8.35 ps hold at
FF (flat timing: +8.4 ps), with 17 lane inputs over 300 ps (up to 491 ps at
u_lane1/bist_mask[1]) and 5 lane outputs over their load limit.

4 ECO
=====

The first round (6_3_eco), on run T8's routed database with its
extraction, read as follows.

============================================  ==============  ==============
Figure                                        Run T8          Run T9
============================================  ==============  ==============
clock buffers to another flavour (port skew)  167             167
port buffers                                  (none)          44
slew and capacitance misses before repair     26              86 and 14
buffers of the slew repair                    48              101
slew repeaters                                0               0
hold buffers on setup paths to a faster cell  9 of 9          7 of 9
hold buffers added                            4               7
setup endpoints repaired in func mode         -               57
setup at SS after the ECO, func mode          +0.4 ps         +0.3 ps
hold after the ECO                            +8.2 ps         +6.3 ps
cells new, resized or moved                   87              190
============================================  ==============  ==============

Its routing (7 passes, 47 minutes, peak 24.8 GB) ended with no marker.
The final stage on that database read -51.6 ps at SS in func mode on two
endpoints, u_lane0/scan_in[7] and u_lane2/scan_in[0], and five pins over
their slew limit:

::

   place14862/A                          320.00  449.83 -129.83 (VIOLATED)
   u_lane0/scan_in[7]                    300.00  420.06 -120.06 (VIOLATED)
   wire24884/A                           320.00  422.40 -102.40 (VIOLATED)
   place14859/A                          320.00  417.18  -97.18 (VIOLATED)
   u_lane3/scan_in[5]                    300.00  304.27   -4.27 (VIOLATED)

repair_design buffers by its own wire estimate. It put a BUFx2
(wire24897) beside the BUFx12f that drove u_lane0/scan_in[7] over 42 fF,
and the routed pin then read 420 ps (303 ps in run T8), 130 ps of wire
delay behind the buffer. The ECO's slew repeaters, which read the routed
parasitics, ran after repair_design and saw the changed nets by their old
extraction, so they found nothing.

The second round (6_4_eco), on the first round's routed database and
extraction without repair_design, put a repeater half way along each of the
6 nets over the limit, resized 2 hold buffers on failing setup paths, added
10 hold buffers and resized 17 cells for setup: 29 cells new, resized or
moved, 40 nets taken up, +0.04 ps setup and +8.2 ps hold by the ECO's own
estimate.

5 ECO routing and final stage
=============================

The second round's routing (flow/top/eco_route.sh, first attempt) ended with
no marker after 5 passes in 47 minutes on twelve threads (peak 24.7 GB).

::

   [INFO DRT-0199]   Number of violations = 1465.    (pass 0)
   [INFO DRT-0199]   Number of violations = 689.
   [INFO DRT-0199]   Number of violations = 672.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.       (pass 4)

The final stage, on that database with its extraction, moved 305 cells and
7 hold buffers on failing setup paths to SLVT, and its report read as
follows, with no pin over its slew or capacitance limit.

::

   slow  max  worst     10.05  total        0.00
   slow  min  worst     19.55  total        0.00
   fast  max  worst    116.77  total        0.00
   fast  min  worst      4.47  total        0.00

===================================  ==============  ==============
Figure (final stage, func mode)      Run T8          Run T9
===================================  ==============  ==============
setup at SS                          +10.1 ps        +10.1 ps
hold at FF                           +6.8 ps         +4.5 ps
cells moved to SLVT                  344             305
pins over a slew or load limit       0               0
routing markers after the ECO        0               0
===================================  ==============  ==============

The GDS, views and layout picture (runs/images/csc_final.png) were
written.

6 Sign-off
==========

The whole sign-off run was made from the main checkout at commit 43ddb18,
with run T9's build folder, the lane views of commit e182dcc and run L11's
sign-off report (signoff 1.6d, -j 10, 75 minutes):

::

   SIGNOFF PASS csc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   31 of 31 items passed
   PASS  slack        105 of 105 items passed
   PASS  clocks       40 of 40 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.010089 hold_slack_ns=0.008165 power_mw=301.53
            cell_area_um2=9475.7 wire_length_um=1.0611e+06

The 44 ports of run T8 now meet a buffer, and the lane pins keep the
model's limits (electrical passes with them). Notes that the run gives and
that stand as limits of this sign-off:

- the lanes are timed by their Liberty views as given, not flat (flat
  timing below is the project's own);
- the drc deck ran on 267 of the die's 1,334 windows, and 256,546 markers in
  17 rules that stock blocks break too were not judged;
- lvs traces metal and vias to the cells' pins (the kit has no LVS deck),
  and the lanes only to their pins;
- equivalence and rtl compare with scan_en = 0, and the 40 scan_out ports
  are not compared;
- paths through the top's SRAMs and their power are estimates (typical
  views only);
- three mutant survivors stand as argued equivalent (runs/mutant_survivors.rst).

7 Flat timing
=============

Flat timing (scripts/flat_timing.sh, every mode at SS and FF, commit
b208909, which also judges slew and capacitance against Liberty's and the
SDC's limits) on run T9's final netlist and SPEF with run L11's lane in all
four places read as follows.

::

   FLAT func    slow setup WNS  0.0 TNS 0.0  hold worst 19.5  failing 0  FAIL (1 pin over max_slew)
   FLAT bist    slow setup WNS  0.0 TNS 0.0  hold worst 19.5  failing 0  FAIL (1 pin over max_slew)
   FLAT shift   slow setup WNS  0.0 TNS 0.0  hold worst 30.0  failing 0  FAIL (1 pin over max_slew)
   FLAT capture slow setup WNS  0.0 TNS 0.0  hold worst 19.5  failing 0  FAIL (1 pin over max_slew)
   FLAT tap     slow setup WNS  0.0 TNS 0.0  hold worst 19.5  failing 0  FAIL (1 pin over max_slew)
   FLAT func    fast setup WNS  0.0 TNS 0.0  hold worst  8.2  failing 0  FAIL (1 pin over max_slew)
   (bist, shift, capture and tap at FF alike, hold +8.2 to +8.5 ps)
   max slew at SS: place14901/A  limit 320.00  slew 392.70  (354.07 at FF)

Setup and hold now pass flat in every mode at both corners: run T8's -23.7
ps behind the beat inputs is gone, and flat hold at FF (+8.2 ps) equals
sign-off's hold figure (the final stage's own report read +4.5 ps). The one pin over
its slew limit is the input of place14901, a BUFx3 at the top 138 um north
of lane 0's sec_data[225] pin on a net of 38 fF of wire. Inside the lane,
that output comes from a BUFx5 (place3561) 62 um from the pin, over 13 fF
of wire. The top, reading the lane model, puts 138.6 ps at the lane pin and
no violation at the buffer; flat timing, which sees the whole wire behind
the BUFx5, reads 392.7 ps there (392.1 ps in run T8). The model's
max_capacitance for that output (65.5 fF, where its transition at the pin
reaches 160 ps) lets the 52 fF net through. The likely remedy is in the
lane: its SDC sets 10 fF on every output, far under the top's loads, so the
lane neither drives its outputs harder nor places their drivers next to the
pins.

8 Own checks
============

The project's own checks on run T9's final database with run L11's lane,
from commit b208909:

::

   CHECK chain_balance PASS 10 chains, 787 to 788 flops, chain 9 0.13% below the longest (limit 2.0%)
   CHECK chain_balance PASS 40 chains, 1053 to 1061 flops, chain 20 0.75% below the longest (limit 2.0%)
   CHECK scan_wiring PASS 0.63%: 2588 um on 1525 scan-only nets of 410749 um of signal wire (limit 5.0%)
   CHECK scan_wiring PASS 2.83%: 30083 um on 3529 scan-only nets of 1061693 um of signal wire (limit 5.0%)
   CHECK channel PASS 8.640 um widest, between u_lane2 and u_lane3, 2 channels (limit 12 um)
   CHECK slvt_share PASS lane 19.59%, top 9.74%, block 17.55% (limit 25% of the cells at each level and in all)
   CHECK clock_slew N/A not applicable: no clock slew limit in the SDC (both levels)
   SCAN SHIFT PASS: top, 40 chains as reports/scan_chains.txt gives them

::

   CHECK idle_power PASS 0.57%: idle 0.18 mW of 32.13 mW at full load (limit 15%)
   CHECK idle_power PASS 6.38%: idle 10.95 mW of 171.75 mW at full load (limit 15%), 4 lanes included
   CHECK peak_power PASS workload 48.13 mW, all-macro BIST 42.35 mW, ratio 0.880
   CHECK peak_power PASS workload 235.75 mW, all-macro BIST 195.45 mW, ratio 0.829, 4 lanes included

The power checks read sign-off's TT extraction and workload activity of
this run and the activity simulations of the final netlists (make
activity-idle-top and the like).

9 Open
======

- Flat timing fails on one pin over its slew limit, place14901/A (392.7 ps
  at SS against 320), which the top's own timing does not see.
- The whole flow has not been run by `make signoff` from a clean checkout:
  run T9 reused run T8's routed database (run T7's placement), and the
  top's placement-time lane views (scripts/lane_views.tcl) still give one
  scalar constraint an input.
- Hold at FF in the final stage is +4.5 ps (+6.8 ps in run T8); flat
  timing reads +8.2 ps.
