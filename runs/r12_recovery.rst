..
   ==========================================================================
   r12_recovery.rst
   Area and power recovery, release 1.2
   ==========================================================================

====================================================
Runs W1 to R12: Area and Power Recovery, Release 1.2
====================================================

1 Result
========

Release 1.2 is a new layout of the block from the main flow, with release
1.1's function folded into the RTL (commit 898d71d). Run R12 is its first
layout. It meets the placed-cell bound, the power goal, the spare-cell
targets and every target of release 1.0, and misses the area goal by
2,195 um2, which tb/pending listed with its cause. The sign-off figures of
R12 are given in section 6. Runs E7 to E9 later closed the area goal and the
Liberty views, and run R15 replaces R12 as release 1.2's layout
(r15_area_views.rst).

The figures of release 1.1 (run R8) and release 1.2 (run R12) are given in
the following table. Cells are counted by scripts/cell_counts.tcl on the
final DEF, and power by the sign-off command's power check (run
``test=workload`` whole, mode func, typical corner), run W1 for 1.1.

================================  ===========  ===========
Figure                            1.1 (R8/W1)  1.2 (R12)
================================  ===========  ===========
Function logic                    24,276       23,229
Flops                             4,630        4,630
Clock gates                       93           93
Clock tree buffers                1,799        1,173
Repair cells                      5,551        5,375
of which rebuffers                4,703        1,362
Hold buffers                      1,218        993
Tie cells                         1,757        259
Port buffers                      136          134
Placed cells, spares apart        39,460       35,886
Spare cells                       0            1,200
Cell area, spares in (um2)        616,506      592,195
Power (mW)                        18.190       16.108
Clock power (mW)                  4.899        3.090
Sequential power (mW)             8.692        8.558
Combinational power (mW)          3.552        3.412
Macro power (mW)                  1.048        1.047
================================  ===========  ===========

2 Power of Release 1.1 (W1)
===========================

W1 ran the power check alone (``signoff run signoff/pushkar_tdb_eco.toml
--only power``, its own output folder) in a checkout of a4ccb3f on the
routed layout of run R8, whose 42 input files had the hashes that R8's
report records. It gave 18.190 mW, the figure of R8, and set the goal at
18.190 - 0.1 (18.190 - 1.048) = 16.476 mW. The check's table of instances,
summed by class, put 8.69 mW in the flops, 4.83 mW in the clock buffers,
2.57 mW in the logic, 1.05 mW in the SRAMs and 0.76 mW in the rebuffers.
The flops' share is their clock pins' internal power, which no layout
change reaches without more clock gating, so the clock tree came first.

3 Rebuffers (E1)
================

Counting the cells of each saved stage of 1.0's flow showed every rebuffer
coming from global placement: 5,495 after it, 4,761 at the end. The placer's
timing-driven mode repairs under ideal clocks on placement estimates and
keeps what it adds. E1 kept those repairs virtual (``GPL_KEEP_OVERFLOW =
0``). The placement repair then reported 749 nets over the fan-out limit of
8, 589 over the slew limit and 150 over the load limit, and added 5,043
buffers in 1,208 nets, with the reset and scan enable nets among them. Most
of the rebuffers were therefore fan-out buffering that the block needs, and
the repair cells at the end came to 5,368 against 5,548. The workload power
fell from 18.19 mW to 17.75 mW, with the clock buffers at 4.53 mW and the
logic at 2.41 mW.

The counts of R12 by stage are given in the following table.

=====================  ========  =========  ======  =====  ======  ====
Stage                  Rebuffer  Load slew  Fanout  Remap  Hold    Tie
=====================  ========  =========  ======  =====  ======  ====
Global placement       0         0          0       0      0       0
Placement repair       0         4,235      790     0      0       254
Clock tree and repair  1,362     3,070      452     105    541     254
Global routing         1,362     3,070      819     105    808     254
Routed repair          1,362     3,072      819     105    993     254
=====================  ========  =========  ======  =====  ======  ====

4 Clock Tree (E2)
=================

