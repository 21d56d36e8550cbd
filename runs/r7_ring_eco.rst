..
   ==========================================================================
   r7_ring_eco.rst
   Ring access time-out as an ECO, release 1.1
   ==========================================================================

=====================================================
Run R7: Ring Access Time-out as an ECO, Release 1.1
=====================================================

1 Result
========

Run R7 made release 1.1 from the routed database of release 1.0. ``make
ring-eco`` built 1.0 to GDS, applied eco/ring_node.patch and
eco/bench.patch to a copy of the sources, synthesized the patched RTL, and
ran flow/ring_eco.tcl on 1.0's repaired routed database, followed by 1.0's
own routed repair, fill and GDS stages in the ``ring_eco`` variant. The
equivalence checker proved the final netlist equal to the patched RTL
(EQUIVALENT, exit 0). The sign-off command on signoff/pushkar_tdb_eco.toml
printed SIGNOFF PASS (31 passed; levels and faults have nothing to
judge, and record was being written), with --record, which wrote the 1.1
rows of runs/signoff.csv. ``signoff run signoff/pushkar_tdb_eco.toml
--release`` on the same build, with the committed 1.1 views, then printed
SIGNOFF PASS (32 passed, record among them; levels and faults have nothing
to judge).

That run checked the bench of 1.0 on the patched RTL, since the bench patch
landed while it ran. The design, bench, coverage and mutant checks were
then run alone on the same commit with eco/bench.patch applied: all four
passed, with 12 runs of the bench, lines and branches covered to 99.7% and
99.6%, and 29 of 30 mutants caught over all modules and 18 of 20 in control
logic. The three survivors (25, 90 and 99) are those of 1.0, and
tb/README.rst gives why no test at the ports can catch them.

The project's own scripts were then run on the 1.1 layout with the patched
bench. The scan shift simulation (all eight chains shift, chain 7 of 275),
the skew schedule, the hold-buffer area (2.02%), the four-state run, the
bench at LANES 3 and 4, the supply sources, the check of the timing models
(largest difference 34.9 ps, at stave_valid, as in 1.0) and the abstract
check passed, and each failed on its bad input. Two failed:

- the floorplan check, 10 of 43 items: it was written for the placed
  layout, and on the routed one its utilization item reads the repaired
  cell area (55.5%) and its chain tracer does not follow the hold buffers
  on scan links;
- the check of the stand-alone hand-off constraints, 20 of 156 ports in
  func at the slow corner: the ring ports differ from the project's own
  constraints by up to 8.7 ps, against 1 ps, because the file names one
  reference register for ring_clk and no register sits near the mean at
  both corners with the wider ring spread (section 5). Its bad-input run
  fails for the same reason.

.. code-block:: text

   FAIL  ring_out_valid     output  46.119      46.128   +0.0087     0.710       0.702   -0.0079   -
   func slow_1p08V_125C: Largest difference -0.0087 ns at ring_in_data[0], tolerance 0.0010 ns 156 checks, 20 failed

The ECO layout was made from commit 7267008 with the bench merged into the
work tree. Commit 0088e91 changes only the own checks and the listing of the
patched sources; a build of it reran the synthesis of the patched RTL,
which gave the same netlist, and no later stage.

The layout picture below shows the west end of the ECO layout, with the
ring pins on the west edge, table A's SRAM above and the ring node's rows
in the middle of the band.

.. image:: eco_west.png
   :alt: West end of the release 1.1 layout

2 The ECO
=========

The patch changes the ring node alone, and synthesis gives the node 1,112
cells with 275 flops, against 747 cells and 175 flops in 1.0. The script
finds the old node's cells by their instance prefix, and with them every
buffer, inverter and rebuilt gate that 1.0's repair placed on the node's
own nets or scan links, since nothing else uses them. Every signal that
crosses the node's edge is matched by the cells and ports on its outside:
a signal that leaves the node takes over the net that the old node drove,
and one that enters joins the branch that fed the same register in 1.0.
The top level's own cells are numbered anew in each synthesis, so an
outside top-level cell is found by its function and what drives it.

The ECO's figures are given in the following table, from the script's
report and the frozen check.

========================================================  ===========
Figure                                                    R7
========================================================  ===========
Cells of the 1.0 node removed                             698
Repair cells that served only the 1.0 node, removed       144
Repair cells left without a load by the new wiring,       44
removed
Cells of the new node placed                              1,112
New ring_clk leaf and branch buffers                      17 and 2
Cells that the routed repair added, resized or moved      103
Chain 7, flops                                            275 (175 in 1.0)
Sign-off frozen check: cells added, removed, resized      730, 424, 285, 391; 1,666
and moved, nets routed again
========================================================  ===========

