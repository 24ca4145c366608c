.. ======================================================================
.. top_scan_clock.rst : top scan chains and first clock tree
.. ======================================================================

=========================================
Run T3: top scan chains and clock tree
=========================================

Run T3 took the placed top of run T2 through scan stitching and the clock
tree, with the flow of commit dea3745 and the routed lane of run L6 as the
lanes' views.

Stitching made 40 chains of 1,024 to 1,026 flops, the lane segment counted,
which is 0.19% from the longest. The top has 10,869 scan flops on 56 clock
branches. A lockup latch sits at each scan_out (40) and wherever a chain moves
to another branch (55). The TAP's flops and the first stages of the three
synchronizers are unscanned, 201 flops in all, and no chain ends on a
synchronizer.

The tree stage ended as follows.

=================  ============  ============  ============
Corner             Setup WNS     Setup TNS     Hold worst
=================  ============  ============  ============
SS                 -227.0 ps     -8,255 ps     +7.1 ps
FF                 -81.9 ps      -1,157 ps     +3.6 ps
=================  ============  ============  ============

Register latencies spread from 273 to 668 ps. The tree builder put the four
lanes' clock pins and 57 clock gates on one macro tree, reached at about 100 ps
at the pin (295 ps with the lane's own insertion of about 193 ps), and then
added 93 delay buffers to balance them, which pushed the ordinary registers to
about 630 ps. Three kinds of miss follow from that gap: setup into the clock
gates' enables (405 ps of gating skew at the cache gate), scan_out against its
budget (-210 ps), and hold from the lanes' outputs into top registers, which
took 7,548 hold buffers and 79% utilization.

The next tree keeps the clock gates on the register tree and builds the lanes'
branch to the registers' latency less the lane's insertion. Routing, the GDS
and the whole sign-off run of the top have not been made.

The picture runs/images/csc_cts.png shows the top after this stage.
