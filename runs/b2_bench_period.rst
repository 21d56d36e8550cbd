..
   ==========================================================================
   b2_bench_period.rst
   Testbench at core periods from 7.0 to 9.0 ns
   ==========================================================================

===============================================
Runs B1 and B2: Testbench at Other Core Periods
===============================================

1 Result
========

The testbench now runs at any core period from 7.0 to 9.0 ns, ahead of a
faster speed grade of the block at 7.692 ns. The design, constraints and
flow are unchanged, and design.json stays at 8.51 ns. In run B2 (commit
2cc883a) all twelve runs pass at 8.51 and at 7.692 ns, for ``tb/`` on
``rtl/`` and for release 1.3's patched bench on the patched RTL, and the
patched bench passes at every 0.25 ns from 7.0 to 9.0 ns. No check was
removed, widened or made to depend on the period. One model figure was
tightened after a run showed it too loose. Run R21, ``make signoff`` from a
clean clone of 2cc883a into an empty build folder, printed SIGNOFF PASS on
both releases' configurations with DEFs equal to R19's byte for byte, and
every own script passed and failed on its bad input (rc 0, 108 min).
``signoff run --release`` on the ECO's configuration of that build then
printed SIGNOFF PASS (32 passed).

::

   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pushkar_tdb_eco: 32 passed; not applicable: levels, faults
   frame_len_no_swath: proved
   swath_now_after_frame: proved

2 Failure (Run B1)
==================

Run B1 ran the sign-off command's design and bench checks on commit
a7738c6 with the core clock's period and target in a copy of the design
file set to 7.692 ns. Both benches failed the same two runs::

   FAIL  bench        15 of 17 items passed
     fail run/test=scheduler: BENCH FAIL, after: 131461.1 ns ERROR bench:
          SLOT_LEN window not inside one slot (counter 1, ticks 51 52 53)
     fail run/test=scheduler,seed=2: (the same line)

The sweep of the patched bench (``make bench-period-sweep``) on the same
commit found two more faults. Its result is given in the following table.

