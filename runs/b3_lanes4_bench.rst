..
   ==========================================================================
   b3_lanes4_bench.rst
   Function and testbench of the four-lane derivative
   ==========================================================================

==================================================
Runs B3 to B6: Function at LANES 4 (Release 1.5)
==================================================

1 Result
========

Release 1.5 sets the top's LANES default to 4, and every run of the design
file adds ``+lanes=4``. The locked testbench is unchanged, and the lock
check passes. At LANES 4 the bench, coverage and mutant checks pass, both
surviving mutants are proved from reset, and the own lane-count runs pass at
LANES 2 and 3. At 7.692 ns the last word of a frame is accepted 4,164 core
cycles after its snapshot event, which leaves the bottom detector 1,036
cycles before the next one. One CI target, the four-state run, fails because
its run does not pass ``+lanes=4`` (section 6).

The runs are given in the following table.

===  =======  ===============================================  =================================
Run  Commit   Content                                          Result
===  =======  ===============================================  =================================
B3   0dc1db4  sign-off lock, design and bench; coverage and    pass; frame_cycles 4,164
              mutants, at 7.692 ns                             (4,162 at 8.51 ns)
B4   4f1621e  ``make drain-figure`` at 7.692 and 8.51 ns       4,164 and 4,162 core cycles, least
                                                               window 1,036 and 539
B5   bcb5838  ``make mutant-proofs`` and                       both proved, 8 s and 144 s; both
              ``make mutant-proofs-catches`` at LANES 4        cuts catch mutant 33
B6   bcb5838  ``make lanes-check`` at LANES 2 and 3, ``make    lanes-check passes; four-state
              four-state``                                     fails (1,218 errors)
===  =======  ===============================================  =================================

The bench check of B3 was run again at bcb5838, with the same result, and
``make bench-period-8.51`` gave the figure at 8.51 ns on that commit.

2 Bench, Coverage and Mutants (Run B3)
======================================

The sign-off command ran ``--only lock,design,bench`` and then ``--only
coverage,mutants``, each with ``-j 4``. No ``make`` target is needed first,
since these checks read only the sources. The verdicts read as follows.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 32 s
   figures: bench_frame_cycles=4164
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 323 s

In the backpressure runs (seeds 1 and 3) ``beam_ready`` is held low for five
sample periods from just after the first word of a frame. At LANES 4 no
whole frame fits behind the held one, so every event of the stall is
skipped. The bench checks each event's outcome and the SNAPSHOTS_SKIPPED
register, and both runs print the same line.

.. code-block:: text

   1418679.2 ns stall: 5 snapshot events, 0 frames of 256 words fit

The figures of release 1.4 and of the derivative are given in the following
table.

==============================  =======================  =======================
Figure                          1.4, LANES 2 (B2, R22)   1.5, LANES 4 (B3)
==============================  =======================  =======================
frame_cycles, 7.692 ns          4,154                    4,164
frame_cycles, 8.51 ns           4,152                    4,162
Frames that fit in a stall      1 of 128 words (B6)      0 of 256 words
Line coverage                   passed                   99.7%
Branch coverage                 passed                   99.6%
Mutants, all                    29 of 30                 29 of 30 (96.7%)
Mutants, control                19 of 20                 19 of 20 (95%)
Control, own bench alone        18 of 20                 18 of 20 (90%)
Survivors                       25 and 99                25 and 100
==============================  =======================  =======================

The two survivors are the lane sequencer mutants of run R16, whose numbers
moved by one in the draw. Mutant 25 gives ``frame_len`` the one-swath length
when no swath is enabled, and mutant 100 (99 in R16) sets ``swath_now`` at
the end of a frame that has no second swath. The extra bench catches mutant
90, the confirm window of the register port, which the design's own bench
does not. Three mutants were proved equivalent, and 8, 22 and 99 were set
aside by rule and redrawn. The uncovered lines are two of the ring node's
(369 and 370) and the mixer's saturation in the filter (325 and 326).

