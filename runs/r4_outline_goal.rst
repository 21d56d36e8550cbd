..
   ==========================================================================
   r4_outline_goal.rst
   Sign-off of run R3's layout under the outline goal
   ==========================================================================

==============================================
Run R4: Sign-off of R3's Layout With the Goal
==============================================

1 Result
========

Run R4 was ``make signoff`` in a fresh clone of commit 05521ea, which holds
the design of run R3 and the locked limits with their new goal on die area
(at most 2,815,000 um2), under version 1.6d of the sign-off command. The flow
rebuilt the layout of R3 exactly, the command printed SIGNOFF PASS, and every
own script passed and failed on its bad input. It showed that the outline of
R3 meets the goal and that the newer command judges the block as the older
one did, before the closure work that run R6 records changed the layout.

The sign-off command printed the following lines at the end of its run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1863 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=4152 synth_cells=31732 die_area_um2=2.8149e+06 core_area_um2=2.7517e+06 cell_area_um2=6.0391e+05 wire_length_um=1.9491e+06 power_mw=18.16 period_ns=8.51 setup_slack_ns=0.67985 hold_slack_ns=0.030372 timed_endpoints=28362 exceptions=15 excepted_endpoints=9490 max_delays_ns=126.63
   SIGNOFF PASS pushkar_tdb: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Not Checked
=============

As in run R3, the DRC deck's density rules and the stricter antenna deck were
not run, and the hand-off views were not built.