==========  =========================================================================
Period      Failing runs (B1, patched bench on patched RTL)
==========  =========================================================================
7.000 ns    scheduler, scheduler,seed=2 (SLOT_LEN window, counter 27)
7.250 ns    scheduler, scheduler,seed=2 (counter 10); rx_resets ("timed out waiting
            for the receive path to go quiet")
7.500 ns    scheduler, scheduler,seed=2 (counter 7)
7.750 ns    none
8.000 ns    none
8.250 ns    none
8.500 ns    none
8.750 ns    none
9.000 ns    backpressure ("snapshot event 97 of the stall not decided by the
            model"), backpressure,seed=3 (event 96)
==========  =========================================================================

3 Causes and Fixes
==================

SLOT_LEN reaches the scheduler in some cycle between the ring write's last
byte and its response, so the bench sends the write such that a tick falls
just before the last byte and every choice gives the same ticks. It started
the write when the model's counter was 100 core cycles from a tick, a lead
that suits 8.51 ns only, against a write whose length is fixed in ring
cycles. The lead is now 9 ring cycles in core periods less two cycles (104
at 8.51 ns, 127 at 7.0 ns). The slot lengths in force around the write must
outlast it, up to 15 ring cycles or 215 core cycles at 7.0 ns, so the
random-traffic phase of test=scheduler uses 220 and 230 instead of 180 and
200.

The rx reset sweep across a snapshot count transfer took a fixed 11 core
steps and 78.125 ns literally. The number of core steps now follows from
the two periods (10 at 8.51 ns, 11 at 7.692 ns, 12 at 7.0 ns). Each trial
waited for the receive path to go quiet before holding stave 63. At 7.25 ns
the sender completed a snapshot near the end of every frame, so the wait
never ended. Stave 63 is now held first. The rx reset alone in test=resets
also came at a distance from the last snapshot that changes with the
period, and it now waits until a snapshot is under way.

The model took a frame of two swaths as over 4,500 core cycles after its
event. At 9.0 ns one sample period is 4,444 core cycles, so the model could
not decide whether a frame still ran at the next snapshot (test=backpressure
at 9.0 ns, seeds 1 and 3, above). The bound is now the specification's
throughput limit of 4,230 cycles, which every frame meets (4,152).

Every other figure of the bench, the model, the bench patch and the extra
bench was read for a dependence on the period. They count ns, rx or ring
cycles, or core cycles against core events, and were left as they are. The
model's snapshot event latency is the exception (section 6).

4 Run Time
==========

At 7.692 ns the runs simulate about 7.5% more core cycles than at 8.51 ns.
Repeated stimulus was shortened to pay for that: one frame fewer between
the steps of resets, rx_resets, backpressure and swaths, no setup write
ahead of each ring reset trial (the trial before leaves a known value),
no ring-cycle trial where the finer handshake steps run, and an expiry sweep
that ends at its first time-out with a step of a ring cycle less the far
clock's period. The sweep still fails unless one acknowledge in wait cycle
64 wins over the time-out. Wall time on this machine, with other runs
beside, varied by up to half between repeats of one run, so the table
below compares instruction counts of each run, from the simulator's binary
under an instruction counter, in units of 10^9.

======================  ============  =============  ============  ============
Run                     Before, 8.51  Before, 7.692  After, 8.51   After, 7.692
======================  ============  =============  ============  ============
workload                5.22          5.41           5.22          5.41
scheduler               1.72          1.71 (fails)   1.89          1.88
resets                  5.32          5.62           4.89          5.18
rx_resets               14.94         16.01          13.73         15.68
ring_resets             19.03         21.27          15.75         17.60
backpressure            5.07          5.25           4.70          4.85
swaths                  5.59          6.05           5.38          5.81
ring                    4.26          4.62           4.26          4.62
scheduler,seed=2        1.72          1.71 (fails)   1.89          1.88
backpressure,seed=3     5.07          5.25           4.70          4.85
ring_timeout            6.55          7.12           4.65          4.98
ring_timeout,seed=2     6.57          7.14           4.66          5.07
Sum                     81.07         87.17          71.72         77.80
======================  ============  =============  ============  ============

The twelve runs at 7.692 ns now take 4% fewer instructions than they did
at 8.51 ns before the change. In run B2 their wall times added up to 13.5 s
for ``tb/`` at 7.692 ns and 13.4 s at 8.51 ns, and to 10.3 to 14.3 s at
each period of the sweep, against the sign-off command's 40 s for all runs
together. The bench check's own time, which includes building the
simulator, was 33 to 39 s at four cores.

5 Results (Run B2)
==================

The results of run B2 are given in the following table. The sweep ran the
patched bench on the patched RTL.

==========================  ===============================================
Run                         Result
==========================  ===============================================
tb/ on rtl/, 8.51 ns        17 of 17 items passed, frame_cycles 4,152
tb/ on rtl/, 7.692 ns       17 of 17 items passed, frame_cycles 4,154
Patched, 7.692 ns           17 of 17 items passed
Sweep, 7.0 to 9.0 ns        17 of 17 items passed at each of the 9 periods
Extra bench                 both seeds pass at 7.0, 7.692, 8.51 and 9.0 ns
                            (coverage check)
==========================  ===============================================

Coverage and mutants at 8.51 ns before the change (run R20, commit a7738c6)
and after it (run R21, commit 2cc883a) are given in the following table.

====================================  ======================  ======================
Figure                                Before (R20)            After (R21)
====================================  ======================  ======================
Lines, 1.2 and 1.3                    99.672%, 99.672%        99.672%, 99.672%
Branches, 1.2 and 1.3                 99.634%, 99.636%        99.634%, 99.636%
Mutants caught, all, 1.2 and 1.3      29 of 30, 29 of 30      29 of 30, 29 of 30
Mutants caught, control, 1.2 and 1.3  19 of 20, 19 of 20      19 of 20, 19 of 20
Survivors                             25 and 99 in both       25 and 99 in both
====================================  ======================  ======================

The sweep printed the following lines.

::

   7.000 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 35 s
   7.250 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 36 s
   7.500 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 35 s
   7.750 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 35 s
   8.000 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 37 s
   8.250 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 37 s
   8.500 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 37 s
   8.750 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 36 s
   9.000 ns  SIGNOFF PARTIAL  PASS  bench        17 of 17 items passed, 35 s

The same sweep target failed on commit a7738c6 with the table of section 2,
and the step that writes the design file for a period stopped on a copy of
design.json whose core clock was not at 8.51 ns.

A run of the continuous integration (.ci/run) from a clean clone of
2cc883a, with an empty HOME, passed in 7 min 2 s, the patched bench at
7.692 ns among its steps.

The lock now holds only the specification's limits. ``signoff lock`` passed
at each release commit (5f6fe67, a4ccb3f, 8871cf6 and a27847c) with the
present lock.

6 Not Checked and Weaknesses
============================

The model takes a snapshot event as seen by the core within 24 core cycles
of the rx edge that completes it. The real latency is two rx cycles and four
to five core cycles, 22.4 to 23.4 cycles at 8.51 ns but 24.3 to 25.3 at
7.692 ns and 26.3 to 27.3 at 7.0 ns. Where the bench waits on it, it waits
longer. In the model, the FIFO room and the uncertainty window around an rx
reset rest on it, so a run could fail falsely below about 7.8 ns. No run
places a reset or a nearly full FIFO within that difference. The final
bench on ``rtl/`` also passed 162 runs outside the run list, seeds 2 to 7
of all nine tests at 7.0, 7.692 and 9.0 ns. No run has shown a fault, so
the figure is unchanged.

The four-state run, the runs at LANES 3 and 4 and the gate-level runs of
the sign-off command still run at 8.51 ns only. The runs at LANES 3 and 4
passed workload and swaths at 8.51 and 7.0 ns once, before the last change
to ring_timeout. The mutant check ran at 8.51 ns only, as the design file
gives.
