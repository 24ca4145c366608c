.. ======================================================================
.. lane_eco_route.rst : extraction, routed-lane ECO and the final lane
.. ======================================================================

===========================================================
Runs L8 and L9: extraction, routed-lane ECO and final lane
===========================================================

1 Extraction
============

Runs L6 and L7 read setup about 110 ps better in the flow's extracted report
than in sign-off, on the same database. The two figures were compared on the
routed lane of run L7 in one OpenROAD session each, with the same Liberty and
the func SDC.

===================================================  ==============
Parasitics                                           Setup at SS
===================================================  ==============
extract_parasitics, kept in memory (flow until now)  +52.1 ps
extract_parasitics with the kit's cut resistance,    -59.1 ps
written with write_spef and read back
the sign-off run's own SPEF                          -59.1 ps
===================================================  ==============

The parasitics that extract_parasitics leaves in memory reach the timer
without their coupling capacitance, so every net looked two to four times
lighter (1.8 fF against 8.4 fF on one AO21 output of the worst path). The
flow now extracts with the kit's cut resistance, writes the SPEF and reads it
back (flow/extract.tcl) in the final report, in the lane's and top's views and
in the ECO stage. Its figure then equals sign-off's to 0.01 ps.

2 Run L8
========

Run L8 is the RTL of commit 5a149d6 with the flow of commit e2c62c1 up to
detailed routing, which took 48 minutes on 8 threads (24 iterations, no
violations, 403,800 um of wire). Read from the written SPEF, the routed lane
was 34 ps short at SS.

::

   worst slack max -33.85
   worst slack min 6.07

Of the 317 failing endpoints, 214 were reached from the packer's fill level
(u_packer.fill[*] to u_output.slot[*]) and 30 from it into sec_data. The
worst path shows the cause.

::

   96   81.6   23.6   52.2  510.5 v place6631/Y (BUFx24_ASAP7_75t_L)
    1    1.3   90.3  153.5  664.0 ^ _060992_/Y (NAND2x1_ASAP7_75t_SL)

The fill level reaches 96 loads spread over the lane from one buffer, and
the far loads see 150 ps of wire. The lane has 905 such nets of more than 24
loads (the rotator's and the FIFO's selects), which repair after the tree had
buffered for slew only. The clock adds 49 ps against the path (launch 283 ps,
capture 234 ps).

2.1 ECO stage
-------------

The ECO stage (flow/eco.tcl, then flow/eco_route.tcl) works on the routed
database with the written SPEF. It gives every port but the clock a buffer,
splits each net of more than 32 loads on a failing path into four groups by
place with a BUFx6f at each group's centre, repairs slew, setup (without
removing buffers) and hold with a 10 ps margin, and places only the new and
changed cells. It reads as follows on run L8.

::

   eco: port buffers added at 27 ports: {bist_fail[0]} ... clk_en in_first in_valid scan_en
        {scan_out[0]} ... {scan_out[9]} sec_ready
   eco: 6 nets over 32 loads on failing paths split with 20 buffers
   [INFO RSZ-0051] Resized 27 instances: 4 up, 0 up match, 0 down, 23 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: 83 cells new, resized or moved; 109 routed nets taken up

Routing only the nets that the ECO took up, among the old wires, crashed the
router twice with a segmentation fault at 23 GB (once in the session of the
edits, once alone). The stage therefore takes up every signal wire and routes
again on the guides, which took 51 minutes and ended with no violations.

2.2 Result
----------

The flow's final report, from the written SPEF, reads as follows.

::

   slow  max  worst      1.91  total        0.00
   slow  min  worst     33.81  total        0.00
   fast  max  worst     94.51  total        0.00
   fast  min  worst     10.84  total        0.00

===========================  ==============  ==============  ==============
Figure                       Global route    Routed          After the ECO
===========================  ==============  ==============  ==============
setup at SS                  +5.3 ps         -33.9 ps        +1.9 ps
hold (worst corner)          +12.4 ps        +6.1 ps         +10.8 ps (FF)
design area                  14,414 um2      -               14,421 um2
===========================  ==============  ==============  ==============

The worst setup paths now end on the input descriptors (descriptors[100]
+7.3 ps from in_valid). The whole sign-off run of this lane is given in
section 4.

3 Run L9
========

Run L9 tried to prevent the wide nets at placement, with set_max_fanout 24
ahead of repair_design. The repair chained BUFx2 buffers in series (1,508
buffers on 904 nets), and the placed lane read -287.9 ps at SS against
+24.8 ps without the limit.

::

   fanout7578/Y (BUFx2)  15 loads   63.3 ps
   fanout7577/Y (BUFx2)  24 loads   98.3 ps
   fanout7576/Y (BUFx2)  24 loads  100.1 ps

The run was stopped after placement and the limit was not kept. The split in
the ECO stage replaced it.

4 Sign-off of runs L8 and L10
=============================

The whole sign-off run of run L8 (after the ECO) failed one setup endpoint
by 2.3 ps at SS, in func, bist and capture, and passed every other check of
the layout, electrical included.

::

   fail setup/func/SS: -0.002347 ns (at least 0), in_valid to descriptors[100]_reg/D;
        1 of 16824 endpoints miss, by 0.002347 ns in all

The flow's own report put that endpoint at +7.3 ps. Sign-off drives the port
with its own buffer and load, which cost 9.6 ps here. Run L10 therefore moves
every cell of a path within 10 ps at SS to its SLVT twin in the final stage,
which the kit's common layout of the three flavours allows without any new
wire. That moved 497 cells in one pass, and the flow then read +10.3 ps setup
at SS and +10.5 ps hold at FF.

The whole sign-off run of run L10 ended as follows.

::

   PASS  slack        72 of 72 items passed, 893 s
   PASS  electrical   25 of 25 items passed, 888 s
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1108 s
   OPEN  rtl          5 of 6 items passed, 1204 s
   figures: ... power_mw=59.897 period_ns=0.8888 setup_slack_ns=0.006824 hold_slack_ns=0.010498
   SIGNOFF OPEN csc_lane (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults, record

==========================  ==============  ==============
Figure                      Run L8          Run L10
==========================  ==============  ==============
setup at SS (sign-off)      -2.3 ps         +6.8 ps
hold (sign-off)             +10.8 ps        +10.5 ps
power (sign-off, TT)        59.88 mW        59.90 mW
SLVT share of cells         18.52%          18.83%
checks passed               24              26
==========================  ==============  ==============

The one open item is the rtl check, which reports 128 registers of
u_predictor.prediction[1] as differing from the RTL and 96 of residual as
unmatched, while the netlist holds prediction[0][32] to [63] with no partner.
The synthesized names of the predictor's unpacked arrays are suspected,
since gatesim (the bench on the netlist) and equiv pass on the same netlist.
It stands in the pending list.

The project's own checks on run L8 read as follows. On run L10 the SLVT
share is 18.83% of the lane's cells (17.47% of the block with the placed top).

::

   CHECK chain_balance PASS 10 chains, 787 to 788 flops, chain 9 0.13% below the longest
   CHECK scan_wiring PASS 0.63%: 2552 um on 1504 scan-only nets of 404600 um of signal wire
   CHECK utilization PASS 53.6%: 8197 um2 of cells in 15296 um2 ... (limit 70%, target 54%)
   CHECK slvt_share PASS lane 18.52%, top 11.26%, block 17.22% (limit 25% ...)

The picture runs/images/csc_lane_final.png shows the lane of run L10.
