..
   ==========================================================================
   r6_release.rst
   Closure at the frozen outline and release 1.0
   ==========================================================================

===================================================
Run R6: Closure at the Frozen Outline, Release 1.0
===================================================

1 Result
========

Run R6 was ``make signoff`` in a fresh clone of commit 5f6fe67, with an empty
build folder: synthesis, the flow to GDS with its repair of the routed block,
the hand-off views, the whole sign-off command and the project's own scripts.
The command printed SIGNOFF PASS, every own script passed and failed on
its bad input, and ``signoff run signoff/pushkar_tdb.toml --release`` passed
on the same build. Commit 5f6fe67 is release 1.0. The layout equals the one
that the working tree built before the commit, whose figures
``runs/signoff.csv`` holds, and the record check found all 16 within 2%.

The run before it, R5 from commit df2ab23, built the same layout, and the
sign-off command printed SIGNOFF PASS there. One own script failed:
``make clock-schedule-catches`` checked its bad case, which adds an unmet
bank read offset group, against the fast-corner figures of the good layout,
which hold no such group. The check then failed on those figures as well as
on the planted fault, and the target, which wants the planted failure alone,
failed. The skew schedule had gained its fast-corner columns in the same
work, and that target had not been run since. Each bad case now writes its
own fast-corner figures first, and R6 ran from the commit with that fix
alone.

.. code-block:: text

   The schedule check failed unmet_offset_group on more than bank_read arrivals
   make[1]: *** [scripts/clock_checks.mk:88: clock-schedule-catches] Error 1

2 Closure Since Run R3
======================

Four findings of the review of the signed-off block (F1 to F4 in the design
review table) changed the flow, and a repair stage on the routed block was
added. The RTL did not change.

The floorplan sized the die from the netlist on every run (F1). The die and
core now stand as numbers in the flow settings, and the floorplan check fails
on another outline. The resynthesis that the new constraints caused (31,732
cells, as at freeze) placed into the same outline.

Repair read only the functional constraints, so shift-mode hold was met by
chance and by hand-placed delay cells on ``scan_in`` (F2). From the clock
tree on, every repair now reads both modes at both corners. A first layout
so built lost the port buffer of ``ring_rst_n``, because a repair hung logic
in front of it, and the electrical check failed there; the port nets are now
held as buffered before repair.

Forty data pins of R3's layout lay above 1.25 ns, the worst at 1.37 ns, all
weak drivers on wires of 0.5 to 0.9 mm between the crossbar and the lanes
(F3). Both SDC files now limit data pins to 1.25 ns, derived in the
constraints, and repair sized or buffered those drivers.

Chain 6 held all 1,207 rx flops (F4). Five core chains, two rx chains and one
ring chain now hold 629 to 630, 603 to 604 and 175 flops.

The figures before and after are given in the following table, all from the
sign-off command unless marked.

=====================================  ===================  ===================
Figure                                 R3                   R6
=====================================  ===================  ===================
Die (um)                               3,339.36 x 842.94,   3,339.36 x 842.94,
                                       from the netlist     fixed in settings
Setup, func, slow                      +0.680 ns            +0.801 ns
Setup, shift, slow                     +15.16 ns            +14.84 ns
Hold, func and shift, fast             +0.030 ns            +0.122 ns
Hold, func and shift, slow             +0.20 ns             +0.336 ns
Worst data slew, slow (limit 1.25 ns)  1.37 ns, no limit    1.06 ns
Longest scan chain (own script)        1,207 flops          630 flops
Hold buffers (own script)              1.42%                2.21%
Placed cells                           38,364               39,146
Cell area                              603,914 um2          607,670 um2
Wire length                            1,949 mm             1,923 mm
Power, workload                        18.16 mW             18.35 mW
Static IR drop                         0.094%               0.11%
=====================================  ===================  ===================

3 Repair of the Routed Block
============================

The repair stage extracts the routed block with the layout tool's own rules
and repairs where a scene misses its margin (0.05 ns setup, 0.10 ns hold) or
a limit is broken. On this block it found hold at the fast corner under its
margin and repaired that alone. It added 568 hold buffers (775 before, 1,343
after), changed 689 cells in all and routed 1,211 nets again. Its log gives
the figures in the following table, on the layout tool's extraction (ns).

