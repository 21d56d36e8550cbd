..
   ==========================================================================
   l19_r28_release_1p5_1.rst
   Stave bank slots, scan_en pin buffer and release 1.5.1
   ==========================================================================

===========================================================
Runs L19 to L23, R27 and R28: Release 1.5.1
===========================================================

1 Faults
========

Release 1.5 had two faults. The stave writer stored snapshot n into slot
n mod 32 whatever a frame was reading. A frame for snapshot m reads slots
m - 28 to m for about 4,160 core cycles, and the Interface Specification
lets the staves come one in every rx cycle, 64 rx cycles a snapshot. With
every delay at 28 and snapshots back to back, snapshot m + 4 then
overwrote slot m - 28 while the frame still read it. The testbench never
sent that input, because its stave sender waited until its model called the
next slot free. The new run ``test=full_rate`` sends it and fails on
release 1.5's RTL (LANES 4, 7.692 ns):

.. code-block:: text

   ERROR cycle 133798: snapshot 30 swath A beam 124: got 00c4fcc4 expected fca7fdeb

The second fault was at the scan_en pin. scan_en is under case analysis in
both modes, so the placement's port buffering passed over it, and the
placement repair hung its inverter tree straight on the pin. Release 1.5's
slow functional view gave the pin 0.077 pF, where every other pin had at
most 0.0072 pF. The README's row for pins buffered at the pin rested on the
sign-off command's electrical check, which covers only ports that switch.

2 Fixes
=======

The writer now loads a store limit of its count plus 2 at every rx edge at
which it sees no frame running, and while it sees one it drops whole every
snapshot past the limit, m + 4 on, until it sees the frame end. A dropped
snapshot still advances the count, so the core skips its event and the
NCOs keep sample time. The window needs 29 snapshots completed stored in a
row. The rule is given once in the Block Specification, section 3.2.

One review pass with no part in the first form of the mend worked cases
through its own bench at the ports and found four more (design review table,
section 12). A core_clk stop of 36 snapshot periods in a frame let the
limit's 6-bit difference wrap, so the drop is now sticky (V1). A core_clk
stop just after the count moves can leave an old count in the synchronizer,
so the Integration Notes, section 4, have firmware stop both swaths first
(V2). Two one-swath frames a core cycle apart left the writer with the
older limit, so a frame now starts only after the running level has been
low for 32 core cycles (V3). A dropped snapshot that was restarted and
stored emptied the window, which now clears only when a snapshot completes
dropped (V4).

The scan port script now puts an sg13g2_buf_4 in the row nearest the
scan_en pin, ahead of the tree. A new own check, ``make pin-buffers``, reads
the final DEF and fails any pin, clocks and scan pins included, that meets
anything but one buffer, or a clock's first root delay cell, within 40 um.
Its bad case takes scan_en's buffer out and moves beam_ready's 200 um into
the core, and both fail.

3 Testbench
===========

The model follows the writer's view of the frame-running level at every rx
edge, and a decision that the crossings leave open is settled from the
ports. The full_rate run holds four parts, each of which fails on the RTL
without its refinement, as given in the following table (7.692 ns, first
error).

=====================  =====================================================================
RTL                    First error of test=full_rate
=====================  =====================================================================
Release 1.5            ``snapshot 30 swath A beam 124: got 00c4fcc4 expected fca7fdeb``
No sticky drop         ``STAVES_DROPPED 4183 during a frame, outside 4439 to 4551``
Window cleared at a    ``event 34 (snapshot 34, cycle 136547): frame expected, none formed``
dropped first stave
No rest before a       ``frame with first word 070dff09 matches no admissible snapshot``
frame
Release 1.5.1          none: BENCH PASS, also at 8.510 ns and at LANES 2 and 3
=====================  =====================================================================

