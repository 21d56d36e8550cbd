..
   ==========================================================================
   l16_l18_derivative.rst
   First synthesis, placement and clock trees of release 1.5
   ==========================================================================

=====================================================
Runs S3, P5 and L16 to L18: the Four-Lane Derivative
=====================================================

1 First Synthesis and Outline
=============================

Run S3 synthesized the head's RTL with the top's LANES default at 4, at the
constraints' core period of 7.692 ns. It gave 41,926 cells, of which 2,651
are buffers that the flow removes before placement, against 30,845 for the
same RTL at LANES 2 (release 1.4). The two more lanes account for 10,476 of
the 11,081 more cells. The cells by unit are given in the Block
Specification, section 17.1. Synthesis's own estimate of the worst slack,
with ideal clocks and wires by fan-out, was -1.570 ns.

With flops at their scan twins' area and the buffers left out, the cells
take 664,056 um2, which with the macros' 911,417 um2 at 52% gives a core of
3,029,756 um2, 230 rows by 7,260 sites, and a die of 3,500.16 um by 884.52
um (Block Specification, section 17.2).

2 First Placement
=================

Run P5 is ``make place`` and ``make path-classes`` at 7.692 ns, with scan
flops, clock gates, OCV and uncertainty in place. Global placement put
664,128 um2 of cells, and the spare groups added 1,344 cells (112 groups,
1.71% of the standard-cell area). The floorplan and scan check passed all
48 items. The worst setup slack of each path class, on placement estimates
with ideal clocks, reads as follows (excerpt).

.. code-block:: text

   class                            slack  worst path
   bank read to capture             0.071  u_bank_2.u_sram/B_DOUT[16] -> u_xbar.capture_data[80]$_DFFE_PP0P_/D
   crossbar out                     4.672  g_lane[3].u_lane.read_bank[0]$_DFFE_PN0P_/Q -> u_xbar.bank_addr[2]$_DFFE_PP0P_/D
   crossbar back                    4.045  u_xbar.capture_data[1]$_DFFE_PP0P_/Q -> g_lane[1].u_lane.sample_q[1]$_DFFE_PN0P_/D
   beam FIFO read                   0.726  u_beam_out.u_fifo.u_sram/B_DOUT[28] -> u_beam_out.prefetch[2][28]$_DFFE_PP0P_/D
   lanes, other                     0.382  g_lane[3].u_lane.cos_held[2]$_DFFE_PN0P_/Q -> g_lane[3].u_lane.product_qc[26]$_DFFE_PN0P_/D
   filter                           0.458  u_filter.stage_valid[1]$_DFF_PP0_/Q -> u_filter.accumulator[35]$_DFF_PP0_/D
   ping intake                      1.139  ping_valid -> u_scheduler.intake_length[3]$_DFFE_PP0P_/D
   sector fires and ping_ready     -0.042  u_core_reset.stage[1]$_DFF_PN0_/Q -> ping_ready

The new risks of the plan did not bind. The lanes and their merge into the
filter keep +0.382 and +0.458 ns, and the crossbar runs, now up to about 2.8
mm, keep more than 4 ns both ways. The bank reads keep +0.071 ns, short of
the margin of 0.2 ns, as in release 1.4, and the offset group serves them.
The one negative class is the output path from the core reset synchronizer
to ``ping_ready`` under ideal clocks, which the tree and repair closed
(+0.087 ns at sign-off on L18). No RTL stage was added.

3 Clock Trees
=============

Each root delay chain starts as one buffer and six (core, rx) or eight
(ring) short delay cells, and the routed repair stage trims it to the
nominal insertion (Block Specification, section 17.4). L16 ran the trim
with no offset, so that it hit 2.7 ns on the flow's own extraction, and the
sign-off command then read each mean later by an amount that grows with
the tree's wire. Those differences are the offsets that the flow now
states. L17 was the same layout with the offsets. Both ran at four threads.
L18 is the main flow at eight threads, which ``make signoff`` uses and
which rebuilds L18 byte for byte (DEF md5 872735cd); its global placement
equals L16's, and its tree and routes differ. The bank read group was
scheduled at 2.200 ns on L16 and L17 and at 2.300 ns on L18. The trim
reports and the sign-off means are given in the following table.

=========  ========  ======  ==============  ==============  ==============
Run        Clock     Offset  Before trim     After trim      Sign-off,
                             (flow)          (flow)          slow
=========  ========  ======  ==============  ==============  ==============
L16        core_clk  0       2.551 ns        2.708 ns        2.782 ns
L16        rx_clk    0       2.389 ns        2.704 ns        2.765 ns
L16        ring_clk  0       2.366 ns        2.681 ns        2.709 ns
L17        core_clk  -0.074  2.551 ns        2.630 ns        2.704 ns
L17        rx_clk    -0.061  2.389 ns        2.625 ns        2.686 ns
L17        ring_clk  -0.028  2.366 ns        2.681 ns        2.710 ns
L18        core_clk  -0.074  2.546 ns        2.625 ns        2.703 ns
L18        rx_clk    -0.061  2.385 ns        2.621 ns        2.679 ns
L18        ring_clk  -0.028  2.358 ns        2.673 ns        2.712 ns
=========  ========  ======  ==============  ==============  ==============

Each swap of a short delay cell for a long one moved a mean by 0.079 ns.
With the offsets, every mean lay within 21 ps of 2.7 ns at sign-off on the
first layout that used them and again on L18's new tree, so the method needs
no search. The fast means on L18 are 1.142, 1.157 and 1.139 ns.

On L17 the bank read group arrived at 2.217 to 2.261 ns and the reads kept
+0.352 ns, 0.15 ns over their margin. L18 schedules the group at 2.300 ns
and aims it at 2.36 ns on the flow's estimates. Its arrivals were 2.313 to
2.353 ns, and the reads kept +0.240 ns.

4 Sign-off Checks on the Layouts
================================

L16 was read by the sign-off command's slack, clock and electrical checks,
L17 and L18 by those and the placement and power checks, each alone into a
folder of its own. The figures are given in the following table.

==========================  ==========  ==========  ==========
Figure                      L16         L17         L18
==========================  ==========  ==========  ==========
Setup, func, slow           +0.188 ns   +0.191 ns   +0.087 ns
Bank reads, slow            +0.353 ns   +0.352 ns   +0.240 ns
Hold, fast                  +0.049 ns   +0.055 ns   +0.060 ns
Core skew (sign-off)        0.161 ns    0.160 ns    0.170 ns
Clock pin slew, typical     114.6 ps    114.6 ps    112.7 ps
Cell area                   n/a         742,420     739,221
                                        um2         um2
Workload power              n/a         n/a         23.795 mW
==========================  ==========  ==========  ==========

The worst setup path of each layout is the output path from the core reset
synchronizer to ``ping_ready``. The power check failed twice on L17. In
the first run the design file's runs did not yet add ``+lanes=4``, so the
workload ran the two-lane bench against the four-lane netlist and failed on
its first swath B beam. In the second the configuration named the workload
run without ``+lanes=4``, which matched no run. It names the run at LANES 4
since L18. The own checks of the skew schedule (with its
three bad cases), the hold-buffer area (1.38%), the placed-cell count
(48,056 besides spares, at most 50,000), the floorplan and scan check and
the supply sources passed on L18. Two bad cases of the skew schedule check
had to move with the layout: one named a lane register by its synthesis
suffix, which changed at LANES 4, and the core tree delayed by 150 ps now
also fails the core mean, since the core mean lies at the nominal.
