..
   ==========================================================================
   r24_release_1p4_1.rst
   Release 1.4.1: view hold at ping_valid, 1.4 at 117.5 MHz
   ==========================================================================

==========================================================
Run R24: Release 1.4.1, Views and Timing at 117.5 MHz
==========================================================

1 The Miss at ping_valid
========================

Release 1.4 (runs R22 and R23) left one own check open. The fast Liberty
views, func and shift, gave ``ping_valid`` a hold slack of 0.176 ns where
the flat block has 0.190 ns, 13.5 ps pessimistic against the check's
tolerance of 6.6 ps at that pin. The figures below were read on run R23's
layout, whose DEF is the one that R22, R23 and R24 build.

The flat block's worst hold path from the pin, in OpenSTA at the fast
corner, runs from a falling ``ping_valid`` through the input buffer
``input120`` (sg13g2_buf_1), the nand2 ``u_scheduler._06718_`` (fan-out
5), the a22oi_1 ``u_scheduler._08360_`` (input A1), an inverter and two
hold buffers into ``u_scheduler.intake_mask[3]`` (+0.1896 ns). All 24
endpoints that the pin reaches are intake registers of the core clock, so
no exception is involved. The view's hold constraint at the pin reads
0.8055 ns (fall, at the top's slews of 15 and 12 ps), against 0.7926 ns
that the flat path gives from the pin to the same register.

The layout tool, which writes the views, times the same path with the same
netlist, extraction and libraries at +0.1761 ns. The difference lies in
one arc, A1 rising to Y falling of ``u_scheduler._08360_``: 0.0379 ns in
the layout tool against 0.0515 ns in OpenSTA, both early-derated. Both
timers compute the arc's table delay alike (0.0535 ns before the derate),
and the layout tool's delay report adds "Inputs that switch together:
delay -0.0143". Input B1 of that gate is ``net108``, the input buffer's
output, and A1 follows it through the nand2, so both inputs carry
``ping_valid``. By default the layout tool times the inputs of a gate that
carry one signal as switching together, which shortens the gate's early
delay, and OpenSTA, which the sign-off command and the check use, times
them one by one. Every other pin's paths lack such a gate, so the views
agreed elsewhere. The following were tried and ruled out on the way:

- the delay calculator: each of OpenSTA's five calculators gives the
  layout tool 0.0379 ns at that arc;
- the thread count (1 and 4), and the netlist's source (the routed
  database or the Verilog netlist), which leave the figure unchanged;
- the input slews and the driving cell, since the arc's difference is the
  same with and without the constraints' driving cells.

The fix is in how the views are written. A hook of the layout tool's own
settings for the views, sourced by the view writer and by the check's run of
that timer, times such inputs one by one (tools/README.rst gives the
setting). No tolerance was changed for it.

