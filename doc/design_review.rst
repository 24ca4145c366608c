.. ======================================================================
.. design_review.rst : plan review findings and their fixes
.. ======================================================================

===========================
Marbach-CSC design review
===========================

1 Review
========

The plan was reviewed from the requirements and the plan alone, before any
design work, for faults in normal operation, at limits, on errors and on mode
changes, and against its area, pin, timing and power budgets. Each finding
gives the concrete case in which the plan fails. Findings R1 to R10 come from
the first review and R11 to R16 from a second review of the plan. R17 to R19 were
found in the same way while the architecture was changed for those fixes and
for area. A later change to
the architecture gets the same review, and its findings are added here.

2 Findings
==========

The findings, the fixes that the specification now states and the runs that
cover them are listed in the following table. Section numbers are those of
the Marbach-CSC specification. A run named +test=NAME is a run of the
top-level testbench.

===  ========================================  ========  ======================================  ========================
Id   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ========================
R1   Four channels write four surfaces, so     high      Four open lines in flops, found by      +test=workload with four
     codes alternate among four metadata                 line address, and a line is never open  surfaces, cycles per
     lines. With one open line every code                twice. The SRAMs see about one line     tile at most 2.0
     changes the line, at about 6 cycles a               change every 64 cycles (7.2).
     change (write, tag read, data read)
     against a code every 2 cycles, and the
     block falls to about a tile every 6
     cycles.
R2   A fill that blocks its open line costs    high      Codes merge under a 32-bit written      +test=workload at a
     the round trip R plus about 38 cycles a             mask while the fill is outstanding,     200-cycle round trip,
     line against 64, so R over about 26                 the fill writes only the unwritten      +test=fill_merge
     cycles breaks the interval (R = 100                 slots, and other lines are not held
     gives 4.3 cycles a tile).                           up. The interval holds for round trips
                                                         up to 200 cycles (7.3, 7.5).
R3   Tile 5 (7 sectors) waits in lane 0        high      A tile whose base matches a tile held   +test=same_base
     behind a backlog while a new tile 5 (1              by another lane waits until that tile
     sector) goes to lane 1. Round robin                 retires, in first-beat order with
     writes the new sector first and the old             ties by channel, so two tiles with one
     one over it, and the final code                     base are written in that order (5.2,
     disagrees with memory.                              5.3).
R4   Lane clocks stop while they are needed.   high      clk_en is held through reset and 4      +test=reset_core,
     At reset clk_en falls before the lane's             cycles after it, for 8 cycles after     +test=bist,
     reset register is clocked, so lane                  each beat, while busy is high, during   +test=sparse, four-state
     outputs stay unknown. A BIST run with no            the lane's BIST and in test mode. The   reset simulation
     traffic never clocks the lane engine, so            cache gate has the same terms, and the
     done never rises. A busy that falls one             minimum rst_n length of 8 cycles
     cycle after beat 0 gates beats 2 to 7.              counts these stages (9.2, 9.3).
R5   A chain that ends on the lane's lockup    high      Each chain runs through its lane        shift-mode timing
     latch changes at the falling edge (2.5              segment and lockup latch into a top     sign-off at both levels,
     ns of 5.0 ns), and the 2.0 ns output                segment and ends on a rising-edge top   scan shift simulation
     budget leaves about 0.47 ns for the                 flop near the test ports (10.1).
     clock tree, the latch and up to 270 um
     of wire to the west edge.
R6   The sign-off command's utilization        medium    Utilization is the standard-cell area   floorplan check script
     counts cells, taps and macros over the              with taps, clock and repair buffers     in CI, utilization row
     whole core. For a 100 x 160 um lane that            over the core less macros and halos,    of the README
     is 72%, so 54% cannot be met.                       measured on the final layout. The
                                                         outline is set from the first placed
                                                         netlist (12.3).
R7   A lane placed at y = 172 um has its M4    medium    Lane outlines and placements lie on     floorplan check script,
     pins a third of a track and its M6 pins             8.64 um in y and 1.728 um in x, and     top detailed route
     half a track off the top's tracks, about            stacked lanes are 8.64 um apart (12.2,  without pin-access
     1,480 pins of the upper lanes without               12.4).                                  errors
     clean access.
