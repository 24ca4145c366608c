.. ======================================================================
.. floorplan_power.rst : floorplan and power grid of Marbach-CSC
.. ======================================================================

==================================
Marbach-CSC floorplan and power
==================================

These sections continue the Marbach-CSC specification, and a section number
below 12 refers to it.

12 Floorplan
============

12.1 Arrangement
----------------

The die holds two columns of two lanes with the spine between them. The
spine contains the top's logic and its three SRAMs. Each lane is drawn in R0
with every port on its west edge. The east lanes are placed in R0, so their
ports face the spine, and the west lanes are placed mirrored (MY), so theirs
face it too. The tile channels enter on the south edge, the write and
metadata channels leave on the north edge, and the test ports, tck, clk and
rst_n enter on the west edge.

12.2 Placement grid
-------------------

Every lane outline and every placement is set on a grid of 8.64 um in y and
1.728 um in x. Each step is the least common multiple of the pitches listed
in the following table.

=====  ==================================  ==============================
Axis   Pitches                             Grid
=====  ==================================  ==============================
y      row 0.27, M4 0.048, M6 0.064 um     8.64 um (32 rows)
x      site 0.054, M3 0.036, M5 0.048,     1.728 um (32 sites)
       M7 0.064 um
=====  ==================================  ==============================

The lane's pins are on M4 and M6 on its long west edge. A shift by a multiple
of 8.64 um moves every row and every M4 and M6 track of a lane onto a row and
a track of the top, and a mirror about the y axis leaves every y unchanged, so
stacked and mirrored copies keep every pin on the top's tracks. Because 8.64 um
is an even number of rows, the rail order continues across a stack. The x grid
keeps the outline a whole number of sites and the vertical tracks of the R0
copies on the top's.

Note that in a mirrored copy the M3, M5 and M7 tracks fall half a pitch off
the top's, because each of their offsets is a quarter pitch. This is harmless
because the lane has no pin on a vertical layer and the top crosses the lanes
on M7 only, which the lane does not use.

12.3 Lane size
--------------

Lane utilization is the standard-cell area, taps, clock buffers and repair
buffers included and fill excluded, over the lane's core less its macros and
their halos. It is measured on the final layout. The utilization reported by
the sign-off command counts the macros and is a different figure. The core is
the whole lane outline, and each macro has a 2 um halo on the two sides that
face the lane's cells.

The first outline is derived in the following table.

============================  ====================  ==============================================
Figure                        Value                 Derivation
============================  ====================  ==============================================
cells before growth           3,900 um2             26,000 cells x 0.15 um2
cells after growth            5,070 to 5,655 um2    30 to 45% for scan, repair and SRAM hold
                                                    buffers
macros                        6,224 um2             4 x 33.25 x 46.8 um
halos                         656 um2               4 x 2 um x (33.25 + 46.8 um), with corners
outline                       100.224 x 164.16 um   58 x 1.728 um by 19 x 8.64 um, 16,453 um2
area for cells                9,572 um2             outline less macros and halos
utilization                   53 to 59%             54% at 33% growth
============================  ====================  ==============================================

The outline is about 1.6:1 and is set again from the first placed netlist, so
that the final layout comes to the specification's 54%.

12.4 Placement
--------------

The first placement of the four lanes and the spine is as follows.

==========================  ===================  ===================  ===========
Region                      x (um)               y (um)               Orientation
==========================  ===================  ===================  ===========
u_lane0 (south-west)        0 to 100.224         0 to 164.16          MY
u_lane1 (north-west)        0 to 100.224         172.8 to 336.96      MY
spine                       100.224 to 184.896   0 to 336.96
u_lane2 (south-east)        184.896 to 285.12    0 to 164.16          R0
u_lane3 (north-east)        184.896 to 285.12    172.8 to 336.96      R0
==========================  ===================  ===================  ===========

The die is 285.12 x 336.96 um (96,074 um2). The channel between stacked lanes
is one grid step, 8.64 um, within the specification's limit of 12 um.

12.5 Lane
---------