A second cause, found on the way, inflated the check's tolerance at every
input. The check adds the two timers' difference at each figure to that
port's tolerance, and its run of the layout tool read the constraints
before the parasitics, unlike the flat run and the view writer. Each
budget's reference arrival is resolved when the constraints are read, so
that run placed ``ping_valid``'s reference 12 ps later, and every input's
timer difference grew by about that much (``ping_valid`` 0.2018 ns against
OpenSTA's 0.1896 ns with the new setting). The check now reads the
parasitics first, and the timer term of an input falls from about 12 ps to
under 1 ps, which makes the check tighter at every input.

The figures at ``ping_valid`` and the largest difference at any other pin,
view against flat block, are given in the following table (R23's views
before, R24's after).

=================================  ========================  ========================
Figure                             1.4 (R22, R23)            1.4.1 (R24)
=================================  ========================  ========================
ping_valid hold, fast views        0.176 ns (flat 0.190)     0.190 ns (flat 0.190)
ping_valid hold, slow views        0.507 ns (flat 0.537)     0.536 ns (flat 0.537)
ping_valid hold tolerance, fast    6.6 ps                    5.4 ps
Largest difference elsewhere,      -2.0 ps at ping_data[1]   -1.2 ps at ping_data[30]
fast views
Largest difference elsewhere,      -8.6 ps at ping_data[14]  -2.0 ps at beam_data[16]
slow views
Model check, four views            2 of 4 fail               4 of 4 pass
=================================  ========================  ========================

The slow views' difference at ``ping_valid`` (-29.6 ps) had passed in 1.4
only because the inflated timer term gave that pin a tolerance of 41 ps
there. The check's bad cases (a setup arc removed at ``ping_valid``, the
arcs from ``core_rst_n`` to ``ping_ready`` removed, and the layout timer's
figure at ``beam_valid`` moved by 0.5 ns) all still fail in R24.

2 Release 1.4 at 117.5 MHz
==========================

Release 1.4's routed layout was timed with core_clk at 8.510 ns by ``make
timing-period-8.510``, which writes copies of the design description and of
the functional constraints at that period (the core period, and the scan_out
budgets of chains 0 to 4 at 40% of it) and runs the sign-off command's slack
check on its own extraction. The shift mode's constraints do not depend on
the core period and were read as they are. The run followed R24's ``make
signoff`` on the same build. All 39 slack items passed (setup, hold,
recovery, removal and pulse width, in both modes at the slow, typical and
fast corners). The figures beside release 1.3's run R18 are given in the
following table.

=================================  ================  =================
Figure                             1.3 (R18)         1.4 at 8.510 ns
                                                     (R24)
=================================  ================  =================
Setup, func, slow                  +0.285 ns         +1.096 ns
Output setup, func, slow                             +2.238 ns
Hold, func, slow                                     +0.215 ns
Hold, func, fast                   +0.074 ns         +0.063 ns
Setup, shift, slow                                   +14.689 ns
Hold, shift, fast                                    +0.063 ns
=================================  ================  =================

The worst setup path at 8.510 ns is a bank read into its capture register
(bank 0), as at 7.692 ns. Hold does not depend on the period, and its
figures equal those of the sign-off at 7.692 ns. The clock, electrical and
power checks were not run at 8.510 ns.

3 Sign-off
==========

R24 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 130dff2 into an empty build folder, followed by ``make
timing-period-8.510``. It built run L15's layout again, byte for byte in
its DEF (md5 fee5e951), since nothing of the layout changed, and the views
were rebuilt from it. The sign-off command printed SIGNOFF PASS with every
figure within its record, and every own script passed and failed on its bad
input, so ``make signoff`` ended with status 0 and release 1.4.1 is signed
off in full. The verdict reads as follows (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        17 of 17 items passed, 141 s
   PASS  slack        39 of 39 items passed, 173 s
   PASS  clocks       22 of 22 items passed, 245 s
   PASS  drc          3 of 3 items passed, 424 s
   PASS  power        5 of 5 items passed, 539 s
   PASS  lvs          12 of 12 items passed, 580 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults

The own scripts' summary lines read as follows (excerpt).

.. code-block:: text

   func slow_1p08V_125C: Largest difference -0.0020 ns at beam_data[16] 156 checks, 0 failed
   func fast_1p32V_m40C: Largest difference -0.0012 ns at ping_data[30] 156 checks, 0 failed
   shift slow_1p08V_125C: Largest difference -0.0020 ns at beam_data[16] 157 checks, 0 failed
   shift fast_1p32V_m40C: Largest difference -0.0012 ns at ping_data[30] 157 checks, 0 failed
   The model check caught both missing arcs and the timers' difference over the cap.
   The schedule check caught the three bad cases.
   The pin check caught the four bad abstracts.
   The equivalence check caught the changed gate.
   frame_len_no_swath: proved
   swath_now_after_frame: proved

Release 1.4.1 is release 1.4's layout, function and figures (run R22) with
the views and the view check changed. The limits that R24 compared are the
current ones, whose cell ceiling is 100,000 and which no longer hold the
outline; the configuration holds 1.4's outline as a goal of its own (die
area at most 2,815,000 um2). The stricter antenna deck and the density
rules were not run again, since the GDS differs from R22's only in its
time stamps.
