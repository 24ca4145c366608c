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
