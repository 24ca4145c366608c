.. ======================================================================
.. lane_l11.rst : lane run L11 and its sign-off
.. ======================================================================

=======================================
Run L11: lane with word-mapped memories
=======================================

1 Run
=====

Run L11 takes the lane from synthesis to its hand-off views with the
synthesis of commit 1c00b6f (memories mapped word by word, run S1) and the
sec_ready budget of commit 61c7e32, on eight threads, by the make targets of
the lane. The RTL is that of commit fc06db8. A first start on commit 421e425
was stopped at detailed routing when the budget was changed, and the run
began again from placement.

Flat timing of run T7 had missed setup by 22.4 ps at SS on paths from the
top's lane_sec_ready registers through lane 0's sec_ready input into its
sec_data registers. The lane's timing model gave sec_ready one setup value
of 259.1 ps, for an ideal edge, while the flat path needed 312.9 ps. The top
drove the pin with a 70 ps slew and took 311 ps from the lane's mean
register arrival, against a budget of 300 ps. The lane alone, timed with
those slews, read -5.8 ps. The budget is now 360 ps
(constraints/csc_lane/interface.tcl, specification section 8.3).

2 Stages
========

The stage times are given in the following table.

======================  ==========  ==============================================
Stage                   Time (min)  Result
======================  ==========  ==============================================
synthesis               0.7         57,739 cells (sign-off's count)
placement to global     10          overflow 0, setup +5.4 ps at SS
route
detailed routing        53          23 passes, 0 markers, peak 19.8 GB
ECO                     2           28 port buffers, 9 nets split by 30 buffers,
                                    2 hold buffers
ECO routing             47          27 passes, 0 markers
final stage and views   5           setup +13.3 ps at SS, hold +10.6 ps at FF
======================  ==========  ==============================================

The ECO buffered the sec_ready port among others, and the model's setup at
sec_ready fell from 259.1 ps (run L10) to 167.6 ps at SS.

3 Sign-off
==========

The whole sign-off run (signoff run signoff/csc_lane.toml --record, five
jobs) first read SIGNOFF FAIL with 26 checks passing, because the rtl check
found nothing under the pending row csc_lane:rtl, which the run had closed.
With the row removed (commit 2fa87e9), the run read as
follows.

::

   SIGNOFF PASS csc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
       faults, record
   PASS  rtl          6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  electrical   25 of 25 items passed
   PASS  clocks       20 of 20 items passed
   figures: synth_cells=57739 cell_area_um2=8148.6 wire_length_um=4.1019e+05 power_mw=59.481
            setup_slack_ns=0.0079 hold_slack_ns=0.01057

The figures against run L10 are given in the following table.

===========================  ==============  ==============
Figure                       Run L10         Run L11
===========================  ==============  ==============
verdict                      SIGNOFF OPEN    SIGNOFF PASS
rtl check                    128 differ      passes
synthesized cells            56,430          57,739
cell area (um2)              8,122.5         8,148.6
setup at SS (ps)             +6.8            +7.9
hold at FF (ps)              +10.5           +10.6
routed wire (um)             404,062         410,194
power (mW)                   59.90           59.48
===========================  ==============  ==============

4 Own checks
============

::

   CHECK chain_balance PASS 10 chains, 787 to 788 flops, chain 9 0.13% below the longest (limit 2.0%)
   CHECK scan_wiring PASS 0.63%: 2588 um on 1525 scan-only nets of 410749 um of signal wire
   CHECK utilization PASS 53.8%: 8223 um2 of cells in 15296 um2 ... -0.2 points from the target
   CHECK idle_power PASS 0.57%: idle 0.18 mW of 32.13 mW at full load (limit 15%)
   CHECK peak_power PASS workload 48.13 mW, all-macro BIST 42.35 mW, ratio 0.880
   CHECK clock_slew N/A not applicable: no clock slew limit in the SDC
   SCAN SHIFT PASS: lane, 10 chains as build/csc_lane/reports/scan_chains.txt gives them

The SLVT share was not measured on this run alone, since that check counts
both levels together.

A probe of flat timing with run T7's top (built and balanced on run L10)
and run L11's lane read -13.4 ps at SS in func mode on 35 endpoints, none
of them sec_data registers: the worst are top registers that the top's tree
had balanced to run L10's lane. It is no run of record. Flat timing of
record needs a top run on run L11.

5 Open
======

- A top run on run L11's views, and flat timing on both.