The tree builder's log gave the cause of the tree's power: "leaves of the
tree aim at a slew of 83.6 ps at the registers (the libraries' pace)". The
core_clk leaves took 3 or 4 registers on average (fan-out 1:43, 2:136,
3:247, 4:313, 5:114) and the tree had 1,110 core_clk buffers. Sign-off
allows 150 ps at the typical corner. E2 aimed at 180 ps at the slow corner
with 100 um clusters: 772 core_clk buffers, mostly 5 to 8 registers a
leaf, clock buffer power 3.34 mW against 4.53 mW in E1, and a worst clock
pin slew of 114 ps at the typical corner. With E1, the workload power was
16.469 mW.

5 Ties, Spares, Recovery, Hold and the Tree's Aim (R10 to R12, E3 to E5)
========================================================================

R10 ran the folded RTL on 1.1's settings with the power recovery of the
routed repair added: it sized 694 cells, 685 of them down, for -0.1% of
area, and gave 17.78 mW. Most of the logic is already at its smallest size.

R11 is the first layout with every change: the placer's buffers virtual,
the tree of E2, the shared SRAM ties (1,757 to 259), the spare groups
(100 groups, 1,200 cells, 10,342 um2) and the recovery. It gave 36,168
placed cells, 596,925 um2 and 16.539 mW, over all three bounds. Against E2
it lost 0.07 mW in the clock buffers, which the spare groups' places moved.

E3 synthesized for area instead of speed: 891 um2 less at the floorplan and
0.63 ns of setup after the tree against 0.84 ns. It was stopped there and
not taken. E4 halved the hold margins (0.1 to 0.05 ns in the flow and on
the routed block), since sign-off's extraction had read hold at most
0.032 ns below the layout tool's: 125 fewer hold cells and 0.061 ns of hold
at sign-off. R12 took E4's margins and aimed the tree at 220 ps, from R11's
111 ps at the typical corner for a 180 ps aim. It gave 35,886 cells,
592,195 um2 and 16.108 mW, with a worst clock pin slew of 129 ps.

The hold cells of R12 lay mostly at SRAM data inputs (475, the tables and
the filter state 344 of them) and at flop data inputs (375). E5 scheduled
every SRAM clock 0.45 ns ahead of the registers, moving each SRAM's leaf
buffer up the tree: 232 fewer hold cells, 1,100 um2 less and 1.01 ns of
setup. But the moved leaves gave the tree's top buffer 14 loads against
the limit of 8, which sign-off's electrical check failed, and a second
version that kept to the limit moved the table leaves onto the root delay
chain, whose added load delayed the whole core tree by up to 1 ns at the
tables. E5 was stopped and not taken. E6 then took the 10% slew and load margins
off the placement and global-route repairs, since the routed repair judges
slews on the extraction with 25% in hand: the placement repair buffered
1,225 nets instead of 1,208, and the layout came to 593,004 um2, 809 um2
over R12. It was not taken. The area goal stays open at R12's 592,195 um2.

6 Sign-off of R12
=================
R12 ran ``make signoff`` with ``--record`` in the work tree on the layout
above (commit 099e82b). The sign-off command failed two checks on faults of
its configuration. The crossings check found 92 unlisted crossings from the
ring node's held request registers, which the fold had left named by 1.0's
packet register. The structure check failed an entry for the spare outputs
that matched nothing, since an open output is no constant output. Commit
9480854 mended both, and the two checks then passed alone on the same
layout. Of the own scripts, the check of the Liberty views failed, as
section 7 gives, and every other one passed and failed on its bad input.

R13 ran ``make signoff`` with ``--record`` from a clean clone of 3a3c94b
into an empty build folder. Its DEF equals R12's byte for byte, and it
printed the following lines.

.. code-block:: text

   PASS  crossings    16 of 16 items passed, 70 s
   PASS  slack        39 of 39 items passed, 148 s
   PASS  power        5 of 5 items passed, 568 s
   PASS  lvs          12 of 12 items passed, 658 s
   PASS  drc          3 of 3 items passed, 1929 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail cell_area_um2: 5.9219e+05 (at most 5.9e+05) [open: ...]
   SIGNOFF OPEN pushkar_tdb (not signed off): 29 passed; open: goals;
   not applicable: frozen, levels, faults, record

The own scripts' main figures on R12's layout are given in the following
table.

=================================  ==========================================
Script                             Result
=================================  ==========================================
Scan shift                         every chain shifts, 630 cycles a pattern
Skew schedule                      core mean 2.608 ns, skew 0.400 ns; rx mean
                                   2.634 ns; ring 2.694 to 2.712 ns
Hold buffers                       1.69% of the standard-cell area
Cell count                         35,886 placed, spares apart
Floorplan, scan and spares         48 items pass on the placed layout
Four-state run, LANES 3 and 4      pass
Supply sources, abstract,          pass
stand-alone constraints
Liberty views                      fail at ping_valid, slow corner (section 7)
=================================  ==========================================

Not run: the DRC deck's density rules, the stricter antenna deck, and the
sign-off command's ``--release`` run, which cannot pass while an item is
open.

7 Liberty Views
===============

The check of the views failed at seven ports that passed on the 1.1
layout. Six ping_data inputs read hold 7 ps lower in the view than in the
flat block, 2 ps beyond their tolerance, and ping_valid read setup 52 ps
higher (func, slow corner). The check measures the difference between the
layout tool's timer, which writes the views, and OpenSTA, but added it at
outputs alone. Timed in both, the flat block gave ping_valid 1.150 ns in the
layout tool and 1.133 ns in OpenSTA, and the ping_data hold differences were
all timer difference. With that term added at inputs too (commit 5c3d4fd),
the ping_data inputs pass and ping_valid still fails: its view, 1.185 ns,
is 35 ps over the layout tool's own timing, beyond the tolerance of 31 ps.
Its path runs through the intake's OR4 (u_scheduler._6376_), whose delay the
two timers put 55 ps apart, and a fan-out tree that the placement repair
built. tb/pending lists the port, and the integration notes give the
chip the margin to take.

.. code-block:: text

   FAIL  ping_valid         input  data       1.133   1.185  +0.0518     0.655   0.658  +0.0030   0.0307 0.0494
   func slow_1p08V_125C: Largest difference +0.0518 ns at ping_valid 156 checks, 1 failed
   func fast_1p32V_m40C: Largest difference +0.0270 ns at ping_valid 156 checks, 0 failed