R8   With VDD and VSS bumps alternating, each  medium    The 2.4% at peak is split as 0.3% in    IR drop sign-off at both
     rail has one bump per 5,000 um2. A top              the lane and 2.1% at the top, each      levels, peak-power
     drop of about 1.3% with a bump of each              bump feeds M9 over its full pad         script
     rail every 50 um becomes about 2.6% at              footprint, and the M8 and M9 straps
     about 1.4 W/mm2, over the 1.8% then                 are sized from the power estimate
     allotted to the top.                                (13.1, 13.3).
R9   A flush decoded 10 cycles after the last  medium    The flush waits until the earlier       +test=flush, mid-stream
     beat of tile 31 writes line L back                  codes of its channel are merged and     and under md_req
     before the codes of that channel's last             the lines dirty at that point are       backpressure
     tiles reach the cache, and no port shows            accepted as write-backs, and
     when the flush is done.                             tileN_ready rising again after the
                                                         packet marks completion (7.6, R19).
R10  Four surfaces with metadata bases 4 KB    medium    The set index is L[7:0] xor L[15:8],    +test=aliased
     apart map every line to one set, so four            and the 28-bit tag holds L[35:8]
     live lines share two ways and each line             (7.1).
     change costs a write-back and a fill.
R11  The tag SRAM is never cleared after       high      After every reset and every BIST run    +test=reset_core,
     reset. Valid and dirty bits start                   that includes a cache SRAM all 256 tag  +test=bist
     random, so a first miss can write random            words are written invalid, with the
     data to a random line or take a random              cache clock on and every tileN_ready
     tag as a hit, and after a reset in                  low until it is done (7.4).
     mid-traffic old dirty lines are written
     back later.
R12  A lane that has just emptied still shows  high      clk_en stays high for 8 cycles after    +test=sparse
     its registered busy high when the top               every beat sent to the lane, longer
     sends it a first beat. The top takes                than the delay from a beat to the
     that busy as the new tile's, busy then              lane's busy at the top (9.2).
     falls with no tile pending, clk_en
     falls, and the lane freezes with the
     tile inside.
R13  Three lines of one set are open at once   high      A victim way whose line is open is      +test=aliased with three
     (metadata bases 1 MB apart). A miss                 closed first. Its fill completes, its   surfaces 1 MB apart
     takes as its victim a way whose line is             data is written to the way and, if
     still open, that line is later written              dirty, written back (7.3).
     under the new tag, and codes of two
     surfaces are lost.
R14  An old sector waits on a stalled wr0      high      No sector is granted while a sector     +test=same_base under
     while the new version of the same                   with its address waits on the other     write backpressure
     address is granted and accepted on wr1,             write channel, and the order is
     and the old sector then lands over it.              defined by acceptance at the ports
                                                         (5.3, 6.2).
R15  A flush merges a tile's code and writes   high      A code is passed to the cache only      +test=flush under write
     its line back while the tile's sectors              after the tile's last sector is         backpressure
     still wait behind stalled write                     accepted, so the first flush condition
     channels, so a reader finds the new code            implies that the sectors are written
     before the data.                                    (6.3, 7.6).
R16  Other channels keep merging codes, so     high      The flush covers the lines dirty when   +test=flush with traffic
     some line is dirty in almost every                  the last earlier code of its channel    on the other channels
     cycle, and a flush that waits until no              was merged, and codes of other
     line is dirty never completes.                      channels wait during its write-backs
                                                         (7.6).
R17  Two tiles of one base are in one lane.    high      A last sector is not granted while any  +test=same_base
     The earlier tile's last sector waits on             sector of the same lane waits on the
     one write channel while the later tile's            other write channel (6.2).
     last sector is accepted on the other, so
     the two codes reach the cache in reverse
     order.
R18  With channel N fixed to lane N, to        high      The base of every held tile is kept in  +test=same_base
     avoid a crossbar and its beat buffers               first-beat order. A tile whose base
     (33,000 cells for the steering alone),              matches a tile held by another lane
     a new tile of base B on channel 1 can               waits on the youngest such tile, and
     leave lane 1 before an older tile of B              none of its sectors is granted until
     held in lane 0, which reverses the                  that tile retires (5.1, 5.2).
     write order.
R19  tileN_ready comes from a flop, and the    medium    The packet is accepted, and its         +test=flush
     400 ps budgets on both sides of the                 channel keeps tileN_ready low until
     port leave no time to decode a flush                the flush completes. The first cycle
     beat on its way to ready, so the packet             of tileN_ready high after the packet
     cannot be held at the port to mark                  marks completion (7.6).
     completion.
