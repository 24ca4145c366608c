.. ======================================================================
.. top_t5.rst : top run T5, the trimmed tree, full routing, sign-off
.. ======================================================================

==========================================================
Run T5: trimmed clock branches, full routing, sign-off
==========================================================

1 Run
=====

Run T5 took the placed top of run T2 (the database of run T4 before scan
stitching) through scan stitching, the clock tree, global and detailed
routing, the final stage, the GDS and the views, with the flow of commits
f2e6386 to 830e78c and the lane of run L10 (its final views for the tree and
for sign-off). Detailed routing ran without a cap on its passes, on twelve
threads. The stage order and the commands are those of flow/top.mk.

2 Causes read in run T4
=======================

Run T4's sign-off (runs/top_route.rst) failed setup by 96 ps at SS on the
tile inputs into the channel entry gates' enables, and by 213 ps at every
scan_out in the functional modes. Its paths gave three causes.

- The free registers, on their own tree below a chain of delay buffers,
  reached their clock 60 to 75 ps after the gated registers (585 against
  510 ps at SS once routed). The tree stage meant to take buffers out of
  that chain, but walked down from the port net and never found it, so the
  chain stayed whole. The input ports then took hold buffers for the late
  free registers: three on tile0_valid, 125 ps at SS, on the path into
  the entry gate's enable.
- A clock gate checks its enable at its own clock pin, which stands ahead
  of the gated tree (192 ps ahead of the registers at SS for the channel 0
  entry gates), and the ICG's setup is 60 to 85 ps. The 400 ps input budget
  leaves such an enable little of the cycle.
- scan_out leaves from a latch that opens at the falling edge, so in a
  functional mode, with the budget of 40% of the cycle, it had half a cycle
  less the budget, which no layout meets.

3 Changes
=========

============================================  ==========================================
Change                                        Where
============================================  ==========================================
the chain above the free registers walked     flow/top/trim.tcl (f2e6386)
up from its root buffer; the trim repeated
after repair_design, whose wire buffers
had moved the free registers again
an AND gate of the end latch and scan_en      flow/top/scan_stitch.py (f2e6386)
before each scan_out, so that scan_out is
low in every mode with scan_en low, as the
RTL ties it
paths within 10 ps at SS moved to SLVT on     flow/top/final.tcl (f2e6386, 830e78c)
the routed SPEF, as in the lane
the routed SPEF written in a stage of its     flow/top/route_extract.tcl (830e78c)
own (see section 6)
the lane's FIFO assertion checked once a      rtl/lane/lane_output.sv (f2e6386)
reset has been seen (simulation only)
crossing entries of the top                   signoff/csc.toml (830e78c)
============================================  ==========================================

A trim at global route as well stopped the incremental router twice with
EST-0104 (buffers made in the database after the routed estimate); the
stage now reports the branches there without change (1c21267).

4 Clock tree and global route
=============================

::

   trim cts: register mean 484.2 ps
   branch root                                  549.7 ps, -3 buffers
   trim cts_repair: register mean 496.9 ps
   branch root                                  493.2 ps, +0 buffers
   slow  registers  499.4 ps, lane pins  255.8 + insertion  247.0 =  502.8 ps
   fast  registers  311.1 ps, lane pins  166.8 + insertion  152.1 =  318.8 ps
   branches grt: register mean 512.2 ps, free registers 507.9 ps, 56 branches from 496.0 to 540.7 ps

===================================  ==============  ==============
Figure (flow's mode, all modes at    Run T4          Run T5
888.8 ps)
===================================  ==============  ==============
register latency at SS after tree    277 to 647 ps   278 to 576 ps
hold buffers after the tree          7,468           5,186
setup after the tree, SS             -227.5 ps       -134.8 ps
hold after the tree, FF              +6.7 ps         +7.4 ps
hold buffers at global route         1,148           808
setup at global route, SS            -254.6 ps       -147.9 ps
global route overflow                0               0
===================================  ==============  ==============

At global route, in func mode alone, 11 endpoints missed setup at SS, the
worst the channel 0 entry gates (-57.7 ps): tile0_valid reached the gate's
enable through one hold buffer (93 ps) and a NOR2 whose 11 fF enable wire
had 69 ps of slew, and the gate's clock pin stood 192 ps ahead of the
registers' mean.

