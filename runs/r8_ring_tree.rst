..
   ==========================================================================
   r8_ring_tree.rst
   Ring clock subtree of the ECO, release 1.1
   ==========================================================================

=================================================
Run R8: Ring Clock Subtree of the ECO, Release 1.1
=================================================

1 Result
========

Run R8 made the layout of release 1.1 again from the routed database of
release 1.0, with a new ring_clk subtree for the flops that the new ring
node adds. Everything else in the ECO is as in run R7. The equivalence
checker proved the final netlist equal to the patched RTL (EQUIVALENT,
exit 0), and the sign-off command on signoff/pushkar_tdb_eco.toml printed
SIGNOFF PASS (31 passed; levels, faults and record have nothing to judge),
with --record, which wrote the 1.1 rows of runs/signoff.csv. Every own
script passed on the 1.1 layout and failed on its bad input, the floorplan
check and the check of the stand-alone hand-off constraints included, which
failed in R7.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 164 s
   PASS  drc          3 of 3 items passed, 2079 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pushkar_tdb_eco: 31 passed; not applicable: levels, faults, record

The ring_clk spread fell from 158 ps to 46 ps, which is still over the
15 ps of release 1.0 that review finding E4 asks for. signoff/pending keeps
it open with the cause given in section 3.

2 Ring Clock Subtree
====================

In R7 the new flops hung from new leaves on 1.0's branch buffers and from
two copies of a branch buffer on 1.0's top buffer. The extra load slowed
1.0's branches unequally, and the spread reached 158 ps. In R8 the 173
flops that keep their 1.0 names return to their 1.0 leaves, each leaf
taking back its 1.0 load, and the 100 new flops get a subtree of their
own, which copies 1.0's path from the last root delay buffer down:

- a copy of the last root delay buffer, beside it, on the same input net,
  driving its own 770 um net east;
- a copy of the top buffer in the middle of its branches;
- three copies of a branch buffer, each with five or six leaves of about
  six flops.

1.0's root net and every 1.0 tree buffer so keep their 1.0 loads. After the
incremental route, flow/ring_eco.tcl extracts the wiring and times the
ring flops at the slow corner. It then sizes the 22 new buffers one at a
time, in three passes, for the least distance of the new flops from the
middle of the arrivals on 1.0's leaves, routes the resized cells again and
repeats. The first round resized seven buffers, the second two, and the
third none. The script's own figures, on the layout tool's extraction
without the sign-off command's corner scaling, are given in the following
table.

================  ========================  ===================  ====================
Stage             1.0 leaves (ns)           New leaves, mean     All flops (ns)
================  ========================  ===================  ====================
After routing     2.684 to 2.725            2.702                2.678 to 2.726
After round 1     2.688 to 2.730            2.699                2.687 to 2.730
After round 2     2.688 to 2.730            2.699                2.687 to 2.730
================  ========================  ===================  ====================

The skew schedule on the sign-off extraction gave the following figures.

==========================  ==================  ==================  ==================
Figure (slow corner)        Release 1.0 (R6)    Release 1.1 (R7)    Release 1.1 (R8)
==========================  ==================  ==================  ==================
Ring flops                  175                 275                 275
Mean insertion              2.667 ns            2.800 ns            2.765 ns
Arrivals                    2.662 to 2.677 ns   2.722 to 2.880 ns   2.739 to 2.785 ns
Spread                      15 ps               158 ps              46 ps
Fast corner arrivals        1.106 ns mean       1.133 to 1.213 ns   1.129 to 1.144 ns
==========================  ==================  ==================  ==================

3 Cause of the Remaining Spread
===============================

The new flops arrive from 2.739 to 2.768 ns, against 2.749 to 2.785 ns for
the flops on 1.0's leaves. 1.0's own leaves spread 36 ps where they
spread 15 ps in 1.0, although their buffers and loads are 1.0's. The ECO's
incremental global route leaves overflow in the node's rows, which now hold
1,112 cells where 842 stood, and the router then routes the nets around
that congestion again, 1.0's clock nets among them. The sign-off extraction
of 1.0's ring_clk nets above the leaves reads as given in the following
table.

======================  ===========  ===========  ==========
Net                     R6 (fF)      R8 (fF)      Change
======================  ===========  ===========  ==========
ring_clk_root8597       63.6         74.9         +11.2
clknet_0_ring_clk       80.6         104.0        +23.4
clknet_2_0__f_ring_clk  74.8         88.9         +14.2
clknet_2_1__f_ring_clk  27.3         46.8         +19.6
clknet_2_2__f_ring_clk  27.7         52.3         +24.7
clknet_2_3__f_ring_clk  28.4         44.8         +16.4
clknet_2_4__f_ring_clk  108.8        110.9        +2.0
======================  ===========  ===========  ==========

Branches 2_1 to 2_3, which run through the node's rows, gained the most,
and their leaves are the latest. The frozen table keeps 1.0's tree buffers,
so they cannot be resized to balance it again. Setting the global route to
accept its overflow changed nothing: the ring figures and cell counts came
out the same.

A fourth layout spread the new node's cells over an outline 1.22 times
wider, to keep 1.0's cell density in its rows. On the layout tool's own
extraction with the kit's rules, 1.0's leaves then spread 27 ps against
39 ps, but the new flops, farther apart, spread 39 ps, and the whole tree
39 ps against 43 ps for R8. That gain did not justify moving the node over
a larger area and taking 4,745 fill cells out, so it was not kept and not
signed off.

