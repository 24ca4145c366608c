.. ======================================================================
.. interface.rst : ports, registers and ordering of Marbach-CSC
.. ======================================================================

=======================
Marbach-CSC interface
=======================

Section numbers without a document name refer to this document. Sections of the
specification are cited as Marbach-CSC specification, section N.

1 Conventions
=============

Every channel is a valid/ready channel: a transfer happens on a rising edge of
clk at which valid and ready are both high. A source keeps valid high and its
payload stable until the transfer. A sink may raise or lower ready at any time.
All core ports are sampled and driven on the rising edge of clk. Addresses are
byte addresses shifted right by the alignment of their unit (sector addresses
by 5, metadata line addresses by 4). Bit 0 is the least significant.

2 Top level (csc)
=================

2.1 Tile channels (south edge)
------------------------------

There are four tile channels, N = 0 to 3.

=================  =====  =====  ==============================================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================================
tileN_valid        in     1      beat valid
tileN_ready        out    1      beat accepted when high with tileN_valid
tileN_data         in     256    row of a tile, or a configuration packet
tileN_cfg          in     1      the beat is a configuration packet
tileN_index        in     24     tile index, read with the first beat of a tile only
=================  =====  =====  ==============================================================

Beats of a tile are counted from the first beat after reset or after the
previous tile's eighth beat, configuration packets not counted. The formats of
tiles and packets are given in the Marbach-CSC specification, sections 3 and
4.3.

2.2 Write channels (north edge)
-------------------------------

There are two write channels, N = 0 and 1.

=================  =====  =====  ==============================================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================================
wrN_valid          out    1      sector valid
wrN_ready          in     1      sector accepted when high with wrN_valid
wrN_data           out    256    sector data
wrN_addr           out    35     sector address, byte address [39:5]
=================  =====  =====  ==============================================================

2.3 Metadata channel (north edge)
---------------------------------

=================  =====  =====  ==============================================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================================
md_req_valid       out    1      request valid
md_req_ready       in     1      request accepted when high with md_req_valid
md_req_write       out    1      1 write-back, 0 fill
md_req_addr        out    36     line address, byte address [39:4]
md_req_data        out    128    write-back data, zero for a fill
md_rsp_valid       in     1      fill data valid
md_rsp_ready       out    1      high while a fill is outstanding
md_rsp_data        in     128    fill data, in the order of the fills
=================  =====  =====  ==============================================================

2.4 Test, TAP, clock and reset (west edge)
------------------------------------------

=================  =====  =====  ==============================================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================================
clk                in     1      core clock, 1.125 GHz; 200 MHz in shift
rst_n              in     1      reset, active low, asynchronous, synchronized inside
scan_in            in     40     scan chain inputs
scan_out           out    40     scan chain outputs
scan_en            in     1      scan shift enable, test enable of every clock gate
test_mode          in     1      scan test mode: reset synchronizer bypassed, clock gates open;
                                 with scan_en low the function is unchanged
tck                in     1      TAP clock, 50 MHz, asynchronous to clk
tms                in     1      TAP mode select
tdi                in     1      TAP data in
tdo                out    1      TAP data out, driven on the falling edge of tck
trst_n             in     1      TAP reset, active low, asynchronous
=================  =====  =====  ==============================================================

tdo is 0 outside the Shift-IR and Shift-DR states, since the block's ports are
internal and need no tri-state.

3 Lane (csc_lane)
=================

The lane's ports all face the spine. Every output is driven by a flop, and every
input except clk_en goes to a flop first.

3.1 Lane ports
--------------

================  =====  =====  ================================================================
Port              Dir    Width  Description
================  =====  =====  ================================================================
clk               in     1      core clock ahead of the lane's root clock gate
clk_en            in     1      root clock gate enable, not registered in the lane
rst_n             in     1      synchronous reset, active low, from the top
busy              out    1      the lane holds a tile, a sector or a BIST run
in_valid          in     1      beat valid
in_ready          out    1      the lane can take the first beat of a new tile
in_first          in     1      the beat is the first of its tile
in_data           in     256    beat
in_base           in     32     tile base B [39:8], with the first beat
in_line           in     36     metadata line address L, with the first beat
in_slot           in     5      metadata slot s, with the first beat
in_channel        in     2      tile channel of the tile, with the first beat
sec_valid         out    1      sector valid
sec_ready         in     1      sector taken when high with sec_valid
sec_data          out    256    sector data
sec_addr          out    35     sector address
sec_last          out    1      last sector of its tile
code_value        out    4      tile code, valid with the last sector
code_line         out    36     metadata line address, valid with the last sector
code_slot         out    5      metadata slot, valid with the last sector
code_channel      out    2      tile channel, valid with the last sector
bist_run          in     1      BIST request, a level
bist_mask         in     4      macros to test, held while bist_run is high
bist_done         out    1      every selected macro tested
bist_fail         out    4      per macro, a fault found
bist_fail_addr    out    24     per macro m, first failing word in bits [6m+5:6m]
scan_in           in     10     chain segment inputs
scan_out          out    10     chain segment outputs, each behind the lane's lockup latch
scan_en           in     1      scan shift enable
test_mode         in     1      scan test mode
================  =====  =====  ================================================================

