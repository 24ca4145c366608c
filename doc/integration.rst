.. ======================================================================
.. integration.rst : integration notes of csc for the chip
.. ======================================================================

===============================
Marbach-CSC integration notes
===============================

1 Design
========

csc is one hard block in ASAP7, signed off at 1.125 GHz (888.8 ps) at SS,
0.63 V, 100 C. It contains four copies of the hardened lane csc_lane (u_lane0
to u_lane3) around a spine with the steering, the write arbiter, the metadata
cache and its three SRAMs, the TAP, the top BIST engine and the clock and
reset logic. The chip places csc only. The lane's views are delivered as well,
because the top's netlist holds the lanes as instances of csc_lane, so every
analysis of csc reads the lane either as its timing model or as its own
netlist and parasitics.

Sections of the specification are cited as Marbach-CSC specification,
section N. Layout figures are not repeated here. They stand in two generated
documents, the Marbach-CSC pin map and the Marbach-CSC scan chain map, which
are written again from every new layout. The few layout figures below are
marked with the run that they come from.

2 Views
=======

2.1 Files
---------

The hand-off holds the same set of views for each level (csc and csc_lane),
as listed in the following table, where LEVEL stands for the level's name.

=========================================  ==============================================================
File                                       Content
=========================================  ==============================================================
build/handoff/LEVEL/LEVEL.gds              layout with fill; the csc GDS contains the four lanes
build/handoff/LEVEL/LEVEL.lef              abstract: outline, pins, obstructions, supply pins
build/handoff/LEVEL/LEVEL_slow.lib         timing model at SS, 0.63 V, 100 C
build/handoff/LEVEL/LEVEL_typical.lib      timing model at TT, 0.70 V, 25 C
build/handoff/LEVEL/LEVEL_fast.lib         timing model at FF, 0.77 V, 0 C
build/handoff/LEVEL/LEVEL.v                netlist with fill, tap and other physical cells, for LVS
build/handoff/LEVEL/LEVEL_logic.v          netlist without physical cells, for timing and simulation
build/handoff/LEVEL/LEVEL_slow.spef        parasitics for the SS corner
build/handoff/LEVEL/LEVEL_typical.spef     parasitics for the TT corner
build/handoff/LEVEL/LEVEL_fast.spef        parasitics for the FF corner
build/handoff/LEVEL/LEVEL_MODE.sdc         constraints of each mode (section 4.3)
=========================================  ==============================================================

The abstract and the three timing models of each level are also committed
beside the sources, in views/LEVEL/, with views/manifest.rst, which lists
every view of the release build with its size, checksum and commit. The
sign-off runs compare the committed abstract and models with those of the
build that they judge.

The kit has one extraction rule set for all corners, so the three SPEF files
of a level carry the same resistance and capacitance. They are delivered per
corner so that a corner always reads its own file.

2.2 Corners
-----------

Each corner is read for the checks listed in the following table, in every
mode of section 4.3.

======  ==================  ===================  ================================================
Corner  Liberty             SPEF                 Checks
======  ==================  ===================  ================================================
SS      LEVEL_slow.lib      LEVEL_slow.spef      setup, max transition and max capacitance
TT      LEVEL_typical.lib   LEVEL_typical.spef   power, static IR drop and clock pin slew
FF      LEVEL_fast.lib      LEVEL_fast.spef      hold
======  ==================  ===================  ================================================

The lanes are read at the same corner as the top, in one of two ways. The
model reads csc_lane_CORNER.lib for each lane. Flat timing reads csc_lane.v
and csc_lane_CORNER.spef inside each lane instance, and so also sees the slew
at the far end of the top's nets from the lane outputs. The block was signed
off with the models, and in run T12 the project's flat timing passes every
mode at SS and FF as well. The SRAMs are read through
their one typical Liberty at every corner (section 9).

3 Pins
======

