.. ======================================================================
.. top_t7.rst : top run T7, stitch by lane pins, ECO on the routed top
.. ======================================================================

===========================================================
Run T7: top segments from the lane pins, ECO through routing
===========================================================

1 Run
=====

Run T7 took the top from the power grid to GDS with the RTL of commit
fc06db8 (that of run T6, whose synthesized netlist, floorplan, lane and SRAM
placement, pins and tap cells it kept) and the flow of commits 583c36a (the
grid, placement, stitch, clock tree, global and detailed routing), 3f58508
(the ECO and its routing) and 26b9fa1 (the final stage and later), on
twelve threads, with the lane of
run L10. The stages up to the tap cells read the same settings as in run T6;
the grid stage of f512d4d took the vias to M7 by the south and north edges
out.

2 Causes read in run T6
=======================

Run T6's sign-off (runs/top_t6.rst) left six checks failing.

- slack: the top's stitch cut its 40 segments from one serpentine of the
  clock branches and gave segment i to chain i, so that a chain could enter
  the top 345 um from its lane's scan_out. That path starts at the lane's
  lockup latch, which opens half a cycle late (-57.6 ps at SS).
- clocks: a lockup latch midway along a long hop sat 89 um from its leaf
  buffer, whose 16 loads then had 85 ps of clock slew at TT (limit 60). Port
  skew was 51.0 ps at SS (limit 44.4) in the subtree of one channel 1 entry
  gate clone, and 46 ps at TT and FF in the cache leaves below one buffer.
- electrical, routing, lvs, drc: the ECO that repaired the 19 slew misses
  and took out the grid vias by the south edge was not routed (DRT-1231).

3 Changes
=========

==============================================  ==========================================
Change                                          Where
==============================================  ==========================================
segments given to chains by a minimum-cost      flow/top/scan_stitch.py, flow/top/csc.mk
assignment on the distance from the lane pin    (SCAN_ENTRY_MAX)
to the nearer end; a first flop taken from
another segment where that is over 20 um
a lockup latch over 30 um from its leaf         flow/top/cts.tcl, flow/top/csc.mk
driver gets a clock buffer beside the driver    (LOCKUP_CLOCK_SPAN)
port skew at the ECO: clock buffers of late     flow/top/eco.tcl, flow/top/csc.mk
subtrees to SLVT, of early ones to RVT          (PORT_SKEW_TARGET_PS, PORT_SKEW_SUBTREE_PS)
hold buffers on failing setup paths to a        flow/top/eco.tcl, flow/top/csc.mk
faster cell where hold slack allows             (HOLD_FAST_BUFFER)
==============================================  ==========================================

On run T6's placement the new stitch gave entries of 2.1 to 17.5 um (up to
345 um before), 128 lockup latches (95), chains of 1,053 to 1,061 flops
(1,058 to 1,060) and 41,258 um of hops between flops (38,714).

A first stitch of this run placed each lockup latch within 10 um of its
launching flop, so that the tree builder would hang it among its branch's
registers. Its global route read -309 ps at SS on a 368 um hop from such a
latch to the next flop, which has half a cycle. The latches went back to
the middle of their hops, with the clock buffer above, and the run went on
from the stitch.

4 Clock tree and global route
=============================

::

   lane scan_out to first top flop: 2.1 to 17.5 um, 35 chains with a first flop taken from another segment
   scan chains: 40 of 1053 to 1061 flops with the lane segments, 10869 top flops on 56 clock branches, 128 lockup latches
   entry gates: 84 clones
   tck leaves: 17 nets, 21 buffers added
   lockup latches: 8 clock buffers added
   lane branch round 3: lanes 0.1 ps from the registers
   branches grt: register mean 558.4 ps, free registers 552.6 ps, 140 branches from 543.3 to 627.3 ps

========================================  ==============  ==============
Figure                                    Run T6          Run T7
========================================  ==============  ==============
setup after placement, SS                 +25.1 ps        +25.1 ps
hold buffers after the tree               5,974           6,430
hold buffers at global route              594             852
slew buffers at global route              118             123
global route overflow                     0               0
setup at global route, SS, func mode,     -16.0 ps        -55.5 ps
placement parasitics
========================================  ==============  ==============