The new cells start where the old cell of their name stood, else at the
middle of their placed neighbours inside the old node's outline, and are
legalized with every other cell locked. The new node stands where 1.0's
global placement put the old one, 630 um to 1,000 um from the west edge
and beside the register banks, not against the ring pins. The 173 flops
that keep their names return to their 1.0 clock leaves, each leaf taking
back the number of ring flops that it clocked before. The 100 new flops get
17 leaves of six, under two copies of a ring_clk branch buffer driven from
the branch's own parent, so every flop stays at the depth of 1.0's tree.
Chain 7 is stitched again by place over all 275 ring flops and ends on
``u_ring.out_data[1]``, which no other clock feeds.

3 Runs to Closure
=================

Five attempts came before this layout, each judged by the frozen check,
the skew schedule and the sign-off command's layout groups, and each fix
went into the next. The cause and fix of each are given in the following
table.

====  ===============================================  =====================================================
Try   What failed                                      Cause and fix
====  ===============================================  =====================================================
1     FLW-0954: a driver of the new node not found     The top level's cells are numbered anew by each
                                                       synthesis. Outside top-level cells are found by
                                                       function and drivers.
2     ``ring_clk mean 2.850 ns``, against 2.7 +- 0.12  New flops filled the old leaves to the fanout
                                                       limit of 8. Old leaves now take back their 1.0
                                                       load, and the new flops get leaves of their own.
3     structure: 8 undriven pins (``rebuffer2197.A``)  Repair inverters inside the old node stayed behind.
                                                       They now go with the node.
4     structure: 1 undriven pin (``remap8958.B``)      A gate that repair rebuilt inside the node stayed
                                                       behind. Any repair cell driven from and loading
                                                       only the node now goes with it.
5     electrical: 3 pins at 1.378 ns, limit 1.25 ns    The routed repair's 10% slew margin was too small
      (``u_ring._1064_/Y``)                            for hand-placed cells, since sign-off reads the
                                                       slow corner's wire capacitance 12% over the
                                                       extraction rules. The ECO variant repairs with 25%.
====  ===============================================  =====================================================

A repair on placement estimates inside the ECO script, with every other
cell held, was tried between tries 5 and 6. The layout tool's repair moved
574 cells outside the node while legalizing, so it was dropped for the
larger margin of the routed repair stage.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 178 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_ring._1197_/C 1.378 ns (at most 1.25), u_ring._1064_/Y 1.378 ns (at most 1.25)

4 Timing Before and After
=========================

The worst paths of each mode at the sign-off corners are given in the
following table, for release 1.0 (a clean build of commit 3c1d794, the
layout of run R6) and for run R7.

=======  ==================  ==========================================================  ==========  ==========
Mode     Check, corner       Worst path in R7                                            1.0 (ns)    1.1 (ns)
=======  ==================  ==========================================================  ==========  ==========
func     setup, slow         ``u_bank_3.u_sram`` to ``u_xbar.capture_data[106]``          +0.801      +0.800
func     hold, slow          (sign-off figure)                                            +0.336      +0.320
func     hold, fast          ``u_writer.bank_wdata[1]`` to ``u_bank_1.u_sram``            +0.122      +0.092
shift    setup, slow         ``ping_valid`` to ``u_scheduler.intake_mask[4]``             +14.838     +14.832
shift    hold, slow          (sign-off figure)                                            +0.336      +0.320
shift    hold, fast          ``u_writer.bank_wdata[1]`` to ``u_bank_1.u_sram``            +0.122      +0.092
=======  ==================  ==========================================================  ==========  ==========

The worst fast-corner hold path moved from bank 0's write data to bank 1's,
outside the ring node: the routed repair's larger slew margin resized and
buffered a few nets there. The worst path out of the new node in the shift
mode at the fast corner runs from ``u_ring.core_held_addr[4]`` to
``u_core_regs.u_port.addr[4]`` with +0.099 ns. The 1.1 setup report lists no path
out of the ring node among its worst; in 1.0 the worst one had +6.87 ns.

5 Ring Clock Tree
=================

The skew schedule check on the ECO layout read the following, against the
1.0 figures of run R6.

==========================  ===========================  ===========================
Figure (slow corner)        Release 1.0                  Release 1.1 (R7)
==========================  ===========================  ===========================
Ring flops                  175                          275
Mean insertion              2.667 ns                     2.800 ns
Arrivals                    2.662 to 2.677 ns            2.722 to 2.880 ns
Fast corner mean            1.106 ns                     1.157 ns
==========================  ===========================  ===========================

The mean meets the schedule's 2.7 ns +- 120 ps. The spread does not stay
within 1.0's, as review finding E4 asks, and signoff/pending lists it. Hold
in the shift mode, which the spread endangers, is met at both corners.

6 Not Checked
=============

The ECO's frozen table names 188 repair cells that went with the old node
and 16 cells that the routed repair legalized, from this layout; a change
of the patch needs that list renewed, which the frozen check's ``listed``
item enforces. The abstract of 1.1 has not been placed in a chip. The DRC
deck's density rules and the stricter antenna deck were not run.