The pins are placed as the Marbach-CSC specification, section 12.7, describes.
The tile channels enter on the south edge, the write and metadata channels
leave on the north edge, and the test ports, tck, clk and rst_n enter on the
west edge. Signal pins are on M5 and M7 on the south and north edges and on
M4 and M6 on the west edge, and none lies on the east edge. The edge, layer
and span of every port group, the lane placements, the supply pins and the
bump map are tabled in the Marbach-CSC pin map. The ports and their protocols
are given in the Marbach-CSC interface, sections 2 and 3.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed in the following table.

=====  ======================================  ===============================  ==================
Clock  Period                                  Use                              Relation
=====  ======================================  ===============================  ==================
clk    888.8 ps (1.125 GHz), 5.0 ns in shift   core, scan shift and capture     asynchronous to tck
tck    20 ns (50 MHz)                          TAP and BIST access              asynchronous to clk
=====  ======================================  ===============================  ==================

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty, and cells and
nets are derated by 5% early and late. The clk pin feeds a trunk to the die
centre, from which the four lanes and the cache branch are about equally far.
Each lane and the cache branch is gated at its root (the Marbach-CSC
specification, section 9.2), so the clock load seen at clk changes with the
traffic.

4.2 Resets
----------

rst_n is asynchronous at the port and synchronized inside by two flops. No
ASAP7 scan flop has an asynchronous reset, so the core is reset synchronously
from the synchronizer. trst_n resets the TAP asynchronously. The minimum
lengths and the effect of each reset asserted alone are given in the
following table (the Marbach-CSC specification, section 9.3).

======  ===============  ===========================================================================
Reset   Minimum length   Effect
======  ===============  ===========================================================================
rst_n   8 clk cycles     every core register: lanes, FIFOs and code queue empty, bases zero, open
                         lines dropped, cache initialised, a BIST run aborted and its results
                         cleared; the TAP keeps its state
trst_n  1 tck period     TAP to Test-Logic-Reset, IR to IDCODE, BIST_CTRL to zero; the core keeps
                         its state and a BIST run in progress completes
======  ===============  ===========================================================================

From the 4th rising clk edge that samples rst_n low until the cache is initialised,
no channel accepts a transfer (tileN_ready, md_rsp_ready, wrN_valid and
md_req_valid are low). Transfers not accepted before the reset are lost. The
memory side of the metadata channel is reset with rst_n, so a fill accepted
before the reset is never answered after it. In test_mode the synchronizer is
bypassed, so that scan controls the core reset.

4.3 Modes
---------

The block is signed off in five modes, as listed in the following table.
tck is defined in every mode. The lane has the first four.

=======  ==========  =========  =======  ===================================================
Mode     clk         test_mode  scan_en  Timed paths
=======  ==========  =========  =======  ===================================================
func     888.8 ps    0          0        the function, SRAM collars in functional position
bist     888.8 ps    0          0        BIST engines to the SRAMs, collars in BIST position
shift    5.0 ns      1          free     scan shift through the lockup latches, and scan_en
                                         to every SE pin and clock gate test enable
capture  888.8 ps    1          0        at-speed capture
tap      888.8 ps    0          0        TAP ports, the tck domain and its crossings to clk
=======  ==========  =========  =======  ===================================================

5 Port budgets
==============

5.1 Top ports
-------------

A budget is the part of the cycle that the chip takes outside the port. It is
counted from the mean clock arrival at the block's registers, so the chip's
side of a path ends or starts at that arrival. The budgets of the top are
listed in the following table. Every minimum delay is 0 ps, each input is
driven by a BUFx4_ASAP7_75t_R and each output carries 10 fF.

===============================================  ============  =========================================
Ports                                            Budget        Note
===============================================  ============  =========================================
tileN_valid, tileN_data, tileN_cfg,              400 ps        tileN_ready carries the channel's budget
tileN_index, tileN_ready
wrN_valid, wrN_data, wrN_addr, wrN_ready         355 ps
md_req_*, md_rsp_*                               445 ps
scan_in, scan_out, scan_en, test_mode            40% of clk    2.0 ns in shift
tms, tdi, tdo                                    8 ns of tck   tdo is driven on the falling edge of tck
rst_n                                            888.8 ps      a maximum delay from the port, no hold
trst_n                                           5 ns          a maximum delay from the port, no hold
every functional port in shift                   40% of clk    2.0 ns
===============================================  ============  =========================================

