.. ======================================================================
.. lane_synthesis_width.rst : first lane synthesis and the predictor width
.. ======================================================================

==========================================
Run L1: first lane synthesis at full size
==========================================

The lane was synthesized at its full size from the first complete RTL (commit
6c923b2) to count cells and to choose PREDICTOR_WIDTH. Two mappings were made,
a plain area mapping and the flow's own delay mapping at SS with LVT, RVT and
SLVT cells.

The counts are listed in the following table.

=====================================  ======  =======  ======
Mapping                                Width   Cells    Flops
=====================================  ======  =======  ======
generic cells (synth)                  32      34,802   7,460
generic cells (synth)                  16      33,625   7,335
ASAP7 SS, ABC area script              32      38,101   7,460
ASAP7 SS, flow (ABC delay script)      32      54,316   7,461
=====================================  ======  =======  ======

The predictor is not what sets the lane's size. The packer (about 17,300 cells
mapped alone), the 8-entry sector FIFO with its addresses and codes (about
3,000 flops) and the registered read data of the four SRAM wrappers (1,024
flops) dominate, and ASAP7 has neither an enable flop nor a two-input
multiplexer, so every enabled register bit costs about two cells. Halving the
width saves 3% of the cells and doubles the lane tile time to 16 cycles, which
breaks the block's tile every 2 cycles.

PREDICTOR_WIDTH therefore stays at 32. The flow's count of 54,316 cells is over
the specification's estimate of 26,000 and its ceiling of 52,000 cells, though
within the 1.5 times that the sign-off size check allows for a synthesized
netlist (78,000, buffers and ties aside). It is listed in signoff/pending.