In func mode the worst path at global route ran from the port wr1_ready
through hold24489, a BUFx2 of the tree stage's hold repair with 86 ps at SS,
into the enable of write queue 1's output gate (-55.5 ps). Its hold slack at
FF was 46 ps, so the buffer was no longer needed at that size; the ECO stage
now gives such buffers a faster cell where hold allows. Run T6's worst func
path at the same point was a lane scan_out into a top segment (-16.0 ps).

5 Detailed routing
==================

Detailed routing ran 49 passes in 114 minutes on twelve threads (peak 24.4
GB) and stopped with 1 marker, a spacing error on M2 at a pin of the cache's
data SRAM u_cache.u_data0 (118.89, 195.32). The M7 pins at the south edge no
longer meet the grid.

::

   [INFO DRT-0199]   Number of violations = 29552.   (pass 0)
   [INFO DRT-0199]   Number of violations = 6345.
   [INFO DRT-0199]   Number of violations = 5144.
   [INFO DRT-0199]   Number of violations = 264.
   ...
   [INFO DRT-0199]   Number of violations = 1.       (pass 48)

6 ECO
=====

The ECO stage (flow/top/eco.tcl) read the routed database with the SPEF of
its extraction stage.

::

   eco: clock arrival before, slow: 1025 registers over 30 ps of the mean, worst 136.1 ps
   eco:     71.5 ps  u_steer.g_channel\[3\].buffer_data_reg\[106\]_reg
   eco: clock arrival before, fast: 314 registers over 30 ps of the mean, worst 78.1 ps
   eco:     37.8 ps  u_cache.rsp_data\[8\]_reg
   eco: port skew pass 1, 191 clock buffers to another flavour
   eco: port skew pass 2, 6 clock buffers to another flavour
   eco: clock arrival after 197 flavour swaps, slow: 218 registers over 30 ps of the mean, worst 117.5 ps
   eco:     50.3 ps  result_addr\[72\]_reg
   eco:     33.4 ps  u_steer.g_channel\[3\].buffer_data_reg\[106\]_reg
   eco: clock arrival after 197 flavour swaps, fast: 129 registers over 30 ps of the mean, worst 76.2 ps
   eco:     31.8 ps  u_cache.open_data\[0\]\[32\]_reg
   [INFO RSZ-0034] Found 53 slew violations.
   [INFO RSZ-0038] Inserted 39 buffers in 49 nets.
   eco: hold24489 from BUFx2_ASAP7_75t_R, hold slack 34.8 ps
   eco: 13 of 13 hold buffers on failing setup paths resized
   [INFO RSZ-0032] Inserted 43 hold buffers.
   [INFO RSZ-0051] Resized 21 instances: 0 up, 0 up match, 0 down, 21 VT
   eco: after, func mode   worst slack max 0.01   min 8.06
   eco: 121 cells new, resized or moved; 159 routed nets taken up

The worst offsets left are the scan_out lockup latches (117.5 ps at SS),
which only shift mode reads, and result_addr[72]_reg (50.3 ps), a BIST
result register that the TAP reads through a tck register. Whether the
clocks check counts it among the port registers was not reported (section 8).

A first attempt removed the 13 hold buffers instead of resizing them. Three
of them stood in series, and remove_buffers stopped the incremental global
route (GRT-0703); that attempt's final stage, GDS and views were discarded.

The ECO's detailed routing (flow/top/eco_route.sh) routed in its first
attempt: 24 passes in 55 minutes on twelve threads (peak 24.1 GB), ending
with no marker. The M2 spacing error at the cache SRAM's pin went with it.

::

   [INFO DRT-0199]   Number of violations = 3350.    (pass 0)
   [INFO DRT-0199]   Number of violations = 1358.
   [INFO DRT-0199]   Number of violations = 1264.
   [INFO DRT-0199]   Number of violations = 25.
   ...
   [INFO DRT-0199]   Number of violations = 0.       (pass 23)

7 Final stage
=============

