..
   ==========================================================================
   r15_area_views.rst
   Area goal and Liberty views, release 1.2
   ==========================================================================

==================================================
Runs E7 to R16: Area Goal and Liberty Views, 1.2
==================================================

1 Result
========

Run R12 left two items of release 1.2 open: the standard-cell area,
592,195 um2 against the goal of 590,000 um2, and the Liberty views, whose
setup arc at ping_valid was 52 ps more optimistic than the flat block at the
slow corner. Runs E7 to E9 closed both. The repairs now give the setup slack
beyond their margin to area at the layout tool's higher effort (E8), and
scan_mode is buffered at its port and repeated towards its far loads (E9).
Run R15 is ``make signoff`` from a clean clone of commit 289874f into an
empty build folder, and it built E9's layout byte for byte.

R15's sign-off command printed SIGNOFF PASS (30 passed), and every own
script passed and failed on its bad input. ``signoff run --release`` then
printed SIGNOFF PASS on the same layout (31 passed, record among them).
The figures of R12 and R15 are given in the following table, from the
sign-off command unless a script is named.

==================================  ===========  ===========
Figure                              R12          R15
==================================  ===========  ===========
Cell area, spares in (um2)          592,195      587,978
Placed cells, no spares (script)    35,886       35,913
Setup, func, slow (ns)              +0.753       +0.868
Hold, fast (ns)                     +0.065       +0.074
Power (mW)                          16.108       15.861
Clock power (mW)                    3.090        2.997
Combinational power (mW)            3.412        3.190
Sequential power (mW)               8.558        8.626
Clock pin slew, typical (ps)        129          141
Core clock mean, script (ns)        2.608        2.642
Core clock skew, script (ns)        0.400        0.368
Ring arrivals, script (ns)          2.694-2.712  2.740-2.770
Hold buffers, script                1.69%        1.75%
Wire length (um)                    1,901,665    1,872,437
IR drop                             0.085%       0.057%
==================================  ===========  ===========

2 Area (E7, E8, R14)
====================

Setup ended at +0.753 ns in R12, 9% of the period, and the repair after the
clock tree reported no setup violation, yet it removed 1,564 buffers,
inserted 1,426 and sized 2,561 cells, 1,756 of them down, for 0.4% of the
area. The repairs size for area only within the slack that their own
settings give up. The layout tool has two settings for this, kept in
``tools/layout_settings.tcl``: one gives the setup slack beyond the repair
margin to area and power, and one raises the repair's effort, which adds
rounds that rebuild cones of logic and place them again. E7 took the first
alone and E8 both. The settings act from the placement repair on, so the
global placement is R12's (R15's placed DEF equals R12's byte for byte).
R14 is the main work tree on commit bd7012c, which rebuilt E8's DEF byte for
byte.

The figures are given in the following table. Cell areas are from
scripts/cell_counts.tcl and include the spare groups (10,342 um2), and the
setup and hold figures are the layout tool's own after the routed repair.

==========================  ===========  ===========  ===========  ===========
Figure                      R12          E7           E8, R14      E9
==========================  ===========  ===========  ===========  ===========
Cell area (um2)             592,195      591,777      588,668      587,978
Placed cells, spares apart  35,886       35,872       35,861       35,913
Setup, slow (ns)            +0.816       n/a          +0.900       +0.869
Hold, fast (ns)             +0.072       n/a          +0.077       +0.082
==========================  ===========  ===========  ===========  ===========

At the higher effort the repairs rebuild about a fifth of the logic. The
rebuilt cells carry the repair's names (remap), so the cell count moves
them from the function logic into the repair cells, and the areas are
better compared by kind, as in the following table (R12 against E9).

==========================================  ===========  ===========
Kind (um2)                                  R12          E9
==========================================  ===========  ===========
Logic, as synthesized and as rebuilt        221,796      217,574
Flops and clock gates                       296,963      297,008
Fan-out, slew, load and rebuffer buffers    37,364       37,640
Hold buffers                                10,006       10,270
Clock tree buffers                          12,906       12,216
Ties, port buffers and others               2,818        2,928
Spare groups                                10,342       10,342
==========================================  ===========  ===========

The logic lost 4,222 um2, mostly at cells that the rebuilding made smaller
or fewer, and the clock buffers 690 um2, while the buffers and the hold
cells grew by 540 um2.

