..
   ==========================================================================
   s1_s2_first_synthesis.rst
   First synthesis and the choice of LANES
   ==========================================================================

=====================================
Runs S1 and S2: First Synthesis Count
=====================================

1 Purpose
=========

The plan sets LANES at the first synthesis to the value, from 2 to 4, whose
synthesized cell count plus the cells that placement adds comes nearest the
planned 32,000 placed cells. Placement adds about 3,200 cells: tie cells for
the SRAMs' unused inputs, about 600 clock buffers under the fanout limit of
8, and about 800 crossbar repeaters.

2 Counts
========

Both runs synthesized the full RTL at the slow corner with every register
kept by name. The counts by unit are given in the following table, as the
synthesis report prints them (buffers included).

======================  ===========  ===========
Unit                    S1, LANES 4  S2, LANES 2
======================  ===========  ===========
Each MAC lane           5,220        5,459
Transmit scheduler      5,607        4,895
Separation filter       3,407        3,900
Stave writer            3,302        3,274
Rx registers            2,464        2,476
Beam output             948          940
Crossbar                724          881
Ring node               739          724
Core registers          725          689
Tables, two             869          856
Lane merge              329          218
Sequencer               359          265
Rest                    856          357
Total                   41,215       30,411
======================  ===========  ===========

S2 has 2,715 buffers among its 30,411 cells, which the flow removes before
placement. S1 read an earlier version of the lane, sequencer and filter RTL
than S2, so the units' counts differ by more than the lane count alone.

3 Choice
========

With the 3,200 additions, LANES 4 comes to about 44,400 cells, LANES 3 to
about 39,000 (S1 less one lane), and LANES 2 to about 33,600. LANES 2 is
nearest 32,000, so the design is built with LANES 2, 64 beams per swath and
frames of 128 words. The throughput does not change, because every lane
still spends 64 cycles on a beam and a frame still takes 4,096 lane cycles.

The units that exceed the plan's estimates are the rx registers, whose 64
shading coefficients alone are 1,024 flip-flops, the scheduler with its 512
vector bits and 128 bits of pulse and test vector, and the filter with its
input queue. They were not cut to raise LANES, since no logic is removed or
added to reach a size.

4 What was not checked
======================

The additions of 3,200 cells are the plan's estimate; the clock tree and the
repairs that produce them have not been built yet.
