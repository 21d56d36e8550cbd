..
   ==========================================================================
   r25_release_1p5.rst
   Sign-off of release 1.5, the four-lane derivative
   ==========================================================================

===============================================
Runs R25 and R26: Sign-off of Release 1.5
===============================================

1 Runs
======

R25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 4d0787e into an empty build folder. It built run L18's layout, byte
for byte in its DEF (md5 872735cd), and the sign-off command printed
SIGNOFF PASS (30 passed) with the figures that ``runs/signoff.csv`` now
holds. Every own script passed and failed on its bad input but the check of
the Liberty views, whose flat run stopped on the functional views: the
worst setup path of ``rx_rst_n`` ends, unclocked, at an input of its reset
bypass multiplexer, so the check found no clock for the port. Commit
ad6e2dd takes a port's clock from its worst clocked path, and the check then
passed all four views on the same layout, with every port within 5.2 ps of
the flat block, and failed on its bad cases.

R26 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 9adeaad, which holds the fix and R25's recorded figures, into an
empty build folder. It built the same DEF, its sign-off command printed
SIGNOFF PASS (31 passed, the record check among them), and every own script
passed and failed on its bad input, so ``make signoff`` ended with status 0
and release 1.5 is signed off. A dry run of ``.ci/run`` from a clean clone
of ad6e2dd, with no HOME, passed in 6 min 27 s. The commits after 9adeaad
change documents and the drain figure's target only.

2 Sign-off Report
=================

The verdict of R26's sign-off command reads as follows (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        17 of 17 items passed, 122 s
   PASS  slack        39 of 39 items passed, 199 s
   PASS  clocks       22 of 22 items passed, 265 s
   PASS  lvs          12 of 12 items passed, 513 s
   PASS  drc          3 of 3 items passed, 632 s
   PASS  power        5 of 5 items passed, 710 s
   PASS  rtl          7 of 7 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 1008 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults

The mutant check caught 29 of 30 mutants and 18 of 20 in control logic,
counting the design's own bench as a release does, and left the two
survivors in the lane sequencer (25 and 100) that the project's own proofs
settle at LANES 4. Its rtl check proved 4,952 of 5,412 registers' next
states and left the rest, bits of the lanes' multiplier products, to
random cycles, which the own proof of the routed netlist covers.

3 Release 1.4 and Release 1.5
=============================

The figures of release 1.4 (run R22, which R24 rebuilt) and of release 1.5
(R25) are given in the following table. Cells are counted by
scripts/cell_counts.tcl, power on the workload at 130 MHz at the typical
corner, and the means and skew by the skew schedule check.

==================================  ==================  ==================
Figure                              1.4 (R22)           1.5 (R25)
==================================  ==================  ==================
Lanes, beams per swath              2, 64               4, 128
Frame cycles (workload)             4,154               4,164
Synthesized cells                   30,837              41,918
Placed cells, spares apart          36,164              48,056
Placed cells with spares            37,364              49,400
Die                                 2,814,880 um2       3,095,962 um2
Standard-cell area, spares in       591,817 um2         739,221 um2
Wire length                         1.868 m             2.363 m
Setup, func, slow                   +0.278 ns           +0.087 ns
Bank reads, slow                    +0.278 ns           +0.240 ns
Hold, fast                          +0.063 ns           +0.060 ns
Mean insertion, slow (core, rx,     2.622, 2.693,       2.702, 2.679,
ring)                               2.765 ns            2.712 ns
Unscheduled core skew               0.341 ns            0.348 ns
Bank read group                     2.200 ns            2.300 ns
Clock pin slew, typical             117.4 ps            112.7 ps
Hold buffers, share of area         1.70%               1.38%
Workload power                      16.936 mW           23.795 mW
Clock tree power                    3.661 mW            4.237 mW
SRAM power                          0.936 mW            2.549 mW
Static IR drop                      0.180%              0.201%
Scan shift cycles per pattern       630                 782
==================================  ==================  ==================

The work per sample doubles with the beams, so the power rises by 6.9 mW,
less than the 10.4 mW that the goal's estimate by unit allowed (Block
Specification, section 17.6). The worst setup path moved from the bank
reads to the output path from the core reset synchronizer to
``ping_ready``, which the first placement showed as the one class under
zero.

4 Decks Run by Hand
===================

Two of the kit's decks that the sign-off command does not run were run once
by hand on the GDS of run L18 as the main flow rebuilt it at commit 4d0787e,
outside ``make``; its DEF equals R25's. The stricter antenna deck of the
sign-off command's closing notes, a copy of the kit's antenna deck that
counts no diode, ran in 12 minutes and found no violation. The layout holds
two antenna diodes, placed by the router's repair. The kit's density rules
(``run_drc.py --density_only``) ran in 9 minutes and failed the same rules
as on release 1.4's GDS, the minimum densities, global and in windows, on
Activ, Metal1 to Metal5 and both top metals (76 items), and no maximum
density. The block carries no fill, which the chip's fill step must add.

.. code-block:: text

   Violated rules are : {'M5.j', 'M5Fil.h', 'TM2.c', 'M1.j', 'TM1.c', 'M1Fil.h', 'AFil.g',
                         'M2.j', 'M3Fil.h', 'M3.j', 'M4.j', 'M2Fil.h', 'M4Fil.h'}

5 Not Run
=========

Release 1.5 was timed at 117.5 MHz by the sign-off command's slack check
alone (``make timing-period-8.510`` on R25's build): all 39 items passed,
setup +0.905 ns (the reset synchronizer to ``ping_ready``), the bank reads
+1.058 ns and hold +0.060 ns. Its clock, electrical and power checks ran at
130 MHz only. The four-state run, the LANES 2 and 3 runs, the gate-level runs
and the mutants ran at 7.692 ns only. P5, L16 and L17 ran the flow at four
threads and L18 and the clean runs at eight, so the offsets of the root
chain trim were measured on a tree that the release does not build (record
``l16_l18_derivative.rst``).