===  ========================================  ========  ======================================  ========================


3 Findings on the first signed-off layout
=========================================

The layouts of runs L11, L12, T11 and T12, both signed off, were read
against the specification's targets (run records, sections 2, 12 and 13,
the pending list, the sign-off figures and the layout pictures). Findings L1
to L7 come from that reading, and L8 and L9 from an arithmetic check of the
revised floorplan against its budgets. The findings, their fixes and the
runs that show them fixed are listed in the following table. A run that has
not yet shown a fix is named as open.

===  ========================================  ========  ======================================  ========================
Id   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ========================
L1   The lane is 100.224 x 224.64 um, 2.24:1,  high      Outline 119.232 x 190.08 um (1.59:1)    floorplan check with the
     against about 1.6:1 with every port on              on the grid, macros in the corners      2.24:1 outline as its bad
     the long edge. Only its height grew                 with pin edges facing their logic,      input (make
     when the cells came out at twice the                die 323.136 x 388.8 um, goals of        check-floorplan-selftest);
     estimate.                                           23,000 and 127,000 um2 (12.3 to         lane sign-off with goals
                                                         12.5).                                  (run L13); top (open)
L2   The planned size is off by more than      medium    Planned size about 58,000 cells a       unit table from the
     two (57,739 and 51,236 synthesized                  lane and 51,000 at the top, with a      synthesized netlists
     cells against 26,000 and 17,000).                   table by unit; nothing padded or cut    (make check-unit-area)
                                                         (2).
L3   The top does not converge before          high      A round with nothing to change copies   stage times, markers and
     detailed routing. Run T11 needed three              its database; leaf clock buffers move   ECO counts in the record
     ECO rounds and run T12 a clock round,               to their loads in the clock tree        of the clean build
     each ECO routing took about 40 minutes              stage; port and lane output buffers     (open); run T17's global
     from several hundred markers, and                   at placement; placement-time lane       route stage (3 hours,
     DRT-1231 stopped two attempts.                      views with the output limits; the       congested) against the
                                                         top's global route holds a twentieth    probe on its clock tree
                                                         of the tracks back, times its repairs   database (under 2
                                                         on the routed estimate of the nets      minutes); run T18's
                                                         they leave and repairs setup on the     detailed routing (487
                                                         routed estimate at its end.             markers after 10 passes
                                                                                                 with none held back)
L4   Margins are thin: +3.7 ps setup and       medium    Closure on the new floorplan aims at    sign-off and flat timing
     +4.8 ps hold at sign-off, +0.08 and                 +10 ps setup at SS and +5 ps hold at    of the clean build (open)
     +1.2 ps in flat timing.                             FF beyond the uncertainty.
L5   Run T12 is run T11's build folder plus    high      One make signoff from a clean clone     record of that build
     a clock round with later stages driven              of one commit, resumed only at the      (open)
     by hand.                                            same commit.
L6   README figures from older runs: port      medium    Every row from the clean build; the     README target table
     budgets from run T2, the reset                      reset simulation on the final           (open)
     simulation on synthesized netlists, IR              netlists (make reset-xcheck-final);
     drop with no figure, no aspect row.                 IR per rail in mV and percent.
L7   No netlist bench runs BIST through the    high      A netlist bench runs and reads each     make signoff of the
     TAP on the final netlists.                          of the 19 macros alone and all at       release build (open)
                                                         once through the TAP, failing on a
                                                         planted fault.
L8   The first goal of 22,700 um2 left room    medium    Goals of 23,000 and 127,000 um2; the    utilization check with
     for one outline only, and a macro off               macros on the outline edges; the        bad inputs at 52% and 56%
     the edges would need about 22,910 um2.              utilization check judges 54% within     (make
     The utilization check passed anything               one point.                              check-utilization-selftest)
     up to 70%.
L9   The M8 and M9 straps were sized from      medium    Straps sized from the measured power,   sign-off's ir check on run
     the 1.4 W/mm2 planning estimate, while              at the widest that the spacing rule     T15's routed top: VSS 2.21%
     run T12 drew about 2.4 W/mm2 on the new             allows at the 5.2 um pitch; 56 bumps;   with the old M5 to M7
     die; the bump count there is 56.                    M7 at 5.4 um and the spine's M5 and     pitches, 1.86% with the new
                                                         M6 at 2.7 um (13.1).                    ones; the clean build's
                                                                                                 sign-off (open)