The final stage, on the ECO's routed database with its extraction, first
read -129.9 ps at SS in func mode on md_rsp_data[13] into
u_cache.rsp_data[13]_reg. The path held 7 BUFx2 hold buffers (455 ps at SS).
The ECO's hold repair had timed those nets with wire load estimates, since
its slew repair had just changed them (EST-0027), and the port skew swap
had brought the cache registers' clock 50 ps earlier. The final stage now
moves hold buffers on failing setup paths to SLVT where the hold slack
through each stays at 8 ps (flow/top/final.tcl, commit 26b9fa1), and was run
again.

::

   final: 413 cells moved to SLVT
   final: 7 hold buffers on failing setup paths moved to SLVT
   slow  max  worst      5.40  total        0.00
   slow  min  worst     10.13  total        0.00
   fast  max  worst    122.39  total        0.00
   fast  min  worst      8.03  total        0.00
   max slew
   place15896/A                          320.00  347.24  -27.24 (VIOLATED)

One pin is over the slew limit in the flow's own report. Its fix needs a
resized driver and so another routing of the ECO, for which this run had no
time.

8 Sign-off
==========

A first sign-off run from a separate worktree (eight jobs) was stopped
after 73 minutes, for time, while the clocks check was still timing tap
mode, and its lock check read N/A. The whole run was then made from the
main checkout at commit 421e425 (signoff run signoff/csc.toml --record, six
jobs, with the lane of run L10), and ended after 93 minutes.

::

   SIGNOFF FAIL csc (not signed off): 26 passed; failed: clocks, electrical; open: levels;
       not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock, size, structure, design, crossings (14 of 14), placement, bench (16 of 16),
         equiv, coverage, gatesim (24 of 24), grid, lvs, rtl, power, macros, parasitics,
         corners, slack (105 of 105), mutants, drc, ir, routing (6 of 6), exceptions,
         constrained (40 of 40), sdc (48 of 48), goals
   FAIL  electrical   15 of 31 items passed
         fail slew/func/SS: 1 pins over; worst place15896/A 0.3472 ns (at most 0.32)
   FAIL  clocks       35 of 40 items passed, 5536 s
         fail slew/func/TT: 111.11 ps (at most 60), scan_lockup_2_2/CLK; 3 of 11198 pins over
         (the same in bist, shift, capture and tap)
   OPEN  levels       fail csc_lane: build/signoff/csc_lane/report.json says OPEN

The run's figures are the csc rows of runs/signoff.csv at this commit.

===================================  ==============================  ==============================
Check                                Run T6                          Run T7
===================================  ==============================  ==============================
setup at SS                          -57.6 ps, 6 endpoints           +5.8 ps
hold at FF                           +2.1 ps                         +7.9 ps
slew                                 19 pins, 0.349 ns               1 pin, 0.347 ns
clock slew at TT                     fail                            3 pins, 111 ps
port skew                            fail                            passes
routing markers after the ECO        (ECO not routed), 6             0
lvs, drc                             1 short, 2 bends                pass
static drop                          passes                          passes
levels                               open                            open (lane rtl)
===================================  ==============================  ==============================

The slew pin is the input of place15896, a BUFx3 at (112.8, 155.4) um,
driven by the wire buffer wire3983 at (134.6, 4.5) um over 173 um. The ECO
now puts a repeater half way along such a net (flow/top/eco.tcl, commit
61c7e32). Run on run T7's routed database as a trial, it placed one BUFx12f
at (123.7, 79.9) um, and the ECO's own report then showed no input pin over
the limit; that trial was not routed.

The three clock pins over 60 ps at TT are these.

==========================  =======  =======  ==============================================
Register                    TT (ps)  SS (ps)  Cause
==========================  =======  =======  ==============================================
scan_lockup_2_2/CLK         111.1    124.3    BUFx4 beside the leaf driver, 92 um of wire
result_addr[72]_reg/CLK     101.8    104.1    on a level-4 tree net, 58 um from its driver
scan_lockup_25_2/CLK        86.4     98.6     BUFx4 beside the leaf driver, 89 um of wire
==========================  =======  =======  ==============================================