3.2 Lane protocol
-----------------

A tile enters as 8 beats. The top sends a first beat (in_valid and in_first)
only in a cycle in which in_ready is high. The lane then takes the next 7 beats
of that tile whenever in_valid is high, without looking at in_ready, so in_ready
covers a whole tile. in_ready comes from a flop and can still be high in the
cycle after a first beat, so the top sends the next first beat only after the
eighth beat of the current tile. The beats of a tile may have gaps. in_base, in_line,
in_slot and in_channel are read with the first beat only.

The lane offers its sectors in the order of its tiles and, within a tile, in
the order of k. sec_last marks the last sector of each tile, and the code\_
outputs are valid in that cycle. A sector is taken in a cycle where sec_valid
and sec_ready are high.

A BIST run starts on a rising edge of bist_run. bist_done rises when every
selected macro has been tested and stays high with bist_fail and
bist_fail_addr unchanged until bist_run falls, which clears bist_done. The top
raises bist_run only while the lane is idle and keeps clk_en high during the
run and for at least 3 cycles after bist_run falls (8 in the top), since the
lane clears bist_done only on enabled edges after it sees bist_run low.

4 TAP registers
===============

4.1 Instructions
----------------

The instruction register is 4 bits. Capture-IR loads 0001 (bits 1:0 are 01 as
the standard requires). The instruction takes effect on the falling edge of
tck in Update-IR, and Test-Logic-Reset selects IDCODE on its falling edge.

==========  ============  =======  ==========================================================
IR          Register      Length   Access
==========  ============  =======  ==========================================================
0001        IDCODE        32       read
0010        BIST_CTRL     20       read and write
0011        BIST_STATUS   38       read
0100        BIST_ADDR     152      read
1111        BYPASS        1        reads 0 at Capture-DR
others      BYPASS        1        EXTEST and SAMPLE/PRELOAD are not offered
==========  ============  =======  ==========================================================

Every data register shifts from tdi at its most significant bit toward tdo at
bit 0. A read-only register ignores what is shifted in.

4.2 Data registers
------------------

The fields of each data register are as follows.

===========  ==========  =====================================================================
Register     Bits        Content
===========  ==========  =====================================================================
IDCODE       [31:0]      0x0C5C0001: version 0, part 0xC5C0, manufacturer field 0x000, bit 0 = 1
BIST_CTRL    [18:0]      mask, one bit a macro (Marbach-CSC specification, section 10.2)
BIST_CTRL    [19]        start; a run begins on its rising edge as seen in clk
BIST_STATUS  [18:0]      done, per macro: tested in the last run
BIST_STATUS  [37:19]     fail, per macro: a fault found in the last run
BIST_ADDR    [8i+7:8i]   first failing word of macro i, zero where it passed
===========  ==========  =====================================================================

BIST_CTRL is written on the falling edge of tck in Update-DR and read back
at Capture-DR, and tck may stop low after that edge while the run proceeds. It is cleared
by trst_n only, so a TAP reset through TMS keeps a run's mask and start. BIST_STATUS and
BIST_ADDR are captured at Capture-DR. Until the run's done has crossed into
TCK, BIST_STATUS reads done as zero for every macro, and the other fields are
not defined. The manufacturer field of IDCODE is left zero for the integrator to
set.

4.3 Run sequence
----------------

A run of macros M is made by writing BIST_CTRL with mask M and start 0, then
with mask M and start 1, and polling BIST_STATUS until done equals M. The mask
must not change while start is 1. A new run needs start written 0 first.

5 Ordering and shared resources
===============================

Wherever two requests can meet on one address or resource, the outcome is as
follows.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
two tiles with one base, any channels           written in first-beat order (specification 5.2),
                                                the later tile's sectors wait, its code last
first beats with one base in one cycle          ascending channel order
two sectors with one address                    never both waiting on wr0 and wr1; accepted in
                                                grant order, which is tile order
tiles with different bases                      order free
one write channel stopped                       the other carries every sector that no rule of
                                                specification 6.2 holds back
code of a tile against its sectors              code merged after the last sector is accepted
two codes of one line                           merged in code queue order; both slots kept
two codes of one slot                           the later code (tile order) stays
write-back and fill of one line                 write-back first on md_req; memory in order
flush against codes of its channel              every earlier code merged before tileN_ready
                                                rises again after the packet
flush against other channels                    their codes wait; they do not extend the flush
configuration packet against tiles              applies to tiles whose first beat follows it
BIST start against traffic                      start waits for idle with every tileN_ready low
reset against a transfer in flight              sectors and requests not accepted by the 3rd clk
                                                edge that samples rst_n low are lost, and tile
                                                beats and fill responses accepted at edges 1 to
                                                3 are dropped
==============================================  ===================================================
