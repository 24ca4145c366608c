.. ======================================================================
.. lane_port_budgets.rst : lane input budgets after the first placement
.. ======================================================================

====================================
Run L3 and L4: lane port budgets
====================================

The first placed lane (run L3) gave every port a budget of 600 ps and left the
lane 261.8 ps. Register-to-register paths met, but three inputs that feed logic
before their flop missed, as the report lines show.

::

   max_delay/setup group inputs
   sec_ready -> u_output.entry[0][1293]_reg/D   slack -217.8 (VIOLATED)
   in_valid  -> staged_count[3]_reg/D           slack  -87.4 (VIOLATED)
   in_first  -> descriptors[44]_reg/D           slack  -28.4 (VIOLATED)
   max_delay/setup group clk                    slack   +0.44

sec_ready pops the sector FIFO and drives about 2,700 flop enables. It cannot
be registered in the lane without breaking the valid/ready protocol, but the
top drives it from its own flops through a two-level decode, and every other
lane input comes straight from a top flop. The input budgets were therefore
cut to 300 ps, which covers the top's clock to output and the spine wire, and
the outputs, which feed the top's choice logic, were given 650 ps (run L4).
Both levels' budgets are derived in the Marbach-CSC specification, section 8.3.

The results are compared in the following table (SS, func, ideal clocks,
derates and uncertainty in).

============================  ==========  ==========
Figure                        L3 (600)    L4 (300)
============================  ==========  ==========
worst setup slack             -217.8 ps   -0.73 ps
total negative slack          -509.7 ns   -2.3 ps
failing endpoints             2,982       4
worst hold slack              -5.9 ps     -6.1 ps
============================  ==========  ==========

The hold misses are on rst_n and are left to the clock tree stage. Run L4 is
within the 5% of the period (44 ps) asked of the trial placement.
