..
   ==========================================================================
   p1_placement.rst
   First global placement of the full block
   ==========================================================================

==================================
Run P1: First Global Placement
==================================

1 Result
========

Run P1 took the full RTL at LANES 2 (commit 25e5d72) through synthesis, the
floorplan, the scan swap, the power grid, pin placement, global placement
and scan stitching. The placed layout is shown in ``placed.png``. The main
figures are given in the following table.

=======================================  ================================
Figure                                   P1
=======================================  ================================
Core                                     3,324.0 x 827.8 um, 4.02 to 1
Utilization at the floorplan             52.0%
Utilization after placement              53.4%
Placed instances                         34,387
Standard-cell area                       556,934 um2
Macro area                               911,417 um2
Scan flip-flops and chains               4,530 in 8 chains
Worst setup slack, core_clk, slow        +0.725 ns
Total negative slack                     0.000 ns
Equivalence of placed netlist and RTL    proved
=======================================  ================================

2 Paths
=======

The worst core paths are every bank read into the crossbar's capture
registers, for example::

   u_bank_3.u_sram B_CLK -> B_DOUT (6.9 ns) -> u_xbar.capture_data[97]

The SRAM's own slow-corner access takes most of the period, as the plan
expected. These paths have +0.7 ns with ideal clocks, so no early clock
group for the bank read clocks is needed yet; the decision waits for the
clock tree and the extracted timing. The worst rx and ring paths have more
than 43 ns of slack. The crossbar runs of review finding B3 are not among
the worst paths.

3 Open at this stage
====================

The placement's electrical report still shows slew above 0.6 ns on six
write data pins of bank 1, 0.10 pF on one table output against 0.06 pF, and
fanout 9 on six nets against 8. Repair after placement is left to the next
stages. Hold, clock insertion and skew, routing, IR drop and the sign-off
timing were not run. The equivalence check took unknown values of the RTL
as free choices (dont_care), because the RTL of an earlier commit read past
the end of two three-entry queues; that read was removed, and the check with
unknown values kept as unknown has not been run again.
