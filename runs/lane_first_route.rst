.. ======================================================================
.. lane_first_route.rst : lane from placement to GDS and its sign-off run
.. ======================================================================

=============================================
Run L6: first routed lane and its sign-off
=============================================

Run L6 took the lane of run L5 (RTL of commit 2cf1802, flow of commit f45be7a)
from placement to GDS and ran the sign-off command on it whole.

The stages gave the following figures.

===================  =========================================================
Stage                Result
===================  =========================================================
scan stitching       10 chains of 753 to 754 flops, one lockup latch each at
                     scan_out; every flop is behind the one root clock gate
clock tree           866 buffers, depth 6, SRAM clocks on the nearest leaf
                     nets; repair after the tree to +1.3 ps setup, +5.4 ps
                     hold, with 457 hold buffers
global route         no overflow, at most 48% use (M3), 488 mm of wire
detailed route       25 iterations, no violation, 51 minutes, 18 GB
final                7,704 um2 of cells, utilization 51.1%, SLVT 20.0% of
                     cells, 58,166 cells without taps and fill
===================  =========================================================

The sign-off run ended as follows.

::

   FAIL  ir     drop/VDD: 2.6991 % (at most 0.3), 18.9 mV at hold7333 (1.323, 170.64)
                drop/VSS: 0.50186 % (at most 0.3), 3.51 mV at place4223 (20.304, 117.45)
   FAIL  rtl    registers: 806 of 7549 registers' next states differ from the RTL:
                u_output.entry[1][0] ... and 801 more
   figures: setup_slack_ns=-0.06541 hold_slack_ns=-0.005435 power_mw=58.966
   SIGNOFF FAIL csc_lane (not signed off): 23 passed; failed: rtl, ir, slack,
                electrical, record

Setup misses by 65.4 ps at SS in func, bist and capture, on 1,535 endpoints.
The sector FIFO of lane_output is a shift register of 8 entries of 339 bits, in
which every entry's load depends on sec_ready and the fill position, so
sec_ready reaches 2,712 flops through about 10 levels and the packer's push
reaches them through about 20. A FIFO with read and write pointers, or a
registered push, removes both paths. The flow's own extracted report read
+49 ps, because the clock arrived 50 ps later at the SRAMs and some registers
after extraction than the tree stage estimated, which also turned hold at FF
from +5.4 ps to -5.4 ps on SRAM write-data pins. A dedicated clock buffer for
each SRAM and a hold repair on extracted parasitics come next.

The static drop of 2.70% on VDD comes from the lane's own M5 and M6 straps
between its M6 supply pins, against a share of 0.3%. Slew is over its limit by
2 ps on 6 pins at SS, since no repair ran after routing. The rtl check pairs
the synthesized registers of the FIFO's first entry with the output registers
and reports the second entry as different. The gate simulations on the
synthesized and final netlists pass, so a naming effect is suspected but not
shown. Every miss is listed in signoff/pending.

Not run: the top's own layout, flat timing across the levels, and the
project's scan shift and four-state simulations.
