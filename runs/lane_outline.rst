.. ======================================================================
.. lane_outline.rst : lane outline set from the first placed netlist
.. ======================================================================

================================
Run L2: lane outline and height
================================

The planned outline of 100.224 x 164.16 um holds four macros of 33.25 x 46.8 um
with their halos and leaves 9,572 um2 for cells. The netlist of run L1 has
7,468 um2 of cells with taps and repair buffers, which would need 81.9% of that
area against the specification's 54%.

The lane was made taller on its 8.64 um grid and kept at the planned width,
since the width is set by the two facing macros and their channel. The outline
is now 100.224 x 224.64 um (26 grid steps), about 2.2:1, with the macros at the
north and south ends and a middle band of 131 um for logic and ports.

The placed figures are given in the following table.

=========================  ===================  ====================
Figure                     100.224 x 164.16 um  100.224 x 224.64 um
=========================  ===================  ====================
area for cells             9,572 um2            15,207 um2
utilization at placement   81.9% (estimated)    49.1%
=========================  ===================  ====================

The lane's aspect ratio is now 2.2:1 instead of the planned 1.6:1. Its ports
stay on the long edge facing the spine, and the top's die grows to 285.12 x
457.92 um. The channel between stacked lanes stays 8.64 um. Utilization is
measured again on the final layout, where the clock tree and hold buffers add
to it.