5 Detailed routing
==================

Detailed routing ran 64 passes in 83 minutes on twelve threads (peak 23.4
GB) and stopped with 5 markers (4 shorts and one metal spacing).

::

   [INFO DRT-0199]   Number of violations = 28606.   (pass 0)
   [INFO DRT-0199]   Number of violations = 5620.
   [INFO DRT-0199]   Number of violations = 4598.
   [INFO DRT-0199]   Number of violations = 234.
   [INFO DRT-0199]   Number of violations = 18.
   ...
   [INFO DRT-0199]   Number of violations = 5.       (pass 63)

6 Final stage
=============

The final stage moved 960 cells on paths within 10 ps at SS to SLVT and
reports func mode from the extracted routing.

::

   final: 960 cells moved to SLVT
   slow  max  worst    -89.53  total     -380.69
   slow  min  worst     -1.65  total       -4.49
   fast  max  worst    101.84  total        0.00
   fast  min  worst    -18.40  total     -157.89

The first final stage extracted before it wrote its database, and
extraction drops the router's patches: its GDS lacked 9 M2 wires (sign-off
lvs) and broke V1.M2.EN.2 37,755 times (sign-off drc). The routed SPEF now
comes from a stage of its own (route_extract.tcl), and the final stage was
run again with the same cell changes and figures. The setup misses are the
channel entry gates' enables (9 of 12, worst -89.5 ps) and one lane
sec_ready register (-0.8 ps); the hold misses at FF are inputs into
registers clocked after the registers' mean (md_rsp_data into
u_cache.rsp_data, -18.4 ps in the flow's report).

7 Sign-off
==========