The crossings between clk and tck (the BIST start bit, launched with the
mask on the falling edge of tck, and the done bit) pass through synchronizers and are bounded to one clk cycle (888.8 ps) without
hold. The project's constraints compute each budget from the mean arrival
through a procedure of the sign-off tool, so the hand-off SDC of each mode
must state the budgets as plain delays (section 10).

5.2 Lane ports
--------------

The lane's port budgets (the Marbach-CSC specification, section 8.3) lie
inside csc and are met there. They matter to the chip only when the lanes
are read through their model. The lane model gives each input's setup and
hold as a table over the input's transition (0, 40, 80, 160 and 320 ps). Its
limits are listed in the following table.

=====================  ===========================================================================
Limit                  Rule
=====================  ===========================================================================
input max_transition   300 ps on every input (the kit's 320 ps less 20 ps for the wire inside)
output                 the load at which the model's output transition reaches 160 ps, held to
max_capacitance        the pin's own wire capacitance plus 20 ps over the resistance from the
                       output's driver to its pin inside the lane
=====================  ===========================================================================

The output limits follow the lane's layout. In the lane views of run L12 they
lie between 18.3 and 78.9 fF at SS. The top's ECO rounds put a buffer at
every lane output whose load passes its limit less 20%. The placement-time
lane views of the flow carry neither table nor output limits and are not part
of the hand-off.

6 Supply
========

The block has one supply (VDD and VSS, 0.63 V at the SS corner). It is fed
through bumps with VDD and VSS alternating and VDD in the south-west corner. Each bump feeds the M9 straps under its pad, M9
feeds M8, and M7 straps over the whole die meet the lanes' M6 straps, which
are the lanes' supply pins (the Marbach-CSC specification, section 13.1). The
bump map and the supply pins on the outline are tabled in the Marbach-CSC pin
map. Signals use M1 to M7, so M8 and M9 belong to the supply.

The supply figures are given in the following table.

============================================  ===============================  ====================
Figure                                        Value                            Source
============================================  ===============================  ====================
peak case                                     the 2:1 workload; all-macro      project's peak power
                                              BIST draws 0.829 of it           check, run T12
power at peak (TT, workload)                  301.8 mW, each lane 59.48 mW     sign-off power, run T12
current per rail at peak                      479 mA at 0.63 V (431 mA at      from the power above
                                              TT's 0.70 V)
static drop limit, lane share                 0.3% (2.1 mV), lane M6 pins to   specification, 13.3
                                              its cells and macros
static drop limit, top share                  2.1% (14.7 mV), bumps to the     specification, 13.3
                                              lane pins and the spine's cells
static drop, lane                             0.205% (1.43 mV)                 sign-off IR, run L11
static drop, top                              1.955% (13.7 mV)                 sign-off IR, run T12
============================================  ===============================  ====================

Every drop share and figure is of TT's 0.70 V at the workload's power at TT,
which is what sign-off's ir check measures. The two shares add to 2.4% at
peak (16.8 mV), which is 3% (21.0 mV) at 1.25 times peak. They
run from the bump pads inward, so any drop of the chip's package and supply
up to the pads counts outside them. Every SRAM power figure is an
estimate (section 9).

7 Scan
======

Full scan uses 40 chains between scan_in[i] and scan_out[i]. Chain i runs
through chain segment i mod 10 of lane i div 10 and then through a top
segment, with a lockup latch at the end of the lane segment, wherever the
top segment moves to another clock branch and in front of scan_out[i]. Every
scan flop takes the previous flop's inverted output, so each chain inverts
at every flop. The lengths of the chains, their segments, every lockup latch
and the clock branches that it joins are tabled in the Marbach-CSC scan chain
map. The lockup latches are not scan cells and add no shift cycle.

The test sequence is as follows.

==========  =========  =======  ==============================================================
Step        test_mode  scan_en  clk
==========  =========  =======  ==============================================================
shift       1          1        5.0 ns (200 MHz), as many cycles as the longest chain
capture     1          0        888.8 ps, at-speed
==========  =========  =======  ==============================================================

scan_en is timed in shift mode from its 2.0 ns budget to every SE pin and
clock gate test enable within one shift period. It must fall within 2.0 ns
of the last shift edge, and the first capture pulse may come one shift period
(5.0 ns) after that edge, so no dead cycle is needed beyond that period. In
the same way it must rise within 2.0 ns of the last capture pulse, one shift
period ahead of the first shift edge.

scan_en is the test enable of every clock gate, and test_mode opens the
lanes' and the cache's clock enables, so every scanned flop is clocked in
both steps. scan_out[i] follows the chain's end latch only while scan_en is
high and is low otherwise. The end latch is open while clk is low, so
scan_out[i] changes after the falling edge and is sampled at the next rising
edge. The TCK-domain flops and the first stages of the synchronizers are not
scanned.

8 Memory BIST through the TAP
=============================

All 19 SRAMs are tested by March C- engines, one in each lane and one at the
top, at core clock (the Marbach-CSC specification, section 10.2). A run is
controlled only through the TAP, whose registers are given in the
Marbach-CSC interface, section 4. A run of the macros in mask M is made as
follows:

1. write BIST_CTRL (IR 0010) with mask M and start 0,
2. write BIST_CTRL with mask M and start 1,
3. read BIST_STATUS (IR 0011) until its done field equals M,
4. read the fail field of BIST_STATUS, and BIST_ADDR (IR 0100) for the first
   failing word of each failing macro.

The mask holds one bit per macro. Bit 4L to 4L + 3 select the staging SRAMs
0 and 1 and the residual SRAMs 0 and 1 of lane L, and bits 16 to 18 the
cache's data ways 0 and 1 and its tag macro. A run waits until the block is
idle and holds every tileN_ready low until it ends. A run that includes a
cache SRAM initialises the cache again, so the chip flushes the cache before
it. The results stay until the next run starts, and a new run needs start
written 0 first. IDCODE reads 0x0C5C0001, and its manufacturer field is
left zero for the chip to set (section 10). The TAP has no boundary-scan
register, and EXTEST and SAMPLE/PRELOAD select BYPASS.

9 Estimates
===========

The following figures are estimates rather than measurements.

* The SRAMs (fakeram7_64x256, fakeram_256x128, fakeram_256x64) have a
  typical Liberty only, with 218 ps access and 50 ps setup and hold. It is
  read at every corner and derated by 10% early and late, so every timing
  figure through an SRAM is an estimate.
* SRAM power is what the kit's Liberty and the project's per-macro figures
  state (4 mW for a 64x256 or 256x128 macro and 2.5 mW for the 256x64 macro
  accessed every cycle), so power and IR drop are estimates.
* The power activity comes from a simulation without cell delays, so glitch
  power is left out.
* The lane model reads the lane's timing in the functional mode and leaves
  out what its limits of section 5.2 cover. Flat timing is the reference.

10 Open items
=============

The following items are open at the hand-off.

* The layout figures marked above come from runs L12 and T12, on the lane
  outline of 100.224 x 224.64 um. The lane outline is now 119.232 x 190.08
  um and the die 323.136 x 388.8 um with 56 bumps (7 x 8). The pin map,
  the chain map and the marked figures are written again from the first
  clean build of both levels on it.
* The hand-off folder (make handoff, build/handoff) has been written from
  runs L12 and T12 only, not yet from the new floorplan.
* The manufacturer field of IDCODE is zero until the chip sets it.
* Sign-off's margins of run T12 are thin: +3.7 ps setup and +4.8 ps hold
  (flat timing +0.08 ps setup at SS and +1.2 ps hold at FF).
* Every SRAM timing and power figure stays an estimate until the SRAMs have
  a Liberty at each corner.
