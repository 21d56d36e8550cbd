..
   ==========================================================================
   m1_mutants.rst
   First mutant run of the testbench and its answers
   ==========================================================================

==========================
Run M1: First Mutant Draw
==========================

1 Result
========

The sign-off command's mutant check ran on the RTL and testbench of commit
25e5d72, with the default draw. The bench caught 26 of the 30 mutants drawn
over all modules and 18 of the 20 drawn in control logic, which meets both
bars (26 and 14). Coverage of lines and branches passed in the same run; the
one branch left uncovered is the mixer's saturation
(``separation_filter.sv``, ``mix_shifted[24] != mix_shifted[23]``), which the
limited beam amplitude at the ports does not reach.

2 Survivors
===========

The survivors and the answer to each are given in the following table.

====  ===================================================  ================================================================
No.   Mutant                                               Answer
====  ===================================================  ================================================================
5     rx_regs: one bit of the stave index constant         New test in test=ring: a distinct coefficient is written to
      inverted in the shading write decode                 every stave and all 64 are read back. A copy of the RTL with
                                                           the decode changed to stave s ^ 2 now fails test=ring.
16    rx_regs: the clock gate enable of coefficient 60     Caught by the same test, since coefficient 60 is now written
      stuck at 0                                           and read back.
19    reset_sync: scan_mode stuck at 0 in the bypass of    New tests in test=ring. With scan_mode high the core leaves
      the rx reset synchronizer (named by the shared       reset with its pin, so ping_ready must rise 0.5 ns after it;
      scan_mode net of u_core_reset)                       and with rx_clk stopped the core must see rx running once the
                                                           rx pin rises, which only the bypass allows. Copies of the RTL
                                                           with either synchronizer's scan_mode tied low now fail
                                                           test=ring. The first rerun of the draw, with only the core
                                                           test, still showed this survivor, which is how the rx case
                                                           was found.
25    lane_sequencer: frame length of the case with no     No test can reach it. frame_len is taken only at a frame start,
      swath enabled                                        and a frame never starts with no swath enabled.
91    reg_port: the end of the three-cycle confirm         Not observable within the specification. The window only
      window inverted, so the window is one cycle          decides whether an access that meets a ring reset is done or
                                                           not, and the Pushkar-TDB Interface Specification (section 5.2)
                                                           allows both. It is listed as a weakness of the bench.
100   lane_sequencer: the branch that starts the second    No test can reach it. The mutant sets swath_now after a
      swath taken in its own register's logic at the end   one-swath frame has ended, and the next frame start loads
      of a one-swath frame                                 swath_now before anything reads it.
====  ===================================================  ================================================================

The reasoning for 25 and 100 was done by reading the RTL; the sign-off
command's own proof did not settle them within its time.
