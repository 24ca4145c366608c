.. ======================================================================
.. bench_throughput.rst : tile interval with aligned metadata lines
.. ======================================================================

===========================================
Runs B1 and B3: cache line changes and rate
===========================================

Run B1 (aliased, metadata bases 4 KB apart, 100-cycle fill round trip) measured
2.017 cycles a tile against the limit of 2.0 (commit 08a91aa with a 16-entry
code queue).

::

   aliased: 2.02 cycles a tile with metadata bases 4 KB apart
   ERROR cycle 4537: aliased bases take 2.017202 cycles a tile, limit 2.0

When the four channels crossed into new lines in the same cycles, every
tileN_ready fell for about 5 cycles. Four line changes cost one cycle of
merging each, the code queue passed its room mark of 8 free entries, the write
arbiter held the last sectors, and the lanes backed up. A 24-entry queue with
the same mark absorbs four coinciding line changes, and the run measured 2.00.

Run B3 added channels that start 64 cycles apart at a 200-cycle round trip,
which measured 2.049 cycles a tile. The codes of the four channels arrive a few
cycles out of turn, so the least recently used open line was at times another
channel's young line, whose fill was still outstanding, and the line change
waited for that fill. A new line now takes the line last merged by its own
channel (commit fd93546).

The results are compared in the following table.

===============================================  ========  ========
Case (run aliased)                               Before    After
===============================================  ========  ========
bases 4 KB apart, R = 100 (B1, queue 16 to 24)   2.017     2.00
R = 200, channels 64 cycles apart (B3)           2.049     2.00
R = 200, channels aligned                        2.00      2.00
R = 247, channels aligned (printed only)         2.02      2.01
===============================================  ========  ========

The figure at R = 247 is above 2.0 because four fills that coincide leave
md_req at least 2 cycles apart. The specification states 200 cycles, which
holds, and records this case.
