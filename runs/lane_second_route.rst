.. ======================================================================
.. lane_second_route.rst : lane grid, sector FIFO and repair margins
.. ======================================================================

==================================================
Runs L7 and L8: lane grid, sector FIFO and margins
==================================================

1 Run L7
========

Run L7 took the lane from synthesis to a routed database with the flow of
commit e2c62c1 except the repair at global route, and with a first version of
the pointer FIFO in lane_output (seven slots written under push_valid, not
committed). Sign-off ran the ir, electrical and slack checks only.

The power grid was changed after run L6, in which the worst drop sat on the
row along the south edge of a staging SRAM's halo. The M5 straps stopped on the
halo's edge, so they missed that row's rail, which was then fed along 30 um of
M2. The straps now stop 1.08 um from the macro and the M5 pitch is 2.7 um
instead of 5.4 um.

::

   drop/VDD pass 0.19657 % (at most 0.3), 1.38 mV at u_stage1.u_macro (82.289, 196.272)
   drop/VSS pass 0.20443 % (at most 0.3), 1.43 mV at u_resid1.u_macro (82.289, 23.088)

Static drop fell from 2.70% (VDD) and 0.50% (VSS) in run L6 to 0.20% on both
rails.

Timing was judged as follows.

===========================  ==============  ==============================
Figure                       Run L6          Run L7
===========================  ==============  ==============================
flow, global route, SS       -               -66.6 ps (push_valid into slots)
flow, extracted, SS          +49 ps          +52.1 ps
sign-off setup, SS           -65.4 ps        -59.1 ps, 1,179 endpoints
sign-off hold                -5.4 ps (FF)    -7.8 ps (SS), scan_in[0] to SI
hold buffers after the tree  457             1,514
slew over 320 ps at SS       6 pins          2 pins (0.343 ns)
===========================  ==============  ==============================

::

   fail setup/func/SS: -0.059059 ns (at least 0), u_packer.fill[0]_reg/QN to u_output.slot[2285]_reg/D;
        1179 of 16146 endpoints miss, by 19.58 ns in all
   fail port_buffers: 15 ports meet logic with no buffer or pad between: clk_en, in_first, in_valid,
        scan_in[0], scan_out[0] and 10 more

The flow's extracted report and sign-off differ by about 110 ps of setup on
the same database in both runs, so the flow's final figure cannot be used to
judge a route. The cause has not been found. The sign-off path runs from the
packer's fill level through the rotator into a FIFO slot, and the fill
register drives 83 loads through one BUFx10 (137 ps at the next AO21). The
port_buffers miss is new in this run: the repair after the tree removed the
input buffers that placement had put on 15 ports.

2 Run L8
========

Run L8 used the RTL of commit 5a149d6 (eight slots written by pointer, the
output register loaded whenever there is space, the row position decoded a
stage early in the packer) and the flow of commit e2c62c1. It stopped at
global route, since no session time was left for detailed routing.

===========================  ==============  ==============================
Figure                       Run L7          Run L8
===========================  ==============  ==============================
after the tree, SS setup     +5.3 ps         +7.1 ps
after the tree, FF hold      +13.8 ps        +13.7 ps
global route, SS setup       -66.6 ps        +5.3 ps (after the repair)
global route, FF hold        +4.6 ps         +12.4 ps
hold buffers                 1,514 (tree)    8 (tree), 444 (global route)
cell area                    14,234 um2      14,414 um2
===========================  ==============  ==============================

The bench passes all twelve runs on this RTL with the same figures as before
(2.00 cycles a tile, 31 cycles of sector latency). Given the 110 ps gap of run
L7, setup at sign-off is expected to miss again by some tens of ps until the
rotator's select fan-out is restructured or the gap is explained.

The picture runs/images/csc_lane_final.png shows the routed lane of this run.