The sign-off command allows twelve runs, so full_rate holds four parts
(the full rate with the core_clk hold, window_restart, frame_rest and
core_stop) and scheduler runs two seeds, each part after all three clocks
are stopped and the models are built anew. Each part prints the same lines
at the same times as the run of that name alone. The twelve runs take 26.6
s together at 7.692 ns. The drain figure (``make drain-figure``) is
unchanged: 4,164 core cycles from a snapshot event to the last word, and at
least 1,036 left before the next event.

4 Layouts
=========

Each layout is ``make gds`` at eight threads in the main work tree, judged
by the sign-off command's parasitics, slack, clock and electrical checks
run alone. The root chains and the trim offsets decided them, as given in
the following table (sign-off means at the slow corner).

=====  ==========================================  ======  ======  ======  =======  =======
Run    Change                                      core    rx      ring    Setup    Hold
=====  ==========================================  ======  ======  ======  =======  =======
L19    First mend, scan_en buffer; chains 6, 6, 8  2.700   2.780   2.752   +0.258   +0.074
L20    rx chain 5, offsets measured on L19         2.703   2.739   2.674   +0.253   +0.057
L21    Refined RTL (V1, V3, V4)                    n/a     n/a     n/a     n/a      n/a
L22    rx chain 4                                  2.702   2.725   2.648   +0.283   +0.069
L23    Offsets measured on L22's trees             2.701   2.728   2.728   +0.282   +0.071
=====  ==========================================  ======  ======  ======  =======  =======

L19 put the rx and ring means over 2.7 ns + 50 ps. The gap between the
flow's extraction and sign-off's had moved from run L16's, so L20 took the
offsets from L19 and one delay cell fewer in the rx chain, and passed. The
refined netlist moved the rx tree's own insertion by 0.19 ns: on L21 the rx
chain of five short cells left the flow's mean 0.06 ns over its aim, which
no swap can lower, so L21 was not judged further. L22 has four rx cells and
missed the ring's lower bound by 2 ps, since the gap had moved by up to 30
ps again. The flow repeats the routed trees exactly from the same inputs,
so L23 trimmed L22's trees with offsets measured on them, and every mean
landed within 28 ps of 2.7 ns. The bank read clocks arrived at 2.192 to
2.238 ns against a schedule of 2.300 ns +- 0.120 ns, and the bank reads kept
+0.353 ns.

5 Sign-off Runs
===============

R27 is ``make signoff SIGNOFF_FLAGS=--record`` in the work tree on L23's
build, at commit 525b3a7 with the testbench of sixteen runs. Its sign-off
command passed every check but the design check, which allows twelve bench
runs, and wrote the figures that ``runs/signoff.csv`` holds. Commit 22df854
folded the runs into twelve. Two own scripts failed. The skew schedule
check's late-tree case moved the core tree by about 150 ps, which no longer
pushed the bank read clocks out of their band, since they arrive up to 0.11
ns early in it; commit b6f31cc moves it by about 300 ps. The check of the
Liberty views failed at ``ping_ready`` in the slow functional view:

.. code-block:: text

   FAIL  ping_ready         output data       0.281   0.275  -0.0059     0.654   0.653  -0.0017   0.0054 0.0052
   func slow_1p08V_125C: Largest difference -0.0059 ns at ping_ready 156 checks, 1 failed

The view is 5.9 ps pessimistic against a tolerance of 5.4 ps. The rise
table of the view's arc along the core reset path to ``ping_ready`` holds
the load points 3.3, 180 and 300 fF only, where its fall table also holds
64.8 fF, and the port's load is 15 fF, so linear interpolation across the
wide first interval is the likely cause. No run has confirmed it. A view
written by OpenROAD's own timing model writer in its place was tried once
on L23: it held every load point, but it had no clock tree paths and put
the outputs about 57 ps off, so it was not taken. The miss is listed in
``tb/pending``. The supposed cause proved wrong, and run R29 found and
counted the real one (``runs/r29_view_lift.rst``).

