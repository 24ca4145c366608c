.. ======================================================================
.. top_t10.rst : top run T10, lane output buffers against the model's limit
.. ======================================================================

=====================================================
Run T10: lane output limits and their buffers
=====================================================

1 Run
=====

Run T10 takes run T9's first ECO round (6_3_eco, its routed database and
extraction) and runs the second ECO round and everything after it again,
with lane views that hold each lane output to a load limit for the
resistance behind its pin, and a third ECO round. The lane's layout,
netlist and sign-off report are run L11's; its views were written again
from run L11's final database by flow/views.tcl of commit 2c2ecb0 (one
corner a session). The ECO rounds and the stages after them ran with the
flow of commit 3a0b1dd (the second round at 9d4069e, whose eco.tcl differs
only in a comment). Later commits change only comments in flow/top/eco.tcl
and flow/top.mk. The ECO routings ran on twelve threads.

The first ECO round was not run again: in a run from the start, it would
read the new views and buffer the same lane outputs in the first round.

2 Cause
=======

Run T9's flat timing failed on one pin over its slew limit: place14901/A,
392.7 ps at SS against 320, a BUFx3 at the top 138 um from lane 0's
sec_data[225]. The top, reading the lane model, put 215.0 ps there. A probe
of both timings on run T9's final views (one session each, every lane
output) gave the following.

::

   lane output            flat    top    R in lane   top load   R x load
   u_lane0/sec_data[225]  392.7   215.0  1734 ohm    38.6 fF    66.9 ps
   u_lane0/sec_data[231]  260.3   169.8  1756 ohm    22.8 fF    40.0 ps
   u_lane2/sec_data[235]  249.7   158.7  1867 ohm    19.5 fF    36.5 ps
   u_lane0/sec_data[217]  237.7   155.4  1140 ohm    31.7 fF    36.1 ps
   (slews in ps at SS at the first top load; R from the output's driver to
   its pin in the lane's SPEF; top load without the model's pin capacitance)

The model puts the lane's wire from an output's driver to its pin into the
driver's table, so the top charges its own wire through no resistance. On
the lane outputs where the resistance times the top's load passed 10 ps,
flat timing read up to 3.0 times that product more than the top.

3 Changes since run T9
======================

