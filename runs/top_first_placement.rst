.. ======================================================================
.. top_first_placement.rst : first top placement and the port paths
.. ======================================================================

=======================================
Runs T1 and T2: top placement timing
=======================================

Run T1 placed the top (commit 21b8d1e, lanes timed by the placed lane's
Liberty model) on the die of 285.12 x 457.92 um. Its worst paths started at
the tile ports, as the report lines show.

::

   tile1_index -> lane_in_line[*]_reg        slack -388.5 (VIOLATED)
   tile3_index -> lane_in_base[*]_reg        slack -354   (VIOLATED)
   tile3_cfg   -> tile3_ready_reg            slack -196   (VIOLATED)
   tile1_cfg   -> u_clock_reset.lane_hold    slack -195   (VIOLATED)
   492 of 496 failing endpoints start at tileN_index, tileN_cfg or tileN_valid

The tile ports have a 400 ps input budget, and about 190 ps of it goes in wire
and buffers from the south pins. The 32-bit and 36-bit adders of the tile base
and metadata line, and the control decode into the ready and clock-enable
flops, sat behind the ports. The steering now registers every tile port first
(the beat straight into a gated buffer entry, the controls and the index into
flops), computes the bases one cycle later and keeps tileN_ready to a selection
among values prepared from flops plus the flush decode of the incoming beat.
The write arbiter drives sec_ready from one flop a lane with a one-hot round
robin, and the BIST engine registers the lane results and its idle condition.
The sector latency grows from 30 to 31 cycles.

Run T2 (commit 9c35ed6, with the cache's ownership bit) placed the
same floorplan again. The results are compared in the following table (SS,
func, ideal clocks, derates and uncertainty in).

============================  ==========  ==========
Figure                        T1          T2
============================  ==========  ==========
synthesized cells             45,301      51,236
worst setup slack             -388.5 ps   -14.8 ps
total negative slack          -65.3 ns    -60.5 ps
worst hold slack              +22.9 ps    +10.3 ps
placed cell area              8,223 um2   8,949 um2
============================  ==========  ==========

The worst path of T2 runs from the BIST fail flags to the TAP's shift
register, a crossing into TCK bounded by its maximum delay. The top is within
5% of the period. Its cell count is over the specification's estimate of
17,000 and its ceiling of 34,000 (the cache alone maps to 21,700 cells), but
within the 1.5 times that the sign-off size check allows (47,566 logic cells
without buffers and ties against 51,000). It is listed in signoff/pending.