R28 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit b6f31cc, which holds R27's recorded figures, into an empty build
folder. It built L23's DEF byte for byte (md5 be82f323), and its sign-off
command printed SIGNOFF PASS (excerpt below). Every own script passed and
failed on its bad input, but the check of the Liberty views failed again at
``ping_ready`` in the slow functional view, with the same figures, and so
did that check's bad case, which must fail at ``ping_valid`` and at no
other port. ``make signoff`` therefore ended with status 1, and release
1.5.1 is not signed off in full. A dry run of ``.ci/run`` from a clean clone
of b6f31cc, with no HOME, passed in 9 min 3 s while R28 ran its own scripts.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 358 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  clocks       22 of 22 items passed, 394 s
   PASS  lvs          12 of 12 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1039 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  gatesim      24 of 24 items passed, 1448 s
   PASS  mutants      2 of 2 items passed, 1465 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults

6 Release 1.5 and Release 1.5.1
===============================

The figures of release 1.5 (run R25) and of release 1.5.1 (R27) are given
in the following table. Cells are counted by scripts/cell_counts.tcl, power
on the workload at 130 MHz at the typical corner, and the means and skew by
the skew schedule check.

==================================  ==================  ==================
Figure                              1.5 (R25)           1.5.1 (R27)
==================================  ==================  ==================
Synthesized cells                   41,918              42,068
Placed cells, spares apart          48,056              48,014
Placed cells with spares            49,400              49,358
Standard-cell area, spares in       739,221 um2         741,491 um2
Wire length                         2.363 m             2.380 m
Setup, func, slow                   +0.087 ns           +0.282 ns
Bank reads, slow                    +0.240 ns           +0.353 ns
Hold, fast                          +0.060 ns           +0.071 ns
Mean insertion, slow (core, rx,     2.702, 2.679,       2.701, 2.728,
ring)                               2.712 ns            2.728 ns
Unscheduled core skew               0.348 ns            0.341 ns
Clock pin slew, typical             112.7 ps            119.1 ps
Hold buffers, share of area         1.38%               1.53%
Workload power                      23.795 mW           23.796 mW
Clock tree power                    4.237 mW            4.221 mW
Static IR drop                      0.201%              0.192%
scan_en pin capacitance, slow       0.077 pF            0.0063 pF
Frame cycles (workload)             4,164               4,164
Bench runs                          12                  12
Mutants caught, control, release    29 of 30, 18 of 20  29 of 30, 18 of 20
==================================  ==================  ==================

The RTL change adds 150 synthesized cells, the store limit, the sticky
drop, the run of stored snapshots and the rest counter. The worst setup
path is still the output path from the core reset synchronizer to
``ping_ready``, with more margin in this layout. Counting the design's own
bench, as a release does, the mutants that survive are release 1.5's: the
two in the lane sequencer, which the own proofs settle, and one in the
register port that the extra bench catches.

7 Decks Run by Hand
===================

The stricter antenna deck of the sign-off command's closing notes, a copy
of the kit's antenna deck that counts no diode, was run once by hand on
L23's GDS, outside ``make``: it ran in 15 minutes and found no violation.
The kit's density rules were not run on this layout. The block still
carries no fill, and release 1.5's run found only the minimum densities
failing (record ``r25_release_1p5.rst``).

8 Not Run
=========

Release 1.5.1 was timed at 117.5 MHz by the sign-off command's slack check
alone (``make timing-period-8.510`` on R27's build): all 39 items passed,
setup +1.100 ns and hold +0.071 ns. Its clock, electrical and power checks
ran at 130 MHz only. The four-state run, the LANES 2
and 3 runs, the gate-level runs and the mutants ran at 7.692 ns only; the
testbench's runs also passed at every 0.25 ns from 7.0 to 9.0 ns outside
``make``. The rest before a frame after a core reset cannot be seen at the
ports, and no run shows it.
