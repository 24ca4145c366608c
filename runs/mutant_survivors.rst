.. ======================================================================
.. mutant_survivors.rst : mutants that the bench does not catch
.. ======================================================================

=================================
Runs M1 and M2: mutant survivors
=================================

The mutant check passes its bars at both levels (commit d83d5ed, as CI runs
it), and the survivors below remain. Each is a miss of the testbench, kept
listed until a better test catches it.

The survivors of the top's draw (run M1) are listed in the following table.

=====================================  ==================================================  ==============================================
Place                                  Mutation                                            State
=====================================  ==================================================  ==============================================
lane_control.sv:123                    held[2] stuck at 0 in the lane's in_ready           lane-full stall cases in run edge reach only
                                                                                           6 to 8 held tiles; not caught
csc_clock_reset.sv:120                 cache_hold_reg[0] stuck at 0                        removes one enabled cycle about 4 cycles after
                                                                                           the cache's last activity; no effect at the
                                                                                           ports found, possibly equivalent
csc_steer.sv:388                       first_beat[i] term stuck at 1 in older_reg          the wrong bit is cleared before the channel has
                                                                                           a tile pending; possibly equivalent
lane_bist.sv:180                       ~bist_fail[m] stuck at 1 (later failing word wins)  caught only where the second stuck-at-1 word
                                                                                           lies in a selected macro of that lane
lane_control.sv:89                     raw_parity compare stuck at 1                       raw tiles of both parities in a row are needed
=====================================  ==================================================  ==============================================

The survivors of the lane's own draw (run M2) are listed in the following
table.

=====================================  ==================================================  ==============================================
Place                                  Mutation                                            State
=====================================  ==================================================  ==============================================
lane_control.sv:175                    sram_addr[19] inverted                              one address bit of a residual SRAM inverted at
                                                                                           every access, equivalent at the ports
lane_plane.sv:61                       bit 9 of the scaled difference inverted             changes a gradient by one only near rounding
                                                                                           points; needs a sweep of every corner
                                                                                           difference
lane_predictor.sv:152                  bit 2 of 3 x gx stuck at 0                          as above, for the prediction of column 3
lane_packer.sv:438                     first_row inverted in back_slot                     not analysed
lane_output.sv:61                      push position compare stuck at 1                    not analysed
lane_packer.sv:418                     queued inverted                                     not analysed
sram_64x256.sv:49                      read register loaded every cycle                    read data is used only in the cycle after the
                                                                                           read at P = 32; possibly equivalent
=====================================  ==================================================  ==============================================

Run M3 (the top's draw of run T7's sign-off) left six survivors, and the
bench of commit 839a62d answers them. The bench now compares the
four lanes' timing (the lanes are identical, so a group of tiles alone on a
channel must take its beats and give its sectors in the same cycles on each
channel), and its BIST fault run adds a third BIST run, so that every lane
macro is selected in one of the three. Each catch was seen on sign-off's
mutant netlist of run T7 and on a copy of the RTL with the mutation, and the
real RTL passes. sign-off's bench, coverage and mutant checks alone then
passed (28 of 30 mutants caught, 19 of 20 in control logic).

The survivors of that draw are listed in the following table.

=====================================  ==================================================  ==============================================
Place                                  Mutation                                            State
=====================================  ==================================================  ==============================================
lane_output.sv:60                      held == 0 term stuck at 0 in bypass                 caught: channel 1's sectors of a tile come one
                                                                                           cycle later than channel 0's (latency run)
lane_bist.sv:180                       ~bist_fail[m] stuck at 1 (later failing word wins)  caught: BIST_ADDR of macro 11 reads 50, not 37
                                                                                           (bist_fault run, third BIST run)
lane_control.sv:89                     raw_parity compare stuck at 1                       caught: a compressed tile 10 cycles behind a raw
                                                                                           tile gives its sectors 11 cycles later on
                                                                                           channel 1 (latency run)
lane_control.sv:123                    held[2] stuck at 0 in the lane's in_ready           argued equivalent: held stays at 3 or less
                                                                                           whenever the rest of allow is true, since the
                                                                                           predictor runs at most two tiles ahead of the
                                                                                           packer and the input stage one ahead of the
                                                                                           predictor; port traces of all twelve runs equal
csc_clock_reset.sv:120                 cache_hold_reg[0] stuck at 0                        argued equivalent: the dropped edge is the fifth
                                                                                           after the cache's term falls, when nothing that
                                                                                           the cache acts on can arrive (a code is announced
                                                                                           a cycle ahead); port traces of all runs equal
csc_steer.sv:394                       first_beat[1] stuck at 1 in older_reg               argued equivalent: the bit that is not cleared
                                                                                           was written at channel 1's last first beat, at
                                                                                           least 8 cycles back, and a tile waits at most 4
                                                                                           cycles, so it already holds 0; port traces of
                                                                                           all runs equal
=====================================  ==================================================  ==============================================

The three arguments are by reasoning and port traces, not by a formal
proof, so those survivors stay listed. The lane comparison catches a change
in one lane; a slip of one cycle in all four lanes alike would only meet
the 40 cycle latency bound.