3 Drain Figure (Run B4)
=======================

The drain figure is measured by ``tests/drain/drain_monitor.sv``, a monitor
bound into the locked bench that reads only the ports. It dates a snapshot
event at the first core edge after the rx edge that takes stave 63, counts
the core cycles to the edge that accepts the frame's 256th word, and counts
the window from that edge to the next event. A frame counts only when
``beam_ready`` is high in all its cycles. ``make drain-figure`` builds it
with the bench and runs the workload at the RTL's LANES and the design
file's period, and ``CORE_PERIOD_NS=8.51`` gives the other grade. The
results are given in the following table.

==========================  =================  =================
Figure                      8.51 ns            7.692 ns
==========================  =================  =================
Frames of both swaths       21                 19
Last word after the event   4,161 to 4,162     4,163 to 4,164
Bench's frame_cycles        4,162              4,164
Least window, 512 rx        539                1,036
cycles a sample
Window left by the bound    470                970
of 4,230 cycles
==========================  =================  =================

The monitor's worst figure equals the bench's at both periods. At 8.51 ns
one window was 245 cycles, in a sample of 480 rx cycles, because the
workload pauses the stave stream around its ring writes. The monitor
therefore takes the least window over samples of the nominal 512 rx cycles.

.. code-block:: text

   DRAIN events 190, frames 19, worst 4164 core cycles, least window 1036 core cycles in a sample period of 512 rx cycles

4 Mutant Proofs (Run B5)
========================

``make mutant-proofs`` reads LANES from the top, so both miters are now built
with four lanes. Both proofs pass by k-induction on z3 within the limit of
300 s for each job. The lane cut takes eight times as long as at LANES 2,
which was run again on the same files with ``PROOF_LANES=2``. The times are
given in the following table.

======  ================================  ==================  ============  ============
Mutant  Job                               Cut                 LANES 2       LANES 4
======  ================================  ==================  ============  ============
25      ``frame_len_no_swath``            sequencer, output   7 s, proved   8 s, proved
100     ``swath_now_after_frame``         sequencer, tables,  18 s, proved  144 s, proved
                                          lanes
======  ================================  ==================  ============  ============

The whole target took 2 min 43 s. ``make mutant-proofs-catches`` gives a
counterexample from reset on both cuts for mutant 33 at LANES 4, at step 6 on
the lane cut, in 15 s.

5 Lane Counts (Run B6)
======================

The own lane-count runs moved from LANES 3 and 4 to LANES 2 and 3, since the
design file's runs now cover LANES 4. ``make lanes-check`` passes the
workload and swaths runs at both counts in 3 min 18 s, with frame_cycles of
4,154 at LANES 2 and 4,159 at LANES 3. The LANES 2 build also ran both
backpressure runs, in which one frame of 128 words fits behind the held one
and the other four events of the stall are skipped, as in release 1.4.

6 Failed and Not Run
====================

``make four-state``, a CI target, fails at LANES 4. Its run of
``test=resets`` passes no ``+lanes``, so the bench takes its default of 2
against a design of 4 and ends with 1,218 errors and BENCH FAIL. The same
command with ``+lanes=4`` added, run by hand, passes (8 frames, 1,132 beam
words). ``make four-state-catches`` still passes, but its bench also runs
at LANES 2. Both runs need ``+lanes=4``. Commit adc9631 passes the top's
LANES to both, and the four-state run then passed and failed on its bad
case at LANES 4, and again in the clean sign-off runs R25 and R26.

The sign-off configuration's power run was named ``test=workload``, while
the design file's run is now ``test=workload,lanes=4``. The power check was
not run for this record. It failed on that name on run L17, and the
configuration names the run at LANES 4 since commit eb96af7. The gate-level,
four-state and scan runs of the netlists, and every check of the layout,
were not run for this record. The testbench's notes named the lane-count
runs as LANES 3 and 4, and commit 9cf7e5a brings them to LANES 2 and 3.
