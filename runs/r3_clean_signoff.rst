..
   ==========================================================================
   r3_clean_signoff.rst
   Sign-off from a clean checkout
   ==========================================================================

======================================
Run R3: Sign-off From a Clean Checkout
======================================

1 Result
========

Run R3 was ``make signoff`` in a fresh clone of commit da48dd3, with an empty
build folder: synthesis, the flow to GDS, the whole sign-off command and the
project's own scripts. The command printed SIGNOFF PASS, and every own script
passed and failed on its bad input. The layout and the figures equal those of
run R2, so the flow repeats exactly from the committed files, and the record
check found all 16 figures within 2% of ``runs/signoff.csv``.

The sign-off command printed the following lines, one for each check and
then its verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  bench        15 of 15 items passed, 124 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   19 of 19 items passed, 180 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  corners      12 of 12 items passed, 198 s
   PASS  crossings    16 of 16 items passed, 226 s
   PASS  constrained  19 of 19 items passed, 251 s
   PASS  clocks       22 of 22 items passed, 252 s
   PASS  exceptions   3 of 3 items passed, 252 s
   PASS  sdc          22 of 22 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  routing      6 of 6 items passed, 283 s
   PASS  power        5 of 5 items passed, 312 s
   PASS  lvs          12 of 12 items passed, 464 s
   PASS  macros       15 of 15 items passed, 620 s
   PASS  rtl          7 of 7 items passed, 690 s
   PASS  gatesim      20 of 20 items passed, 714 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1763 s
   N/A  levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A  faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own scripts printed the following lines on the final layout
(make own-checks).

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 4530 scan flops, 30030 shifts
   PASS  core_clk mean            2.668 ns over 3157 pins, schedule 2.700 +- 0.120
   PASS  core_clk skew            0.282 ns (2.435 to 2.717), at most 0.600
   PASS  rx_clk mean              2.704 ns over 1211 pins, schedule 2.700 +- 0.120
   PASS  ring_clk mean            2.680 ns over 175 pins, schedule 2.700 +- 0.120
   PASS  hold buffers take 1.42% of the standard-cell area, at most 8%
   Four-state run passed
   LANES 3, workload: BENCH PASS (and swaths; LANES 4 the same)
   32 checks, 0 failed (floorplan and scan targets)

Each own script was also run on its bad input and failed there, as it must.
The scan shift check's broken netlists (make scan-shift-catches) printed the
following lines. The netlist with two scan inputs of chain 2 swapped shifts
through 525 flops fewer than it holds. The netlist with one flop of chain 5
deaf to scan_en fails chain 5 alone, and the chain trace, which cannot see
that fault, passes it.

.. code-block:: text

   PASS  every scan flop lies on exactly one chain, chain i from scan_in[i] to scan_out[i]
   FAIL  chain 5: the 1 from scan_in[5] left no scan output within 2430 shifts
   FAIL  the chains shift through 4005 flops, the netlist holds 4530 scan flops
   FAIL  chain 5: 506 of 3622 output bits wrong in the random pass

The clock schedule check's report on the final layout (make clock-schedule)
holds these two lines as well.

.. code-block:: text

   PASS  register clock pins      0 without exactly one rising clock arrival
   PASS  core_clk mean            2.668 ns over 3157 pins, schedule 2.700 +- 0.120

The whole command took about 30 minutes, most of it in DRC (1,763 s), and
the own scripts about 9 minutes.

2 Not Checked
=============

The DRC deck's density rules and the stricter antenna deck were not run.
The LEF abstract and the Liberty views of the routed block are not built.