===  ========================================  ========  ======================================  ========================

4 Findings on the signed-off function
=====================================

The signed-off RTL and constraints were checked against the specification,
the interface and IEEE 1149.1 with directed cases, which gave findings F1 to
F4. The repaired arbiter, TAP and reset were then reviewed from the
specification and the RTL alone, with cycle-level cases and a unit stress
bench of the arbiter, which gave findings F5 to F9. The findings, their fixes
and the tests that cover them are listed in the following table.

===  ========================================  ========  ======================================  ========================
Id   Failing case                              Severity  Fix                                     Covered by
===  ========================================  ========  ======================================  ========================
F1   wr0_ready stays low with channel 0's      high      A shared pool of four sector entries,   +test=latency,
     sector on wr0, and wr1_ready high.                  two a lane at most, from which each     write_stall: each channel
     Channel 2's one-sector tile never                   free channel takes a sector at the      stopped in turn, the free
     leaves on wr1, since the arbiter bound              move to its output register; the        channel carries every
     each sector to a channel's queue when               lanes are still chosen a cycle ahead    lane but the held one;
     it took it from the lane. In traffic                (2, 6.2).                               1.20 sectors a cycle with
     wr1 carries 0 to 5 sectors and then                                                         wr1 ready one cycle in
     nothing, and with wr1 ready one cycle                                                       five
     in five the block moves 0.59 sectors a
     cycle.
F2   TCK stops low after the falling edge in   medium    The instruction and BIST_CTRL load on   +test=bist,tap_update;
     Update-DR of a BIST start: no run                   the falling edge of tck in Update-IR    make check-tap-update,
     starts until the next rising edge,                  and Update-DR (10.3.1).                 the TAP alone with tck
     because BIST_CTRL and the instruction                                                       stopped low in Update-IR
     loaded on the rising edge that leaves                                                       and Update-DR, failing on
     the Update state.                                                                           copies that load on the
                                                                                                 rising edge
F3   rst_n falls in traffic: tileN_ready,      high      The port handshake flops take the       +test=reset_core,
     md_rsp_ready and wrN_valid are still                synchronizer's output and the           reset_entry: 40 resets,
     high at the 4th clk edge, at which the              distribution register together, so      each output seen high
     core resets, so beats and fill                      they fall one edge before the core      before some of them
     responses accepted there are dropped.               (9.3).
F4   scan_en is held by case analysis in       medium    Shift mode leaves scan_en free, so its  shift-mode sign-off at
     every sign-off mode, so no path from                tree is timed from its 40% budget       both levels
     scan_en to the SE pins and clock gate               within one shift period (9.4).
     test enables is ever timed.
F5   The first pool multiplexed its records    high      The records are selected by AND-OR on   sign-off's size check on
     on the lane and entry numbers: the                  the one-hot take and grant choices:     the synthesized top
     arbiter grew from 9,838 to 13,449                   9,998 cells, 47,938 at the top.
     cells, and the top's 51,482 logic
     cells failed sign-off's size bar of
     51,000.
F6   The reset-xcheck bad input removes the    medium    The bad input removes the reset of a    make reset-xcheck-selftest
     private reset gate of md_req_valid,                 fill counter, so md_rsp_ready is
     which now shares its gate with the                  unknown after reset.
     other port flops, so the self-test
     cannot run.
F7   trst_n within 4 clk cycles of a start     low       None in the design; 9.3 states that     +test=reset_tap: trst_n
     write clears the mask before the BIST               such a start may run with mask 0 and    0.5 to 8.5 clk cycles
     engine captures it, so a run with mask              clear the results.                      after the write; from 5
     0 starts and clears the last results.                                                       cycles on the run must
     The bench accepted done 0 there.                                                            test its mask
F8   A fall of rst_n that resolves late in     low       9.3 counts the edges from the first     reasoning only, since RTL
     the first synchronizer stage leaves                 edge that samples rst_n low.            simulation has no
     the ports open at the 4th edge after                                                        metastability
     the fall.
F9   The rise of scan_en after capture is      low       9.4 and the integration notes give      shift-mode sign-off at
     timed in shift mode only, which the                 both directions.                        both levels
     text did not say.
===  ========================================  ========  ======================================  ========================