Inside the lane (drawn in R0) the two staging macros face each other across a
channel of about 33.5 um at the north end, and the two residual macros do the
same at the south end. In each pair the west macro is mirrored, so both pin
edges face the channel. Each macro's y is a multiple of the M4 pitch, which
keeps its pins on the lane's tracks, and no macro is mirrored in y for the
same reason. The logic fills the middle band, 70.56 um high across the whole
width, and the two channels between the macros.

Data flows from the input stage near the staging macros, through the
predictor in the middle band, to the packer near the residual macros and then
back to the port edge. The ports sit in the middle band of the west edge,
inputs above outputs, with clk at the lane's mid-height (82.08 um).

The lane's pins fit the middle band as shown below.

==========  =====  ========================================================
Direction   Pins   Contents
==========  =====  ========================================================
input       354    clk, clk_en, rst_n, tile beats and fields, sec_ready,
                   BIST run and mask, scan_in, scan_en, test_mode
output      381    busy, in_ready, sectors, codes, BIST results, scan_out
total       735    against 1,470 M4 and 1,102 M6 tracks
==========  =====  ========================================================

12.6 Spine
----------

The steering sits at the south end by the tile pins, and the write arbiter
and the metadata channel registers at the north end. The cache with its three
SRAMs takes the middle section, between the port regions of the lower and
upper lanes (y from 117.36 to 219.6 um). There the way 0 data macro stands at
the west side, mirrored, and the way 1 data macro at the east side, so both
pin edges face the 51.2 um of cache logic between them. The tag macro stands
in the north half of that logic with its pin edge facing west. The west pins
cross the way 0 macro on M6 and end in the cache logic at the channel's
height, where the TAP, the top BIST engine, the reset synchronizer and the
last flops of the top's chain segments sit.

The spine carries the beats of the two upper lanes north from the steering
and the sectors and codes of the two lower lanes north to the write arbiter. Its width
is set by these wires, which are counted at mid-height in the following table.

=======================================  =====  ==================================
Path                                     Wires  Content
=======================================  =====  ==================================
beats to u_lane1 and u_lane3             668    2 x (256 data, 77 tile fields and
                                                controls, in_ready)
sectors from u_lane0 and u_lane2         682    2 x (256 data, 35 address, 47 code,
                                                valid, last, ready)
total                                    1,350  1,094 of them data and address
=======================================  =====  ==================================

The macros block M1 to M4 only, so the wires run over the cache on M5 and
M7. At half of those tracks, about 18 wires per um, they need about 74 um.
The spine is therefore 84.672 um wide (49 x 1.728 um). Its 17,000 cells at
33% growth and 54% would need only about 6,300 um2, or 19 um of width over
the die height, and its macros another 3,511 um2.

12.7 Top pins and clock
-----------------------

The top's pins are placed on the spine's edges and in the channel between the
west lanes, as listed in the following table.

=====  ====================================  =====  =========================================
Edge   Ports                                 Pins   Tracks
=====  ====================================  =====  =========================================
south  tile channels 0 to 3                  1,132  3,087 on M5 and M7 across the spine
north  write channels 0 and 1, metadata      883    3,087 on M5 and M7 across the spine
west   scan, TAP, clk, rst_n                 89     315 on M4 and M6 in the 8.64 um channel
=====  ====================================  =====  =========================================

The west pins must enter through the channel between the west lanes, because
the top has only M7 over a lane and M7 runs north to south. The channel's
center lies at the die's mid-height (168.48 um), so the clock trunk runs from
the clk pin straight east along the channel to the die center. From there
each lane's clk pin is 42.3 um across and 86.4 um up or down, about 129 um,
and the four branches are equal to within a track. The die center lies in
the cache logic, where the cache's branch leaves the trunk.

13 Power
========

13.1 Grid
---------

Bumps at a pitch of 50 um, VDD and VSS alternating, feed M9 and M8 straps over
the whole die. M7 straps cross the lanes and the spine and join the lanes' M6
straps, which are the lane's supply pins. The M6 straps run the full lane
width, so every M7 strap meets them in both orientations, and the 8.64 um grid
keeps them on the M6 tracks in every copy.

The supply layers are used as follows.

