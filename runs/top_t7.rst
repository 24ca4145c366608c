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
grid, placement, stitch, clock tree, global and detailed routing) and
3f58508 (the ECO and every later stage), on twelve threads, with the lane of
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
result register that the TAP reads through a tck register, on no port path.

A first attempt removed the 13 hold buffers instead of resizing them. Three
of them stood in series, and remove_buffers stopped the incremental global
route (GRT-0703); that attempt's final stage, GDS and views were discarded.