The whole sign-off run of the top (signoff run signoff/csc.toml --record on
run T5's build, with the lane of run L10) read as follows, in the order in
which its checks ended.

::

   PASS  lock, size, structure, design, bench, coverage, equiv, placement
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    14 of 14 items passed
         note: listed with a reason, and not verified: other/result_addr[*]_reg, other/rst_n, other/trst_n
   PASS  power        4 of 4 items passed
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VSS to tile0_data[103] to tile1_data[4] to tile2_data[176]
   PASS  rtl          6 of 6 items passed
   PASS  grid, parasitics, corners, mutants, macros, exceptions, constrained, sdc
   FAIL  electrical   15 of 31 items passed
         fail slew/func/SS: 110 pins over; worst u_steer.g_channel[3].buffer_data_reg[440]_reg/D 0.4128 ns (at most 0.32)
   FAIL  slack        96 of 105 items passed
         fail setup/func/SS: -0.11218 ns (at least 0), tile0_valid to
              u_steer.g_channel[0].g_entry[0].u_entry_gate.u_icg/ENA; 26 of 23835 endpoints miss
         fail hold/func/FF: -0.003249 ns (at least 0), md_rsp_data[40] to u_cache.rsp_data[40]_reg/D;
              1 of 23831 endpoints miss
         fail hold/shift/FF: -0.005036 ns (at least 0), cache_bist_select_reg/QN to
              u_cache.u_tag.u_macro/ce_in; 8 of 23826 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.934 % (at most 2.1), 20.5 mV at u_lane0 (50.112, 111.867)
         fail drop/VSS: 2.7816 % (at most 2.1), 19.5 mV at u_lane2 (235.008, 111.483)
   FAIL  drc          3 of 4 items passed
         fail rule/M7.AUX.3: 2 of 'M7 may not bend' at (108.99, 0.20) in csc, (109.02, 0.20) in csc
   FAIL  clocks       23 of 40 items passed
         fail port_skew/func/SS/clk: 0.052185 ns (at most 0.04444),
              u_steer.g_channel[1].buffer_data_reg[154]_reg/CLK at 0.5517, mean 0.4996; 426 of 4111 port registers over
         fail slew/func/TT: 154.27 ps (at most 60), u_tap.dr_shift_reg[144]_reg/CLK; 61 of 11165 pins over

::

   FAIL  routing      4 of 7 items passed, 4301 s
         fail shorts: 4 shorts: VSS to tile0_data[103] on M7 at 109.008 0.212 um, VSS to tile1_data[4]
              on M7 at 130.640 0.212 um, VSS to tile2_data[176] on M7 at 152.144 0.224 um, VSS to
              tile2_data[204] on M7 at 163.268 0.256 um
         fail rules/Metal_Spacing/M7: 1: VSS and tile2_data[189] at 152.492 0.185 um
   FAIL  levels       0 of 1 items passed
         fail csc_lane: build/signoff/csc_lane/report.json says OPEN, but changed since: rtl/lane/lane_output.sv
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL csc (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks,
         electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=301.34 setup_slack_ns=-0.11218 hold_slack_ns=-0.005036 ...

The shorts and the M7 bends lie where tile data pins on M7 at the south
edge meet a VSS strap of the top's M7 grid: the pin placer does not keep
the pins off the straps. The levels check needs the lane's whole run
again on the RTL with the changed (simulation-only) assertion. The figures
are in runs/signoff.csv (--record).

Against run T4, rtl, equiv, structure, crossings, power and the final gatesim
now read the netlist and pass; scan_out no longer misses in any mode; lvs
went from 328 shorts to 1 and drc from 12 failing rules to 2 markers. The
first sign-off run of T5, on the first final stage's GDS (section 6), had
also listed 221 crossings without an entry, which signoff/csc.toml now
lists.


8 Own checks, simulations and flat timing
=========================================

::

   CHECK chain_balance PASS 40 chains, 1058 to 1060 flops, chain 29 0.19% below the longest (limit 2.0%)
   CHECK scan_wiring PASS 3.16%: 33447 um on 2909 scan-only nets of 1058608 um of signal wire (limit 5.0% ...)
   CHECK slvt_share PASS lane 18.83%, top 11.00%, block 17.24% (limit 25% of the cells at each level and in all)
   CHECK channel PASS 8.640 um widest, between u_lane2 and u_lane3, 2 channels (limit 12 um)
   CHECK clock_slew N/A not applicable: no clock slew limit in the SDC
   SCAN SHIFT PASS: 40 chains, 1380 cycles shifted
   SCAN SHIFT PASS: top, 40 chains as .../csc/reports/scan_chains.txt gives them
   scan-shift-top rejects top_open.v
   scan-shift-top rejects top_gate.v

Flat timing (make -f scripts/flat.mk flat-timing) on the top's final
netlist and SPEF with the lane of run L10 in all four places:

::

   FLAT func    slow setup WNS  -101.7 TNS  -998.8  hold worst   9.0  failing 59  FAIL
   FLAT bist    slow setup WNS  -101.7 TNS  -998.8  hold worst   9.0  failing 59  FAIL
   FLAT shift   slow setup WNS     0.0 TNS     0.0  hold worst  32.9  failing  0  pass
   FLAT capture slow setup WNS  -108.1 TNS  -651.6  hold worst  14.2  failing 25  FAIL
   FLAT tap     slow setup WNS  -101.7 TNS  -998.8  hold worst   9.0  failing 59  FAIL
   FLAT func    fast setup WNS     0.0 TNS     0.0  hold worst  -8.1  failing  8  FAIL
   FLAT shift   fast setup WNS     0.0 TNS     0.0  hold worst   2.1  failing  0  pass
   FLAT capture fast setup WNS     0.0 TNS     0.0  hold worst   2.1  failing  0  pass
   FLAT tap     fast setup WNS     0.0 TNS     0.0  hold worst  -8.1  failing 15  FAIL

The hold misses at FF are md_rsp_data into u_cache.rsp_data (-8.1 ps) and
the lanes' BIST fail addresses into u_bist.lane_fail_addr_reg (-2.1 ps).
Flat timing ran on the views of the first final stage, whose netlist and
cell changes the second one repeated.

9 Open
======

- Setup at the channel entry gates' enables. The remedies are a gate
  placed by the port with a shallower gated tree (clones of the gate, each
  driving one leaf buffer), a stronger driver and buffer on the enable wire,
  or, in the RTL, an enable that does not depend on the port's valid in the
  same cycle. None was made in this run.
- Hold at the inputs into late registers and at the lane BIST addresses: a
  scripted ECO on the routed database (hold buffers at the load pins).
- The tile data pins on M7 over a VSS strap (4 shorts, a spacing error, 2
  bends): the pin stage must keep M7 pins off the straps. The slew misses,
  the clock port skew, the TCK tree's slew and the IR drop (section 7).
- The lane's whole sign-off run again, for the levels check.