================================  =======  =======
Figure                            Before   After
================================  =======  =======
Setup, func, slow                 +0.803   +0.803
Setup, func, fast                 +2.838   +2.666
Hold, func, slow                  +0.110   +0.326
Hold, func, fast                  +0.041   +0.129
Setup, shift, slow                +15.252  +14.866
Hold, shift, fast                 +0.042   +0.129
Slew, capacitance, fan-out        0        0
================================  =======  =======

Sign-off read the worst hold 0.007 ns under the stage's figure after the
repair (+0.122 ns), against 0.032 ns on an earlier layout before it; the
hold margin of 0.10 ns was set from that gap.

4 Worst Paths
=============

The worst path of each mode, corner and check in the sign-off reports is
given in the following table.

=====  ======  =====  ========  ===============================================
Mode   Corner  Check  Slack     Path
=====  ======  =====  ========  ===============================================
func   slow    setup  +0.801    bank 3 read (u_bank_3.u_sram) into
                                u_xbar.capture_data[106]
func   slow    hold   +0.336    u_filter.result[24] into the filter state SRAM
func   fast    setup  +2.676    ping_valid into u_scheduler.intake_mask[4]
func   fast    hold   +0.122    u_writer.bank_wdata[5] into bank 0 (rx_clk)
shift  slow    setup  +14.838   ping_valid into u_scheduler.intake_mask[4]
shift  slow    hold   +0.336    u_filter.result[24] into the filter state SRAM
shift  fast    setup  +16.222   ping_valid into u_scheduler.intake_mask[4]
shift  fast    hold   +0.122    u_writer.bank_wdata[5] into bank 0 (rx_clk)
=====  ======  =====  ========  ===============================================

5 Hand-off Views
================

``make handoff`` built every view, and the rebuilt check found the committed
LEF and Liberty views equal to the built ones. The abstract's own check
passed its seven items. The model check passed all four views; the largest
difference was 34.9 ps at ``stave_valid`` (slow) and 24.5 ps (fast), within
that port's tolerance of 86 ps and 69 ps, which its long port net sets. The
first form of the check failed both shift views at ``core_rst_n``, whose
worst flat path runs past the bypassed synchronizer straight to
``ping_ready``; such paths are now compared by their delay, apart from the
recovery arcs.

6 Report Lines
==============

The sign-off command printed the following lines in the run of
``make signoff``, one for each check and then its verdict.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  bench        15 of 15 items passed, 107 s
   PASS  crossings    16 of 16 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 171 s
   PASS  corners      12 of 12 items passed, 172 s
   PASS  slack        39 of 39 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  constrained  19 of 19 items passed, 335 s
   PASS  clocks       22 of 22 items passed, 336 s
   PASS  exceptions   3 of 3 items passed, 338 s
   PASS  sdc          22 of 22 items passed, 338 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  power        5 of 5 items passed, 568 s
   PASS  lvs          12 of 12 items passed, 590 s
   PASS  macros       15 of 15 items passed, 698 s
   PASS  rtl          7 of 7 items passed, 800 s
   PASS  gatesim      20 of 20 items passed, 813 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 1071 s
   PASS  drc          3 of 3 items passed, 1981 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults

The project's own scripts printed the following lines on the final layout
(make own-checks, with the abstract's check from make handoff).

.. code-block:: text

   PASS  outline, pins, VDD straps, VSS straps, obstructions (abstract, 7 checks, 0 failed)
   Shift cycles per pattern: 630, the longest chain measured (chain 0)
   SCAN SHIFT PASS: 8 chains, 4530 scan flops, 17913 shifts
   PASS  core_clk mean            2.644 ns over 3157 pins, schedule 2.700 +- 0.120
   PASS  core_clk skew            0.344 ns (2.363 to 2.707), at most 0.600
   PASS  rx_clk mean              2.623 ns over 1211 pins, schedule 2.700 +- 0.120
   PASS  ring_clk mean            2.667 ns over 175 pins, schedule 2.700 +- 0.120
   PASS  fast corner figures      every group at the fast corner
   6 checks, 0 failed
   PASS  hold buffers take 2.21% of the standard-cell area, at most 8%
   Four-state run passed: build/sim/four_state.log
   LANES 3, workload: BENCH PASS
   LANES 3, swaths: BENCH PASS
   LANES 4, workload: BENCH PASS
   LANES 4, swaths: BENCH PASS
   43 checks, 0 failed
   func slow_1p08V_125C: Largest difference -0.0349 ns at stave_valid 156 checks, 0 failed
   func fast_1p32V_m40C: Largest difference -0.0245 ns at stave_valid 156 checks, 0 failed
   shift slow_1p08V_125C: Largest difference -0.0349 ns at stave_valid 157 checks, 0 failed
   shift fast_1p32V_m40C: Largest difference -0.0245 ns at stave_valid 157 checks, 0 failed

Each own script was then run on its bad input and failed there, as it must.
Those runs printed the following lines, in the order of the scan shift, skew
schedule, hold buffer, four-state, floorplan, supply source, model and
abstract checks.

.. code-block:: text

   FAIL  chain 5: the 1 from scan_in[5] left no scan output within 1276 shifts
   FAIL  the chains shift through 3926 flops, the netlist holds 4530 scan flops
   FAIL  chain 5: 577 of 1891 output bits wrong in the random pass
   The scan shift check caught both broken chains.
   FAIL  core_clk skew            0.948 ns (2.363 to 3.310), at most 0.600
   FAIL  rx_clk mean              1.368 ns over 1211 pins, schedule 2.700 +- 0.120
   FAIL  bank_read arrivals       4 of 4 pins beyond 2.100 +- 0.120 ns {u_bank_0.u_sram/B_CLK 2.442} {u_bank_1.u_sram/B_CLK 2.447} {u_bank_2.u_sram/B_CLK 2.427} {u_bank_3.u_sram/B_CLK 2.619}
   The schedule check caught both bad cases.
   FAIL  hold buffers take 12.82% of the standard-cell area, over 8%
   The hold buffer check caught the bad case.
   The four-state run caught the unknown beam_valid.
   FAIL  die                                  layout 0.0 0.0 3339.36 846.72 um, frozen 0 0 3339.36 842.94 um
   FAIL  macro u_bank_2.u_sram                R0, pins face south, off the south core edge
   FAIL  keep-outs                            58 rows reach into a macro or its halo
   FAIL  pins beam_*                          35 pins, 1 off north east of middle: {beam_data[0] (west, Metal2)}
   FAIL  beam FIFO beside beam pins           nearest north macro: u_table_a.u_sram
   FAIL  scan flops                           4530 scan flops, 1 plain: bad_case_plain_flop
   FAIL  scan chain 0                         core_clk, 729 flops, +15.8% on the domain mean, bound 636: over the bound
   FAIL  scan chain 3                         core_clk, 631 flops, +0.2% on the domain mean, bound 636: ends on a synchronizer stage
   FAIL  scan chain 6                         ring_clk, rx_clk, 603 flops, -0.1% on the domain mean, bound 610: clocks ring_clk, rx_clk where rx_clk is due
   FAIL  scan chain 7                         ring_clk, rx_clk, 175 flops, +0.0% on the domain mean, bound 177: clocks ring_clk, rx_clk where ring_clk is due
   FAIL  scan shift cycles                    729 per pattern (chain 0), fewest possible 630, bound 637
   The floorplan check caught the bad case.
   The source comparison caught the moved feed point.
   FAIL  ping_valid         input  data     1.292378    none        -     0.553   0.553  +0.0001   0.0064 0.0064
   FAIL  core_rst_n to ping_ready       2.122051    none        -   0.0370
   The model check caught both missing arcs.
   FAIL  pins           154 in the abstract, 155 in the layout, missing {scan_in[0]}
   FAIL  obstructions   whole die on Metal1, Metal2, Metal4, Metal5, other layers none
   The abstract check caught the bad abstract.

``signoff run signoff/pushkar_tdb.toml --release`` on the same build printed
the following lines at its end, among every check passing.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  drc          3 of 3 items passed, 680 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=4152 synth_cells=31732 die_area_um2=2.8149e+06 core_area_um2=2.7517e+06 cell_area_um2=6.0767e+05 wire_length_um=1.9233e+06 power_mw=18.347 period_ns=8.51 setup_slack_ns=0.80062 hold_slack_ns=0.12193 timed_endpoints=28362 exceptions=15 excepted_endpoints=9490 max_delays_ns=126.63
   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults

The command took about 34 minutes in the run of ``make signoff``, most of it
in DRC (1,981 s). At a release of over 10,000 cells DRC leaves the kit's extra
rules out, and there it took 680 s; the run of ``make signoff`` ran them.

7 Not Checked
=============

The DRC deck's density rules and the stricter antenna deck were not run, and
the block carries no metal fill of its own. The abstract has not been routed
in a chip. The views are not delivered at the typical corner. The supply feed
points rest on the assumed TopMetal2 offset.
