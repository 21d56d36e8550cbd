..
   ==========================================================================
   r22_release_1p4.rst
   Sign-off of release 1.4, the 130 MHz speed grade
   ==========================================================================

==============================================
Runs R22 and R23: Sign-off of Release 1.4
==============================================

1 Runs
======

R22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 2a3ce39 into an empty build folder. It built run L15's layout, byte
for byte in its DEF, and the sign-off command printed SIGNOFF PASS (30
passed) with the figures that ``runs/signoff.csv`` now holds. Two own
scripts failed:

* The check of the timing models against the flat block failed at one port
  of the two fast views: ``ping_valid``'s hold slack reads 0.176 ns in the
  view against 0.190 ns on the flat block, 13.5 ps pessimistic against the
  check's tolerance of 6.6 ps at that pin. Every other port of the four
  views lies within its tolerance, and the largest difference elsewhere is
  2.0 ps. The miss is listed in ``tb/pending``; its cause in the view
  writer's hold arc was not found.
* The bad case of the check of the stand-alone constraints moved the setup
  budget of ``ping_valid`` by 0.1 ns and expected a failure at that port
  alone. On this layout ``ping_valid``'s path (+0.326 ns) is then the core
  clock's worst, so the clock's row failed too. The case moves
  ``beam_ready``'s budget since commit 04c4691, and fails at that port
  alone.

Every other own script passed and failed on its bad input: the scan shift
simulation, the skew schedule, the hold-buffer area, the four-state run,
the testbench at LANES 3 and 4, the floorplan and spare-cell check, the
supply sources, the abstract, the pins and outline against release 1.3,
the placed-cell count, the proof of the routed netlist and the mutant
proofs. R23 is ``make signoff`` of the same layout scripts from a clean
clone of commit 5c7956c, which compares the recorded figures. It built the
same DEF, its sign-off command printed SIGNOFF PASS (31 passed, the record
check among them), and its own scripts ended as R22's with the constraints'
bad case fixed: every one passed and failed on its bad input but the check
of the timing models, which failed at ``ping_valid`` of the fast views as
above. A dry run of ``.ci/run`` from a clean clone of a715791, which adds
documents only, with an empty HOME, passed in 6 min 21 s.

2 Sign-off Report
=================

The verdict of R22's sign-off command reads as follows (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        17 of 17 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 189 s
   PASS  slack        39 of 39 items passed, 199 s
   PASS  clocks       22 of 22 items passed, 254 s
   PASS  sdc          22 of 22 items passed, 254 s
   PASS  power        5 of 5 items passed, 353 s
   PASS  lvs          12 of 12 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 934 s
   PASS  drc          3 of 3 items passed, 1577 s
   PASS  goals        18 of 18 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pushkar_tdb: 30 passed; not applicable: frozen, levels, faults, record

The mutant check caught 29 of 30 mutants and 19 of 20 in control logic, with
the design's own bench catching 18 of those 20, and left release 1.3's two
survivors (25 and 99), which the project's own proofs settle. Its rtl check
left 269 of 16,212 compare points, bits of the lanes' multiplier products,
to 20,000 random cycles, which the own proof of the routed netlist covers.

3 Release 1.3 and Release 1.4
=============================

The figures of release 1.3 (run R18's layout, as run R21 rebuilt it) and of
release 1.4 (R22) are given in the following table. Cells are counted by
scripts/cell_counts.tcl, power on the workload at each release's core
period, and the clock figures by the skew schedule check.

==================================  ================  ================
Figure                                     1.3 (R18)         1.4 (R22)
==================================  ================  ================
Cells, flops                                   4,630             4,630
Cells, clock gates                                93                93
Cells, function logic                         17,768            17,355
Cells, repair cells                           10,795            11,451
Cells, hold buffers                            1,046             1,018
Cells, clock tree buffers                      1,175             1,201
Cells, port buffers                              147               155
Cells, tie cells                                 259               259
Cells, antenna cells                               0                 2
Cells, placed cells                           35,913            36,164
Cells, spare cells                             1,200             1,200
Standard-cell area (um2)                     587,978           591,817
Power, whole (mW)                             15.908            16.936
Power, clock tree (mW)                         2.998             3.661
Power, SRAMs (mW)                              1.047             0.936
Power, registers (mW)                          8.643             9.185
Power, logic (mW)                              3.221             3.153
Power, leakage (mW)                            0.009             0.009
Core period (ns)                               8.510             7.692
WNS, setup at slow (ns)                       +0.285            +0.278
TNS (ns)                                       0.000             0.000
Hold, worst (ns)                              +0.074            +0.063
Clock pin slew, typical (ps)                   140.6             117.4
core_clk mean, slow / fast (ns)        2.642 / 1.080     2.622 / 1.087
core_clk spread at slow (ns)                   0.368             0.341
rx_clk mean, slow / fast (ns)          2.688 / 1.089     2.693 / 1.112
rx_clk spread at slow (ns)                     0.392             0.308
ring_clk mean, slow / fast (ns)        2.758 / 1.147     2.765 / 1.126
ring_clk spread at slow (ns)                   0.030             0.025
B_CLK group, slow (ns)                           n/a    2.203 to 2.228
Wire length (um)                           1,881,543         1,867,614
==================================  ================  ================

The core period fell by 9.6% and the cell area rose by 0.7%. Repair added
656 cells for the shorter period and the function logic came out 413 cells
smaller, the clock tree holds 26 more buffers, the bank read branch among
them, and the port buffers now stand at their pins. The workload power
rose by 1.03 mW, of which 0.66 mW is the clock tree, from the higher
frequency and the lower leaf slew aim, and 0.54 mW the registers. Every
clock's mean insertion lies within 23 ps of release 1.3's at both corners.

4 Decks Run by Hand
===================

Two of the kit's decks that the sign-off command does not run were run once
by hand on run L15's GDS, outside ``make``. That GDS differs from R22's only
in its time stamps (KLayout's strmcmp found no difference). The stricter
antenna deck of the sign-off command's closing notes, a copy of the kit's
antenna deck that counts no diode, ran in 8 minutes and found no violation.
The layout holds two antenna diodes, placed by the router's repair. The
kit's density rules (``run_drc.py --density_only``) ran in 7 minutes and
failed every minimum-density rule, global and in windows, on Activ, Metal1
to Metal5 and both top metals, and no maximum-density rule, as on release
1.2's GDS. The block carries no fill, which the chip's fill step must add.

.. code-block:: text

   Violated rules are : {'M3Fil.h', 'AFil.g', 'M1Fil.h', 'M3.j', 'TM2.c', 'M4.j', 'M4Fil.h',
                         'TM1.c', 'M5Fil.h', 'M2.j', 'M2Fil.h', 'M1.j', 'M5.j'}

5 Not Run
=========

No run timed release 1.4's layout at 117.5 MHz, whose claim rests on the
port budgets in ns and on hold not depending on the period. The root delay
chains are stated lists chosen for this placement (record
``l1_l15_clock_tree.rst``). The four-state run, the LANES 3 and 4 runs,
the gate-level runs and the mutants ran at 7.692 ns only.
