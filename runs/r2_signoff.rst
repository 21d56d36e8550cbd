..
   ==========================================================================
   r2_signoff.rst
   Second whole sign-off run, with the record written
   ==========================================================================

========================================
Run R2: Whole Sign-off After the Fixes
========================================

1 Result
========

Run R2 rebuilt the block with ``make gds`` from commit be4e776, which ends no
scan chain on a synchronizer stage and lists the reserved ping bits, and ran
the whole sign-off command with ``--record``. Every check passed except
``record``, which failed only because its pending row was still listed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1726 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pushkar_tdb:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pushkar_tdb (not signed off): 29 passed; failed: record

The row was removed and ``runs/signoff.csv`` committed with the figures of
this run. The main figures are given in the following table.

=====================================  ===================================
Figure                                 R2
=====================================  ===================================
Setup slack, func, slow corner         +0.680 ns
Setup slack, shift, slow corner        +15.163 ns
Hold slack, slow corner (both modes)   +0.201 ns
Hold slack, fast corner (both modes)   +0.030 ns
Placed cells, cell area                38,364, 603,914 um2
Utilization                            55.1%
Static IR drop                         0.094% (1.12 mV)
Power on the workload                  18.16 mW
DRC, router violations, antennas       0, 0, 0
LVS                                    pass
Clock arrival, slow (core, rx, ring)   2.668, 2.705, 2.680 ns
Register skew, port skew               0.123 ns, 0.071 ns
Clock pin slew, typical corner         55 ps
Coverage, lines and branches           99.8%, 99.8%
Mutants caught, all and control        96.7%, 90.0%
frame_cycles                           4,152
=====================================  ===================================

2 Own Scripts
=============

The project's own scripts ran on the same layout, with the skew schedule on
the sign-off command's slow-corner extraction. All passed, and each failed
on its bad input:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 4530 scan flops, 30030 shifts
   PASS  core_clk mean            2.668 ns over 3157 pins, schedule 2.700 +- 0.120
   PASS  core_clk skew            0.282 ns (2.435 to 2.717), at most 0.600
   PASS  rx_clk mean              2.704 ns over 1211 pins, schedule 2.700 +- 0.120
   PASS  ring_clk mean            2.680 ns over 175 pins, schedule 2.700 +- 0.120
   PASS  hold buffers take 1.42% of the standard-cell area, at most 8%

The skew schedule that the script writes as a hand-off view was:

.. code-block:: text

   group        clock       pins  scheduled    mean     min     max  reason
   core         core_clk    3157      2.700   2.668   2.435   2.717  registers without an offset, at the nominal insertion
   rx           rx_clk      1211      2.700   2.704   2.459   2.776  built to the core insertion for hold between domains in shift
   ring         ring_clk     175      2.700   2.680   2.676   2.685  built to the core insertion for hold between domains in shift

No offset group is scheduled (review finding O6): the bank read clocks were
the only candidates, and their paths meet setup with the tree as built. The
shift mode, which review finding B1 concerns, meets setup by 15.2 ns and
hold by 0.030 ns with the port budgets taken as shares of the 40 ns period.

The script's skew (0.282 ns) counts the SRAM clock pins, which arrive 0.25
to 0.3 ns before the flip-flops; the sign-off command's register skew
(0.123 ns) leaves them out. The specification gives the +-120 ps tolerance
for routed arrivals against their schedule; the script applies it to each
domain's mean, which is the project's own reading.

3 Not Checked
=============

The DRC deck's density rules were not run. R2 was made on a build folder
that ``make`` had brought up to date from the commit's files, not from a
clean checkout.