The lockup latches' leaf net already read 58 ps at its index registers, so
it cannot carry the wire to the latch. The tree stage now drives a far
latch from a BUFx12 that is a sibling of the leaf driver on the net above,
placed half way to the latch, and moves a register on an inner tree net
over 30 um from its driver to the nearest leaf (flow/top/cts.tcl, commit
c9a338e). On run T7's tree the second rule moves result_addr[72]_reg alone.
Both take effect from the next top run's tree stage.

9 Own checks, simulations and flat timing
=========================================

::

   CHECK chain_balance PASS 40 chains, 1053 to 1061 flops, chain 20 0.75% below the longest (limit 2.0%)
   CHECK scan_wiring PASS 2.80%: 29631 um on 3510 scan-only nets of 1059380 um of signal wire (limit 5.0% ...)
   CHECK channel PASS 8.640 um widest, between u_lane2 and u_lane3, 2 channels (limit 12 um)
   CHECK slvt_share PASS lane 18.83%, top 9.65%, block 16.92% (limit 25% of the cells at each level and in all)
   CHECK clock_slew N/A not applicable: no clock slew limit in the SDC
   CHECK idle_power PASS 6.27%: idle 10.88 mW of 173.38 mW at full load (limit 15%), 4 blocks ... included
   CHECK peak_power PASS workload 237.38 mW, all-macro BIST 194.96 mW, ratio 0.821 (BIST must not exceed the workload)
   SCAN SHIFT PASS: top, 40 chains as .../csc/reports/scan_chains.txt gives them

The reset simulation was not run again, since the synthesized top is run
T6's (it passed there).

Flat timing (make -f scripts/flat.mk flat-timing) on the top's final
netlist and SPEF with the lane of run L10 in all four places:

::

   FLAT func    slow setup WNS  -22.4 TNS -480.8  hold worst 10.1  failing 54  FAIL
   FLAT bist    slow setup WNS  -22.4 TNS -480.8  hold worst 10.1  failing 54  FAIL
   FLAT shift   slow setup WNS    0.0 TNS    0.0  hold worst 10.1  failing  0  pass
   FLAT capture slow setup WNS    0.0 TNS    0.0  hold worst 10.1  failing  0  pass
   FLAT tap     slow setup WNS  -22.4 TNS -480.8  hold worst 10.1  failing 54  FAIL
   FLAT func    fast setup WNS    0.0 TNS    0.0  hold worst  8.0  failing  0  pass
   FLAT bist    fast setup WNS    0.0 TNS    0.0  hold worst  8.0  failing  0  pass
   FLAT shift   fast setup WNS    0.0 TNS    0.0  hold worst  8.2  failing  0  pass
   FLAT capture fast setup WNS    0.0 TNS    0.0  hold worst  8.0  failing  0  pass
   FLAT tap     fast setup WNS    0.0 TNS    0.0  hold worst  8.0  failing  0  pass

The lane scan_out paths of run T6 are gone. The worst flat path runs from
lane_sec_ready[0]_reg through two top buffers (173 ps) into lane 0's
sec_ready input, and inside the lane through a buffer tree of fanout 49, 48
and 22 to sec_data[45]_reg, whose clock arrives 65 ps before the top
register's. Sign-off, which reads the lane's timing model at the top,
passes these paths. The model gives sec_ready one setup value (259.1 ps at
SS) for an ideal edge, while the flat path needs 312.9 ps: the top drives
the pin with a 70 ps slew and takes 311 ps from the lane's mean register
arrival, against the 300 ps of the lane's budget. The lane alone, timed
with those slews, reads -5.8 ps. The lane's budget for sec_ready is now
360 ps (constraints/csc_lane/interface.tcl, commit 61c7e32), which the next
lane run must meet; the flat figure of this run stays a miss.

10 Open
=======

- Electrical slew at place15896/A and clock slew at three clock pins: the
  fixes of commits 61c7e32 and c9a338e need a top run through the tree
  stage, the ECO and its routing.
- Flat timing's 22.4 ps miss into lane 0's sec_data registers, for which a
  lane run on the 360 ps budget is needed.
- The lane's rtl item and so the levels check: a lane run with the
  synthesis of commit 1c00b6f, then a top run on it.
