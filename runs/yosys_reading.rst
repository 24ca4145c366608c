.. ======================================================================
.. yosys_reading.rst : bench failure on the design as Yosys reads it
.. ======================================================================

===================================================
Run B2: bench on the RTL as the mutant run reads it
===================================================

The first mutant run of the top (commit 692498c) stopped before drawing a
mutant, because the workload failed with no mutant on the RTL as Yosys reads it.

::

   ERROR mutants  with no mutant on, run test=workload of csc_tb does not pass
                  on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle
                  509: wr0: sector 0 of tile 0 (record 44, base 12345560) differs

Each lane module was read alone by read_slang and proc, written back and
simulated in the bench in place of its RTL. lane_input and lane_plane failed,
and lane_packer and lane_output passed. Both failing modules wrote slices of a
register through a part-select whose index held a register (the tile slot or
the ping-pong parity), as in descriptors[75*tile[1:0] +: 75] <= ... . Verilator
and Yosys read those writes differently.

Every such write in the lane (lane_input, lane_plane and two in
lane_predictor) became a loop over the constant slots with a compare (commit
2cf1802). The flattened design as Yosys reads it then passed the workload,
edge and reset_core runs, and the next mutant run drew its mutants. The top
and cache write slices only at loop indices, which both tools read alike.