The sign-off command's checks that the layout decides ran on R14
(``--only`` with an output folder of its own). Every one that finished
passed: structure, placement, antenna, crossings, equiv, parasitics,
electrical, slack, clocks, routing, power, rtl, lvs and gatesim. The rtl
check's proof of the final netlist left 267 of 16,212 compare points, bits
of the lanes' multiplier products, to 20,000 random cycles, as R13's did
(268). The DRC check passed too, and the goals check stopped for want of the
bench's figure, since the bench was not in the run.

3 Liberty Views at ping_valid (E8, E9)
======================================

The rebuilt layout of E8 failed the check of the views at the same port
as R12: ping_valid's setup slack read 1.226 ns in the functional slow view
against 1.174 ns in the flat block (+52 ps, tolerance 25 ps). The worst path
runs from the port buffer into an o21ai gate of the scheduler's intake and
then an OR4. The two timers agreed within 3 ps on every delay of the path
but the OR4's, whose input slew OpenSTA gave as 0.207 ns and the layout tool
as 0.055 ns:

.. code-block:: text

   OpenSTA      0.0024    0.2069    0.0657    7.5903 v u_scheduler._6375_/Y (sg13g2_o21ai_1)
                0.0326    0.2120    0.4843    8.0747 v u_scheduler._6376_/X (sg13g2_or4_1)
   layout tool  0.0024    0.0553    0.0657    7.5912 v u_scheduler._6375_/Y
                0.0326    0.2119    0.4295    8.0208 v u_scheduler._6376_/X

The o21ai's other input is scan_mode, which also selects the reset bypass
of each domain. It is held constant in both modes, so no repair buffered
it, and its net of about 3 mm from the west end to the scheduler at the east
end reached a slew of 1.32 ns at the slow corner, over the data slew limit
of 1.25 ns. OpenSTA gives a pin the worst slew of all the arcs into it, the
constant ones included, while the layout tool, which writes the views,
leaves constant inputs out. With a slew of 0.15 ns set on the five
scan_mode loads, OpenSTA put the flat slack 51 ps higher, at the view's
figure.

flow/scan_ports.tcl now gives scan_mode a buffer at its port, and each group
of loads more than 800 um away a buffer of its own with repeaters at most
800 um apart back to the port, in the band of rows between the SRAM rows:
8 buffers of 9 um2 in three groups. In E9 the worst slew on the scan_mode
nets is 86 ps, and the check of the views passed at every port in all four
views. check-models-catches passed, failing the copies without the arcs of
ping_valid and of core_rst_n to ping_ready and the timer figures moved at
beam_valid, each on that item alone.

.. code-block:: text

   func slow_1p08V_125C: Largest difference -0.0171 ns at stave_first 156 checks, 0 failed
   func fast_1p32V_m40C: Largest difference -0.0111 ns at stave_first 156 checks, 0 failed
   shift slow_1p08V_125C: Largest difference -0.0171 ns at stave_first 157 checks, 0 failed
   shift fast_1p32V_m40C: Largest difference -0.0111 ns at stave_first 157 checks, 0 failed

The cell count classes the new buffers as port buffers. Its first run on
E9 failed on the eight cells that it could not class, as it must.

4 Release 1.1 against Release 1.2
=================================

The figures of release 1.1 (run R8, its power from run W1) and of release
1.2 (run R15) are given in the following table. Cells are counted by
scripts/cell_counts.tcl on the final DEF, power by the sign-off command's
power check (``test=workload`` whole, mode func, typical corner), and the
clock figures by the skew schedule at the slow corner. Release 1.1 kept
1.0's core tree, so its core clock figures are those of run R6.

================================  ===========  ===========
Figure                            1.1 (R8/W1)  1.2 (R15)
================================  ===========  ===========
Function logic, as synthesized    24,276       17,768
Flops                             4,630        4,630
Clock gates                       93           93
Clock tree buffers                1,799        1,175
Repair cells                      5,551        10,795
of which rebuffers                4,703        0
of which rebuilt logic            n/a          5,745
Hold buffers                      1,218        1,046
Tie cells                         1,757        259
Port buffers                      136          147
Placed cells, spares apart        39,460       35,913
Spare cells                       0            1,200
Cell area, spares in (um2)        616,506      587,978
Power (mW)                        18.190       15.861
Clock power (mW)                  4.899        2.997
Sequential power (mW)             8.692        8.626
Combinational power (mW)          3.552        3.190
Macro power (mW)                  1.048        1.047
Setup WNS, func, slow (ns)        +0.793       +0.868
Setup TNS (ns)                    0.000        0.000
Hold, worst corner (ns)           +0.076       +0.074
Wire length (um)                  2,100,060    1,872,437
Core clock mean (ns)              2.644        2.642
Core clock skew (ns)              0.344        0.368
Ring clock mean (ns)              2.765        2.758
Ring clock arrivals (ns)          2.739-2.785  2.740-2.770
================================  ===========  ===========

