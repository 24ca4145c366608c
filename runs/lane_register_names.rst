.. ======================================================================
.. lane_register_names.rst : lane register names against the RTL
.. ======================================================================

=============================================
Run S1: lane register names against the RTL
=============================================

1 Cause
=======

The lane's whole sign-off runs L8 and L10 left the rtl check open. It pairs
each register of the final netlist with the register of the same name in
its reading of the RTL and proves their next states equal.

::

   registers fail 128 of 7896 registers' next states differ from the RTL: u_predictor.prediction[1][0],
             u_predictor.prediction[1][10], u_predictor.prediction[1][11] ... and 123 more
   only in the final netlist: u_predictor.prediction[0][32]_reg ... [0][63]_reg

The predictor keeps its predictions in an unpacked array of 8 words of 32
bits (logic [7:0] prediction [PIXELS][4]). Sign-off's first reading of the
RTL maps memories word by word (memory_collect and memory_map after proc,
with no synth). The lane's synthesis left the array to synth, whose
memory_share joined neighbouring words, so that the netlist named it as 2
words of 128 bits, and pair_length as 1 word of 10 bits instead of 2 of 5.
Registers were then paired with the wrong partners. The points on residual,
group_or, gradient_x and quad_length followed from that pairing. gatesim and
equiv, which do not pair by name, passed on the same netlist.

2 Change and result
===================

The lane's synthesis now runs proc, memory_collect and memory_map ahead of
synth (flow/synth.tcl, commit 1c00b6f). The register names of the
synthesized netlist were compared with those of sign-off's reading, and
sign-off's rtl check was run alone on an unplaced database of each netlist.

=====================================  =====================  =====================
Figure                                 Before (run L10 flow)  After (1c00b6f)
=====================================  =====================  =====================
register bits paired by name           7,681 of 7,879         7,878 of 7,879
rtl check alone, registers             fail, 128 differ       pass, 7,896 of 7,896
synthesized cells                      56,434                 57,743
cell area (um2)                        12,877.05              12,975.24
=====================================  =====================  =====================

The bits left unpaired are those that synthesis removes as constant
(u_packer.row_length[1:0], u_predictor.gx[3:0][0]) or merges with an equal
register (u_bist.sram_addr and sram_value, kept as bist_addr and
bist_wdata, and u_predictor.data_half with pred_half), and
u_predictor.data_valid, kept under the name resid_write. Sign-off proves
these. The extra cells are inverters and NAND gates; flop and clock gate
counts are unchanged.

The top needs no change: its netlist passes the rtl check on sign-off's
second reading (run T6, 6 of 6).

3 Open
======

The lane has not been placed and routed with the new synthesis. Runs L10 and
T7 keep the lane netlist of the earlier synthesis, so the lane's rtl item
stays open until a new lane run, and the top's levels check with it.