=====  ==========  ===============  ==================================================
Layer  Direction   Level            Use
=====  ==========  ===============  ==================================================
M1     horizontal  lane and spine   follow-pin rails on every row
M2     horizontal  lane and spine   follow-pin rails, strapped to M1
M5     vertical    lane and spine   straps, connected to the macros' M4 supply pins
M6     horizontal  lane and spine   straps, the lane's supply pins
M7     vertical    top              straps over the whole die
M8     horizontal  top              straps fed from M9
M9     vertical    top              straps fed by the bumps
=====  ==========  ===============  ==================================================

Signals are routed on M1 to M6 in the lane and on M1 to M7 at the top. With
VDD and VSS alternating, each rail has one bump per 5,000 um2, 19 bumps over
the die. Each bump is fed as its full pad footprint on the M9 straps, and the
M8 and M9 straps are sized from the power estimate of the first synthesis.

13.2 Peak power
---------------

Peak power is the larger of the full-rate 2:1 workload and an all-macro BIST
run. A 64x256 or 256x128 macro accessed every cycle counts 4 mW and the 256x64
macro 2.5 mW. The macro share of each case is given in the following table.

=================  ===================================  =======
Case               Macros accessed every cycle          Macros
=================  ===================================  =======
2:1 workload       16 lane macros (16 x 4 mW)           64 mW
all-macro BIST     16 lane macros, 2 cache data macros  74.5 mW
                   and the tag macro (64 + 8 + 2.5 mW)
=================  ===================================  =======

At full rate every lane writes one staging macro and reads the other, and the
predictor and packer do the same with the residual pair, so the workload
accesses all 16 lane macros every cycle. The cache macros see about one line
change every 64 cycles and add well under 1 mW. BIST therefore draws 10.5 mW
more in the macros, and the workload is the peak only if its standard cells
draw more than 10.5 mW above those of a BIST run. In both cases every lane
clock runs, so the difference lies in the datapath. The planning estimate of
about 1.4 W/mm2 gives about 135 mW at full rate, or 214 mA per rail at 0.63 V.

The sign-off workload is the 2:1 run. The project's peak-power script
compares it with all-macro BIST on the final layout. If BIST draws more, the
drop limit at the workload is scaled by the ratio of the two.

Every SRAM figure in this section is an estimate, because the SRAM Liberty
has a typical corner only.

13.3 Static drop
----------------

The static drop limit is 3% per rail at 1.25 times peak. Static drop scales
with current, so the limit is 2.4% at peak (15.1 mV at 0.63 V). The drops of
the two levels add, since the lane's drop is taken from its M6 pins and the
top's from the bumps to those pins, so the limit is divided between them as
follows.

=======  ==========  =========  ==================================================
Level    Share       At 0.63 V  Path
=======  ==========  =========  ==================================================
lane     0.3%        1.9 mV     lane M6 pins to every cell and macro of the lane
top      2.1%        13.2 mV    bumps through M9, M8 and M7 to the lane pins and
                                to the spine's cells
=======  ==========  =========  ==================================================

The lane's share is small because M7 straps feed its M6 straps across its
whole area, so no lane current runs far on the lane's own layers. The top
carries the current of all four lanes from bumps that are, per rail, twice as
sparse as the bump pitch.

13.4 Idle power
---------------

Idle standard-cell power, with every lane and the cache gated off, must be at
most 15% of the full-load standard-cell power. Both figures are taken from
the same netlist, parasitics and corner, full load with the activity of the
2:1 workload.

The clock gates sit at the roots of the lane trees and of the cache branch
(section 9.2). A lane's clock tree and the clock pins of its flops take a
large part of its dynamic power, and a gate lower in the tree would leave the
upper levels toggling, which alone would use up much of the 15%. What
remains when idle is the trunk up to the gates, the top flops that are never
gated (input registers, clock enables, reset and the BIST start crossing),
the TCK domain and the leakage of every cell, which SLVT cells raise. The
cost of root gating is that clk_en reaches the gate in one cycle across the
lane boundary, against the early clock at the root, and that the gated
branches add skew at the lane ports, which the lockup latches cover in shift
and capture.