5 Sign-off of R15
=================

R15 ran ``make signoff`` with ``--record``, which wrote the figures of
runs/signoff.csv, and printed the following lines.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 102 s
   PASS  crossings    16 of 16 items passed, 103 s
   PASS  power        5 of 5 items passed, 535 s
   PASS  lvs          12 of 12 items passed, 568 s
   PASS  rtl          7 of 7 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  drc          3 of 3 items passed, 1966 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 30 passed; not applicable: frozen, levels, faults, record

The own scripts' main figures are given in the following table. Each of
them also ran on its bad input and failed there, as it must.

=================================  ==========================================
Script                             Result
=================================  ==========================================
Scan shift                         8 chains, 4,630 flops, 630 cycles a pattern
Skew schedule                      core mean 2.642 ns, skew 0.368 ns; rx mean
                                   2.688 ns; ring 2.740 to 2.770 ns
Hold buffers                       1.75% of the standard-cell area
Cell count                         35,913 placed, spares apart
Floorplan, scan and spares         48 items pass on the placed layout
Four-state run, LANES 3 and 4      pass
Supply sources, abstract           pass
Stand-alone constraints            within 1.0 ps of the project's own
Liberty views                      every port of the four views, largest
                                   difference -17.1 ps (stave_first)
=================================  ==========================================

``signoff run --release`` ran next in the same clone, with an output folder
of its own and the new runs/signoff.csv, and printed the following lines.
At a release the mutant check counts the design's own bench alone (96.7%),
and the DRC check leaves out the deck's extra rules, which R15 ran.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults

Two of the kit's decks that sign-off does not run were run once by hand on
R15's GDS, outside ``make``. The stricter antenna deck of the sign-off
command's closing notes, a copy of the kit's antenna deck that counts no
diode, ran in 9 minutes and found nothing; the layout has no antenna diode,
so it times the same nets as the kit's own deck. The kit's density rules
(``run_drc.py --density_only``) failed every minimum-density rule, global
and in 800 um windows, on Activ, Metal1 to Metal5 and both top metals, and
no maximum-density rule. The block carries no fill, which the chip's fill
step must add, and TopMetal2 is the chip's own layer.

.. code-block:: text

   Violated rules are : {'AFil.g', 'TM2.c', 'M3Fil.h', 'M5.j', 'TM1.c', 'M4.j', 'M2Fil.h',
                         'M5Fil.h', 'M1Fil.h', 'M1.j', 'M3.j', 'M4Fil.h', 'M2.j'}

The clock pin slew rose from 129 ps to 141 ps at the typical corner,
against the limit of 150 ps, as the clock buffers came out 690 um2 smaller
at almost the same count (1,175 against 1,173). The rtl check's proof left 267 of 16,212 compare points, bits
of the lanes' multiplier products, to 20,000 random cycles. No metal-only
fix has been tried on the spare gates.

6 Proof of the Routed Netlist and Run R16
=========================================

The sign-off command's rtl check left 267 compare points to random cycles,
so a proof of the routed netlist against the RTL was added to the own
checks (``make equivalence-final``). It writes the routed netlist without
the scan outputs (flow/equivalence_netlist.tcl) and runs the placed
netlist's equivalence job on it. On R15's layout the checker proved the two
equal in 8 s. Its bad case (``make equivalence-final-catches``) changes the
first nand2 of the scheduler to a nor2 (tests/cases/swap_gate.tcl) and must
end with a proved difference: the checker gave NOT-EQUIVALENT in seconds. A
first bad case, an xnor2 of lane 0's arithmetic made a nand2, had no answer
after 30 minutes and was stopped, since no answer is no catch.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   Verdict: NOT-EQUIVALENT (exit 1)
   The equivalence check caught the changed gate.

R16 is ``make signoff`` with ``--record`` from a clean clone of commit
8871cf6, which holds the new check, into an empty build folder. It built R15's layout again,
byte for byte in its DEF, and its sign-off figures equal R15's, so
runs/signoff.csv did not change. The sign-off command printed SIGNOFF PASS
(30 passed), and every own script, the new proof among them, passed and
failed on its bad input (exit 0 of ``make signoff``).

.. code-block:: text

   SIGNOFF PASS pushkar_tdb: 30 passed; not applicable: frozen, levels, faults, record
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   The equivalence check caught the changed gate.