==============================================  ==========================================
Change                                          Where
==============================================  ==========================================
each lane output's max_capacitance also held    flow/views.tcl (commit 2c2ecb0)
to its own wire capacitance plus 20 ps over
the resistance from its driver to its pin
(read from the lane's own SPEF)
a LANE_OUTPUT_BUFFER at the pin of each lane    flow/top/eco.tcl, flow/top/csc.mk
output whose load passes its limit less         (commits 2c2ecb0, ebe371d, 9d4069e)
LANE_OUTPUT_CAP_MARGIN (20%)
a third ECO round (6_5_eco) on the second's     flow/top.mk, flow/top/eco.tcl
routed database and extraction                  (commit 3a0b1dd)
==============================================  ==========================================

At 20 ps, the miss that flat timing showed stays under about 60 ps, inside
the 105 ps between the top's worst lane output (215 ps) and the limit. The
new views hold 102 outputs by that resistance at SS (144 at TT, 164 at FF);
their setup and hold tables, input limits, abstract and netlist are those
of run T9.

4 ECO rounds
============

The first attempt at the second round buffered only the lane outputs that
report_check_types listed over their limit (43). Its routing ended with no
marker, and the final stage read +10.10 ps setup at SS and +4.34 ps hold at
FF, with two lane outputs over their limit (lane 3's sec_data[235], 28.19
fF against 24.26, and sec_data[232], 27.86 against 24.50). The first read
25.3 fF on the first round's extraction, over its limit, which the report
had not listed. The second round now compares each lane output's load from
the extraction with the least limit of the three models, less the margin.

The second attempt at the second round put 86 lane output buffers (one at
each listed pin, driving the net's other loads), 6 slew repeaters and
resized 2 hold buffers on failing setup paths: 116 cells new, resized or
moved, 128 nets taken up. Its routing ended with no marker after 5 passes
in 44 minutes (peak 24.5 GB):

::

   [INFO DRT-0199]   Number of violations = 2440.    (pass 0)
   [INFO DRT-0199]   Number of violations = 746.
   [INFO DRT-0199]   Number of violations = 693.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.       (pass 4)

Its final stage read +10.07 ps setup at SS and +4.36 ps hold at FF, with one
lane output over its limit:

::

   u_lane3/sec_data[125]                  24.03   25.38   -1.35 (VIOLATED)

That net read 19.0 fF in run T9, under the margin. Its pin lies among
those of neighbours that were buffered (sec_data[122] to [131]), whose
buffers stand at their pins; a detour around them is the likely cause, not
traced further. The
third round (6_5_eco), on the second's routed database and extraction, put
2 lane output buffers (lane 3's sec_data[125] at 25.4 fF against 24.0, lane
0's sec_data[224] at 36.9 against 39.6) and resized 10 hold buffers on
failing setup paths: 19 cells new, resized or moved, 25 nets taken up.

The ECO's own estimate after the third round read +0.68 ps setup in func
mode and +8.16 ps hold. Its routing ended with no marker after 5 passes in
41 minutes (peak 24.4 GB):

::

   [INFO DRT-0199]   Number of violations = 811.     (pass 0)
   [INFO DRT-0199]   Number of violations = 622.
   [INFO DRT-0199]   Number of violations = 621.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.       (pass 4)

Of the second round's 86 lane output buffers, the farthest stands 3.4 um
from its lane pin.

5 Final stage
=============

The final stage, on the third round's database with its extraction, moved
281 cells and 6 hold buffers on failing setup paths to SLVT, and its report
read as follows, with no pin over its slew or capacitance limit.

::

   slow  max  worst     10.15  total        0.00
   slow  min  worst     20.29  total        0.00
   fast  max  worst    116.85  total        0.00
   fast  min  worst      8.34  total        0.00

===================================  ==============  ==============
Figure (final stage, func mode)      Run T9          Run T10
===================================  ==============  ==============
setup at SS                          +10.05 ps       +10.15 ps
hold at FF                           +4.47 ps        +8.34 ps
cells moved to SLVT                  305             281
lane output buffers                  0               88
pins over a slew or load limit       0               0
routing markers after the ECO        0               0
===================================  ==============  ==============

The GDS, views and layout picture (runs/images/csc_final.png) were
written.

6 Sign-off
==========

The whole sign-off run was made from a checkout of commit 3a0b1dd, with
run T10's build folder, the lane views of commit 2c2ecb0 and run L11's
sign-off report (signoff 1.6d, -j 12, 76 minutes). That checkout stands
apart from the project's locked limits, so lock was not applicable there;
lock alone was run again from the main checkout on the same build and
passed (2 of 2 items).

::

   SIGNOFF PASS csc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  electrical   31 of 31 items passed
   PASS  slack        105 of 105 items passed
   PASS  clocks       40 of 40 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.010308 hold_slack_ns=0.008342 power_mw=301.64
            cell_area_um2=9490.9 wire_length_um=1.0613e+06

   (lock alone, main checkout)
   PASS  lock         2 of 2 items passed

===================================  ==============  ==============
Sign-off figure                      Run T9          Run T10
===================================  ==============  ==============
setup                                +10.089 ps      +10.308 ps
hold                                 +8.165 ps       +8.342 ps
power                                301.53 mW       301.64 mW
cell area                            9,475.7 um2     9,490.9 um2
wire length                          1,061,060 um    1,061,300 um
===================================  ==============  ==============

The lane pins keep the model's new output limits: electrical passes with
them. The notes that run T9's record lists stand for this run too (the
lanes timed by their Liberty views, the drc deck on 267 of 1,334 windows
with 256,811 markers in 17 rules not judged, lvs traced to the cells' and
the lanes' pins, equivalence and rtl with scan_en = 0, the SRAMs' typical
views, three mutant survivors argued equivalent).

7 Flat timing
=============

Flat timing (scripts/flat_timing.sh, every mode at SS and FF, commit
b208909 of the check) on run T10's final netlist and SPEF with run L11's
lane in all four places passes:

::

   FLAT func    slow setup WNS  0.0 TNS 0.0  hold worst 20.3  failing 0  pass
   FLAT bist    slow setup WNS  0.0 TNS 0.0  hold worst 20.3  failing 0  pass
   FLAT shift   slow setup WNS  0.0 TNS 0.0  hold worst 29.9  failing 0  pass
   FLAT capture slow setup WNS  0.0 TNS 0.0  hold worst 20.3  failing 0  pass
   FLAT tap     slow setup WNS  0.0 TNS 0.0  hold worst 20.3  failing 0  pass
   FLAT func    fast setup WNS  0.0 TNS 0.0  hold worst  8.3  failing 0  pass
   FLAT bist    fast setup WNS  0.0 TNS 0.0  hold worst  8.3  failing 0  pass
   FLAT shift   fast setup WNS  0.0 TNS 0.0  hold worst  8.5  failing 0  pass
   FLAT capture fast setup WNS  0.0 TNS 0.0  hold worst  8.3  failing 0  pass
   FLAT tap     fast setup WNS  0.0 TNS 0.0  hold worst  8.3  failing 0  pass
   FLAT TIMING PASSED (both corners)

No pin is over its slew or capacitance limit. The same probe as in section
2, on run T10's views, reads lane 0's sec_data[225] at 65.4 ps at its
buffer (392.7 ps at place14901/A in run T9), and the worst lane output at
217.8 ps at its first top load (u_lane0/sec_data[245] at place14869/A).

8 Own checks
============

The project's own checks on run T10's final database with run L11's lane,
from commit 3a0b1dd:

::

   CHECK chain_balance PASS 10 chains, 787 to 788 flops, chain 9 0.13% below the longest (limit 2.0%)
   CHECK chain_balance PASS 40 chains, 1053 to 1061 flops, chain 20 0.75% below the longest (limit 2.0%)
   CHECK scan_wiring PASS 0.63%: 2588 um on 1525 scan-only nets of 410749 um of signal wire (limit 5.0% of the routed signal wire)
   CHECK scan_wiring PASS 2.83%: 30094 um on 3529 scan-only nets of 1061926 um of signal wire (limit 5.0% of the routed signal wire)
   CHECK channel PASS 8.640 um widest, between u_lane2 and u_lane3, 2 channels (limit 12 um)
   CHECK slvt_share PASS lane 19.59%, top 9.72%, block 17.55% (limit 25% of the cells at each level and in all)
   CHECK clock_slew N/A not applicable: no clock slew limit in the SDC (both levels)
   SCAN SHIFT PASS: top, 40 chains as reports/scan_chains.txt gives them

::

   CHECK idle_power PASS 0.57%: idle 0.18 mW of 32.13 mW at full load (limit 15%)
   CHECK idle_power PASS 6.37%: idle 10.95 mW of 171.86 mW at full load (limit 15%), 4 lanes included
   CHECK peak_power PASS workload 48.13 mW, all-macro BIST 42.35 mW, ratio 0.880
   CHECK peak_power PASS workload 235.86 mW, all-macro BIST 195.45 mW, ratio 0.829, 4 lanes included

The power checks read sign-off's TT extraction and workload activity of
this run and the activity simulations of the final netlists (make
check-idle_power and check-peak_power).

9 Open
======

- The whole flow has not been run by `make signoff` from a clean checkout:
  run T10 reused run T9's first ECO round (itself on run T8's routed
  database and run T7's placement), which in such a run would read the new
  lane views and buffer the lane outputs in its own round. The top's
  placement-time lane views (scripts/lane_views.tcl) still give one scalar
  constraint an input and carry no output limit.
- The lane output limit rests on one factor (up to 3.0 times the product of
  the resistance and the load, from run T9's probe), not on a model of the
  wire; flat timing stays the check of it.
- The margin of 20% was not enough for one output in the second round
  (lane 3's sec_data[125] grew from 19.0 to 25.4 fF in routing), which the
  third round took. A run from the start may need that round for other
  outputs, or none.