4 Attempts
==========

The layouts that were judged for the spread are given in the following
table. Tries 2 and 3 were read on the layout tool's own extraction with the
kit's rules, R7 and R8 by the skew schedule on the sign-off extraction.

====  ===============================================  ===========  ===========================================
Try   Tree of the new flops                            Spread       What failed
====  ===============================================  ===========  ===========================================
R7    new leaves on 1.0's branches, two copied         158 ps       the added load slowed 1.0's branches
      branch buffers on 1.0's top buffer                            unequally
2     own subtree, its top copy on 1.0's root net,     98 ps        the top copy loaded 1.0's root net, driven
      one round of sizing                                           by a small buffer, and 1.0's leaves came
                                                                    110 to 145 ps later
3     own subtree from a copy of the last root delay   87 ps        the top copy stood beside 1.0's, far from
      buffer, top copy beside 1.0's, sized for the                  the eastern branch, whose leaves came
      worst flop alone                                              late; sizing for the worst flop alone
                                                                    left the other buffers at their smallest
R8    as try 3, top copy in the middle of its          46 ps        1.0's own leaves spread 36 ps (section 3)
      branches, sized for the worst and the RMS
      distance, three rounds
====  ===============================================  ===========  ===========================================

5 Timing and Frozen Figures
===========================

The worst paths of each mode at the sign-off corners are given in the
following table, for release 1.0 (run R6, from the clean build of commit
3c1d794 that R7's record gives), for R7 and for R8.

=======  ==================  ==================================================================  ========  ========  ========
Mode     Check, corner       Worst path in R8                                                    1.0 (ns)  R7 (ns)   R8 (ns)
=======  ==================  ==================================================================  ========  ========  ========
func     setup, slow         ``u_bank_3.u_sram`` to ``u_xbar.capture_data[106]``                  +0.801    +0.800    +0.793
func     hold, slow          ``u_writer.bank_addr[4]`` to ``u_bank_1.u_sram``                     +0.336    +0.320    +0.319
func     hold, fast          ``u_writer.bank_addr[4]`` to ``u_bank_1.u_sram``                     +0.122    +0.092    +0.099
shift    setup, slow         ``ping_valid`` to ``u_scheduler.intake_mask[4]``                     +14.838   +14.832   +14.831
shift    hold, slow          ``u_writer.bank_addr[4]`` to ``u_bank_1.u_sram``                     +0.336    +0.320    +0.319
shift    hold, fast          ``u_ring.core_held_wdata[9]`` to ``u_core_regs.u_port.wdata[9]``     +0.122    +0.092    +0.076
=======  ==================  ==================================================================  ========  ========  ========

The worst shift hold path now starts in the new node: the ring tree's mean
moved 35 ps earlier, towards the core tree's 2.650 ns, so the held
registers launch earlier against the core registers that capture them. It
is met by 76 ps.

The frozen check passed with 738 cells added (at most 1,410), 424 removed,
283 resized, 388 moved (at most 846) and 1,672 nets routed again (at most
2,224). Chain 7 holds 275 flops (175 in 1.0), and the scan shift
simulation shifts all eight chains of the 1.1 netlist. Two repair cells that R7's routed repair legalized were left alone
by R8's, so the except list lost them. Cell area is 616,506 um2, total
power 18.19 mW, static IR drop 0.11% on VDD, DRC clean and LVS passes.

6 Own Checks on the Routed Layout
=================================

The floorplan check now follows scan links through the buffers, delay cells
and inverter pairs that repair adds after placement, and fails a link with
an odd number of inverters. A layout made by an ECO is held to the
utilization of the placed layout that it started from (53.4%, 1.0's), and
reports its own (55.5%). On R8 all 43 items passed, and the bad case, which
now also inverts a link of chain 2, failed on each of its items on both
releases. With the narrower ring spread the stand-alone hand-off
constraints time every port within 1 ps of the project's own in both modes
at both corners (largest difference 0.3 ps).

7 Clean Sign-off, Run R9
========================

``make signoff`` was then run from a clean clone of commit a4ccb3f into an
empty build folder. It built release 1.0 to GDS, signed it off, ran the
own scripts on it, built release 1.1 by the ECO, proved its netlist equal
to the patched RTL, signed it off and ran the own scripts on it. The ECO's
report came out line for line as in R8, and the recorded figures of both
configurations came out again, as the following lines of its log show.

.. code-block:: text

   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults
   Verdict: EQUIVALENT (exit 0)
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb_eco: 32 passed; not applicable: levels, faults
   43 checks, 0 failed
   ring   ring_clk    275     2.700   2.765  2.739  2.785   1.138  1.129  1.144

Every own script passed on both layouts, and each of the nine bad-input
runs failed as it should on both, 18 in all.

8 Not Checked
=============

The spread limit of review finding E4 is not met. The ECO's frozen except
list names repair cells of this layout, and a change of the patch needs it
renewed, which the frozen check's ``listed`` item enforces. The DRC deck's
density rules and the stricter antenna deck were not run, and the abstract
of 1.1 has not been placed in a chip.

.. image:: eco_west_r8.png
   :alt: West end of the 1.1 layout of run R8, with the new ring node in
         the rows between the west edge and table A
