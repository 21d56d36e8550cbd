..
   ==========================================================================
   r29_view_lift.rst
   Liberty view check and the view writer's table lift
   ==========================================================================

=============================================
Run R29: The View Writer's Lift and Sign-off
=============================================

1 Miss
======

Runs R27 and R28 of release 1.5.1 passed the sign-off command, but the
project's check of the Liberty views failed at ``ping_ready`` in the slow
functional view, and with it that check's bad case:

.. code-block:: text

   FAIL  ping_ready         output data       0.281   0.275  -0.0059     0.654   0.653  -0.0017   0.0054 0.0052

The view gave 5.9 ps less setup slack than the flat block, against a
tolerance of 5.4 ps. The worst path runs from the core reset synchronizer,
through about 1.7 ns of repeaters across the strip, to the port. The
pending list named the likely cause as the rise table's three load points
(3.3, 180 and 300 fF) interpolated at the port's load. That was not
confirmed, and it proved wrong.

2 Diagnosis
===========

The diagnosis ran in the layout tool on L23's database, in the view
writer's own setting: the functional constraints without drivers, the
sign-off command's slow extraction and the views' timer settings. The view
writer ran again in that session and wrote a view equal to the committed
one, so each probe below compares like with like.

The view's arcs are written without derates. With the derates at 1, the
timer's latest arrival at ``ping_ready`` and the view's table at the same
clock slew and load are given in the following table.

============================  ============  ============  ==========
Clock slew, total load        Timer (ns)    View (ns)     View late
============================  ============  ============  ==========
0 ns, 3.3 fF                  5.04383       5.05245       8.62 ps
0.0966 ns, 3.3 fF             5.09575       5.10437       8.62 ps
0 ns, 180 fF                  5.81976       5.82836       8.60 ps
0 ns, 300 fF                  6.34291       6.35151       8.60 ps
============================  ============  ============  ==========

Every one of the 18 points of the rise table lies 8.61 to 8.62 ps above the
timer, and every point of the fall table 8.75 to 8.76 ps. The timer was then
read on a grid of 13 clock slews and 14 loads. Interpolated unraised, the
table's own points miss the timer by at most 8.62 ps, at a slew of 0.174 ns
and a load of 23.4 fF, which the table drops, and the raised table lies at or
above the timer at every point of the grid. The writer therefore raises a
thinned table by its largest interpolation error, so that the view never
reads earlier than the block. At the port's operating point (0.032 ns,
18.3 fF) the raised table reads 5.2 ps late, and the interpolation alone
2.8 ps early, so the load points were not the cause. Fixing the delays of
the data path or of the clock path by hand (``set_assigned_delay``) moved
the lift to between 4.0 and 8.6 ps as the table kept other points, which
fits the same cause. Neither other derates, inputs timed as switching
together, arcs of the reset synchronizer disabled nor propagated clocks
changed the view.

Measured the same way at the first point of each output's tables, the other
outputs of the slow functional view lie 0 to 4.7 ps above the timer. Their
tolerance of about 5.3 ps held them.

3 Fix
=====

The writer's lift is a part of the view's error that the check's tolerance
left out, and it makes no view read earlier. The check now measures each
output's lift on the view under test, in the writer's setting, as the least
amount by which the view's table lies above the layout tool's timer at the
points that the output's latest arc keeps. It takes the lift, times the late
derate of 1.05, on the setup side of the outputs alone. Inputs and the hold
side keep the tolerance as it was. A lift over 15 ps fails: 1.8 times the
largest lift measured and 0.44% of the smallest port budget. A new bad case
raises every value of ``beam_valid``'s clock arcs by 30 ps in a copy of the
slow functional view and must fail there alone (Integration Notes, section
8.5).

The views are unchanged: the writer, its setting and L23's layout are as
in R28.

4 Run R29
=========

R29 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 9bcd55f into an empty build folder, at eight threads, in 85 min 48 s.
It built L23's DEF byte for byte (md5 be82f323) and views equal to the
committed ones, the sign-off command printed SIGNOFF PASS, and every own
script passed and failed on its bad input, so ``make signoff`` ended with
status 0. The lines of the sign-off command and of the view check are given
in the following excerpt.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 218 s
   PASS  slack        39 of 39 items passed, 321 s
   PASS  clocks       22 of 22 items passed, 442 s
   PASS  lvs          12 of 12 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1510 s
   PASS  gatesim      24 of 24 items passed, 1538 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults

   func slow_1p08V_125C: Largest difference -0.0059 ns at ping_ready 156 checks, 0 failed
   func fast_1p32V_m40C: Largest difference -0.0019 ns at ping_data[30] 156 checks, 0 failed
   shift slow_1p08V_125C: Largest difference -0.0044 ns at scan_out[1] 157 checks, 0 failed
   shift fast_1p32V_m40C: Largest difference -0.0019 ns at ping_data[30] 157 checks, 0 failed
   FAIL  beam_valid         output data     the view lies 0.0303 ns above the block, over the cap of 0.015 ns

The check at ``ping_ready`` before and after the fix is given in the
following table.

==========================  ==============  ==============
Figure, slow functional     R28             R29
==========================  ==============  ==============
Setup slack, flat block     0.281 ns        0.281 ns
Setup slack, view           0.275 ns        0.275 ns
Tolerance, setup side       5.4 ps          14.4 ps
Lift measured               not measured    8.5 ps
Verdict                     fail            pass
==========================  ==============  ==============

A dry run of ``.ci/run`` from a clean clone of 2eb93c1, with no HOME, passed
in 9 min 37 s while R29 ran its own scripts.

The kit's density rules (``run_drc.py --density_only``) ran once by hand,
outside ``make``, on the GDS of L23's build in the work tree, whose DEF
equals R29's, in 12 minutes. They failed the minimum
densities alone, global and in windows, on Activ, Metal1 to Metal5 and both
top metals (76 items), the same rules and count as on release 1.5's GDS. The
block carries no fill, which the chip's fill step must add.

5 Not Run
=========

The lift is not measured at inputs, whose setup and hold tables the writer
may thin and raise as well; their tolerance stays without it, which is the
stricter side. The chip reads each output up to 8.5 ps late at the slow
corner and 1.4 ps late at the fast one, and so reads that much hold margin
at those outputs that the block does not have.
