..
   ==========================================================================
   runs.rst
   Table of the implementation runs
   ==========================================================================

======================
Pushkar-TDB Runs Table
======================

Each run is named by its identifier in the following table and has a record
beside this file where it decided something. Slack is setup at the slow
corner with 5% OCV and the locked uncertainty, with ideal clocks up to
placement and the sign-off command's figures from R1 on. Hold is the worst
at either corner. Hold, overflow and DRC are counted only from the clock tree
on, so the synthesis and placement runs show none.

===  =======  ==================  ========  ========  =========  ========  ===  ===============  =========================
Run  Commit   Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)       Record
===  =======  ==================  ========  ========  =========  ========  ===  ===============  =========================
S1   (tree)   synthesis, LANES 4  -0.29     n/a       n/a        n/a       n/a  1,499,815 (all)  s1_s2_first_synthesis.rst
S2   (tree)   synthesis, LANES 2  -0.30     -4.54     n/a        n/a       n/a  1,382,457 (all)  s1_s2_first_synthesis.rst
P1   25e5d72  global placement    +0.725    0.000     n/a        n/a       n/a  556,934 (cells)  p1_placement.rst
R1   (tree)   GDS, sign-off       +0.634    0.000     +0.044     0         0    604,186 (cells)  r1_first_route.rst
R2   be4e776  GDS, sign-off       +0.680    0.000     +0.030     0         0    603,914 (cells)  r2_signoff.rst
R3   da48dd3  clean sign-off      +0.680    0.000     +0.030     0         0    603,914 (cells)  r3_clean_signoff.rst
R4   05521ea  clean sign-off      +0.680    0.000     +0.030     0         0    603,914 (cells)  r4_outline_goal.rst
R5   df2ab23  clean sign-off      +0.801    0.000     +0.122     0         0    607,670 (cells)  r6_release.rst
R6   5f6fe67  release sign-off    +0.801    0.000     +0.122     0         0    607,670 (cells)  r6_release.rst
R7   0088e91  ECO, sign-off 1.1   +0.800    0.000     +0.092     0         0    616,448 (cells)  r7_ring_eco.rst
R8   a4ccb3f  ECO, sign-off 1.1   +0.793    0.000     +0.076     0         0    616,506 (cells)  r8_ring_tree.rst
R9   a4ccb3f  clean sign-off 1.0  +0.801    0.000     +0.122     0         0    607,670 (cells)  r8_ring_tree.rst
              and 1.1             +0.793    0.000     +0.076     0         0    616,506 (cells)
W1   a4ccb3f  power of 1.1 (R8)   n/a       n/a       n/a        n/a       n/a  616,506 (cells)  r12_recovery.rst
E1   (tree)   GDS, timing, power  +0.717    0.000     +0.120     0         n/a  613,556 (cells)  r12_recovery.rst
E2   (tree)   GDS, timing, power  +0.849    0.000     +0.113     0         n/a  600,871 (cells)  r12_recovery.rst
R10  (tree)   GDS, timing, power  +0.565    0.000     +0.124     0         n/a  n/a              r12_recovery.rst
R11  6656e53  GDS, timing, power  +0.850    0.000     +0.112     0         n/a  596,925 (cells)  r12_recovery.rst
E3   (tree)   clock tree          +0.629    0.000     +0.050     n/a       n/a  n/a              r12_recovery.rst
E4   (tree)   GDS, timing, power  +0.850    0.000     +0.061     0         n/a  594,468 (cells)  r12_recovery.rst
R12  099e82b  GDS, sign-off       +0.753    0.000     +0.065     0         0    592,195 (cells)  r12_recovery.rst
E5   (tree)   GDS, timing, power  +1.013    0.000     +0.077     0         n/a  591,073 (cells)  r12_recovery.rst
E6   (tree)   GDS, cell count     n/a       n/a       n/a        0         n/a  593,004 (cells)  r12_recovery.rst
R13  3a3c94b  clean sign-off      +0.753    0.000     +0.065     0         0    592,195 (cells)  r12_recovery.rst
E7   (tree)   GDS, cell count     n/a       n/a       n/a        0         n/a  591,777 (cells)  r15_area_views.rst
E8   (tree)   GDS, view check     n/a       n/a       n/a        0         n/a  588,668 (cells)  r15_area_views.rst
R14  bd7012c  GDS, layout checks  +0.903    0.000     +0.067     0         0    588,668 (cells)  r15_area_views.rst
E9   (tree)   GDS, view check     n/a       n/a       n/a        0         n/a  587,978 (cells)  r15_area_views.rst
R15  289874f  clean sign-off      +0.868    0.000     +0.074     0         0    587,978 (cells)  r15_area_views.rst
R16  8871cf6  clean sign-off      +0.868    0.000     +0.074     0         0    587,978 (cells)  r15_area_views.rst
R17  37ba43c  clean sign-off 1.2  +0.868    0.000     +0.074     0         0    587,978 (cells)  r18_reserved_eco.rst
E10  (tree)   ECO, sign-off 1.3   +0.532    0.000     +0.074     0         0    587,978 (cells)  r18_reserved_eco.rst
E11  (tree)   ECO, view check     -0.055    n/a       +0.213     0         0    587,978 (cells)  r18_reserved_eco.rst
R18  40447ad  ECO, sign-off 1.3   +0.285    0.000     +0.074     0         0    587,978 (cells)  r18_reserved_eco.rst
R19  a27847c  clean sign-off 1.2  +0.868    0.000     +0.074     0         0    587,978 (cells)  r18_reserved_eco.rst
              and 1.3             +0.285    0.000     +0.074     0         0    587,978 (cells)
R20  a7738c6  clean sign-off 1.2  +0.868    0.000     +0.074     0         0    587,978 (cells)  b2_bench_period.rst
              and 1.3             +0.285    0.000     +0.074     0         0    587,978 (cells)
B1   a7738c6  bench, 7.0 to 9.0   n/a       n/a       n/a        n/a       n/a  n/a              b2_bench_period.rst
B2   2cc883a  bench, 7.0 to 9.0   n/a       n/a       n/a        n/a       n/a  n/a              b2_bench_period.rst
R21  2cc883a  clean sign-off 1.2  +0.868    0.000     +0.074     0         0    587,978 (cells)  b2_bench_period.rst
              and 1.3             +0.285    0.000     +0.074     0         0    587,978 (cells)
T1   (tree)   STA of 1.3, 7.692   -0.533    n/a       n/a        n/a       n/a  587,978 (cells)  p2_path_classes.rst
P2   (tree)   global placement    +0.061    0.000     n/a        n/a       n/a  n/a              p2_path_classes.rst
P3   (tree)   global placement    +0.061    0.000     n/a        n/a       n/a  n/a              p2_path_classes.rst
P4   (tree)   global placement    +0.061    0.000     n/a        n/a       n/a  n/a              p2_path_classes.rst
L1   (tree)   GDS, timing         +0.294    0.000     +0.051     n/a       n/a  n/a              l1_l15_clock_tree.rst
L2   (tree)   GDS, timing         +0.289    0.000     +0.060     n/a       n/a  588,000 (cells)  l1_l15_clock_tree.rst
L3   (tree)   GDS, timing         +0.202    0.000     +0.056     n/a       n/a  594,461 (cells)  l1_l15_clock_tree.rst
L4   (tree)   GDS, timing         +0.290    0.000     +0.067     n/a       n/a  589,836 (cells)  l1_l15_clock_tree.rst
L5   (tree)   GDS, timing         +0.291    0.000     +0.063     n/a       n/a  589,744 (cells)  l1_l15_clock_tree.rst
L6   (tree)   GDS, timing         +0.257    0.000     +0.061     n/a       n/a  588,713 (cells)  l1_l15_clock_tree.rst
L7   (tree)   GDS, timing         +0.286    0.000     +0.060     n/a       n/a  588,764 (cells)  l1_l15_clock_tree.rst
L8   (tree)   GDS, timing         +0.270    0.000     +0.058     n/a       n/a  588,820 (cells)  l1_l15_clock_tree.rst
L9   (tree)   GDS, timing         +0.196    0.000     +0.059     n/a       n/a  591,269 (cells)  l1_l15_clock_tree.rst
L10  (tree)   GDS, timing         +0.269    0.000     +0.060     n/a       n/a  589,344 (cells)  l1_l15_clock_tree.rst
L11  (tree)   GDS, timing         +0.230    0.000     +0.060     n/a       n/a  589,600 (cells)  l1_l15_clock_tree.rst
L12  (tree)   GDS, timing         +0.256    0.000     +0.064     n/a       n/a  588,923 (cells)  l1_l15_clock_tree.rst
L13  (tree)   GDS, timing         +0.287    0.000     +0.047     n/a       n/a  589,270 (cells)  l1_l15_clock_tree.rst
L14  (tree)   GDS, timing         +0.260    0.000     +0.061     n/a       n/a  591,803 (cells)  l1_l15_clock_tree.rst
L15  (tree)   GDS, timing         +0.278    0.000     +0.063     0         0    591,817 (cells)  l1_l15_clock_tree.rst
R22  2a3ce39  clean sign-off 1.4  +0.278    0.000     +0.063     0         0    591,817 (cells)  r22_release_1p4.rst
R23  5c7956c  clean sign-off 1.4  +0.278    0.000     +0.063     0         0    591,817 (cells)  r22_release_1p4.rst
R24  130dff2  release 1.4.1       +0.278    0.000     +0.063     0         0    591,817 (cells)  r24_release_1p4_1.rst
B3   0dc1db4  bench, LANES 4      n/a       n/a       n/a        n/a       n/a  n/a              b3_lanes4_bench.rst
B4   4f1621e  drain figure        n/a       n/a       n/a        n/a       n/a  n/a              b3_lanes4_bench.rst
B5   bcb5838  mutant proofs, 4    n/a       n/a       n/a        n/a       n/a  n/a              b3_lanes4_bench.rst
B6   bcb5838  lanes-check 2, 3    n/a       n/a       n/a        n/a       n/a  n/a              b3_lanes4_bench.rst
S3   74d5313  synthesis, LANES 4  -1.570    -211.36   n/a        n/a       n/a  1,518,254 (all)  l16_l18_derivative.rst
P5   74d5313  global placement    -0.042    -0.042    n/a        n/a       n/a  664,128 (cells)  l16_l18_derivative.rst
L16  (tree)   GDS, timing         +0.188    0.000     +0.049     0         0    n/a              l16_l18_derivative.rst
L17  (tree)   GDS, timing         +0.191    0.000     +0.055     0         0    742,420 (cells)  l16_l18_derivative.rst
L18  4d0787e  GDS, timing         +0.087    0.000     +0.060     0         0    739,221 (cells)  l16_l18_derivative.rst
R25  4d0787e  clean sign-off 1.5  +0.087    0.000     +0.060     0         0    739,221 (cells)  r25_release_1p5.rst
R26  9adeaad  release 1.5         +0.087    0.000     +0.060     0         0    739,221 (cells)  r25_release_1p5.rst
L19  906475a  GDS, timing         +0.258    0.000     +0.074     n/a       n/a  n/a              l19_r28_release_1p5_1.rst
L20  23ae13f  GDS, timing         +0.253    0.000     +0.057     n/a       n/a  n/a              l19_r28_release_1p5_1.rst
L21  211a42d  GDS, flow only      n/a       n/a       n/a        n/a       n/a  n/a              l19_r28_release_1p5_1.rst
L22  (tree)   GDS, timing         +0.283    0.000     +0.069     n/a       n/a  n/a              l19_r28_release_1p5_1.rst
L23  0e0fe59  GDS, timing         +0.282    0.000     +0.071     0         0    741,491 (cells)  l19_r28_release_1p5_1.rst
R27  525b3a7  sign-off, record    +0.282    0.000     +0.071     0         0    741,491 (cells)  l19_r28_release_1p5_1.rst
R28  b6f31cc  release 1.5.1       +0.282    0.000     +0.071     0         0    741,491 (cells)  l19_r28_release_1p5_1.rst
R29  9bcd55f  release 1.5.1       +0.282    0.000     +0.071     0         0    741,491 (cells)  r29_view_lift.rst
===  =======  ==================  ========  ========  =========  ========  ===  ===============  =========================

S1 and S2 ran on the working tree before commit 948ae13, while the RTL was
still being written, so no commit reproduces them exactly. The synthesis
slacks are the synthesis tool's own estimates with wires by
fan-out. The synthesis areas count cells and the eight macros.

R5 printed SIGNOFF PASS, but one own script, the bad-input run of the skew
schedule check, failed, so ``make signoff`` failed and R5 is no release. The
record of R6 gives the cause and fix.

R7 is the ECO of release 1.1 on the routed database of release 1.0, which
the same work tree built again first. Its layout was made from commit
7267008, and 0088e91 rebuilds it unchanged (its record, section 1).

R8 made the layout of 1.1 again with a ring_clk subtree of its own for
the new flops, and replaces R7 as release 1.1. It ran in the work tree of
R7 on the flow of commit e2a718d, which a4ccb3f holds unchanged; its
database was built again by the committed script during the own checks,
with the same result.

R9 is ``make signoff`` from a clean clone of a4ccb3f into an empty build
folder. It built release 1.0 to GDS and then 1.1 by the ECO, and printed
SIGNOFF PASS on both configurations (31 passed for 1.0; 32 passed for 1.1,
record among them, so every recorded figure of R8 came out again), and
every own script passed on both layouts and failed on its bad input. Its
ECO report and figures are those of R8, so R9 has no record of its own.

W1 is the sign-off command's power check alone, run in a checkout of
a4ccb3f on run R8's routed layout, whose input files had the hashes that
R8's report records.

E1 to E5 and R10 and R11 are trials toward release 1.2. Each ran the flow to
GDS in a work tree of its own, and the sign-off command's slack,
electrical, clocks and power checks alone on the result, with the cell
areas from scripts/cell_counts.tcl, so they have no DRC count. E1 ran on
898d71d with the placer's setting that c1aa8f4 commits, and E2 with its
tree setting as well. E3 to E6 ran on 6656e53 and later commits with
the settings that their record gives, and E3 and E5 were stopped
and not taken, E3 after the clock tree, whose figures are the layout tool's there; E6 was judged by its cell count alone and not taken. R10 ran on 898d71d with the power
recovery that d869da4 commits and 1.1's other settings, and no cell count
was taken of it. The cell areas from E1 on
include the spare groups where a layout has them.

R12 is release 1.2's layout and its first sign-off, in the work tree on
commit 099e82b. The sign-off command failed the structure and crossings
checks on two faults of the configuration, which 9480854 mended, and every
other check passed or was open as listed. R13 is ``make signoff`` from a
clean clone of 3a3c94b into an empty build folder. It built the same
layout, byte for byte in its DEF, and its figures are those of R12.

E7 to E9 are trials toward closing release 1.2. Each ran the flow to GDS in
a work tree of its own: E8 on b0daaae with the layout tool's settings that
d2a945c and bd7012c commit, E7 likewise with the sizing setting alone, and
E9 on bd7012c with the scan_mode repeaters that 333a6e8 commits. Their cell areas come from
scripts/cell_counts.tcl, and E8 and E9 were judged by the check of the
Liberty views as well. R14 is the main work tree on bd7012c, which rebuilt
E8's DEF byte for byte, and the sign-off command's checks that the layout
decides ran on it alone. R15 is ``make signoff`` from a clean clone of
289874f into an empty build folder. It built E9's layout, byte for byte in
its DEF, and printed SIGNOFF PASS.
R16 is ``make signoff`` from a clean clone of 8871cf6, which adds the own
proof of the routed netlist. It built the same layout and figures as R15,
and printed SIGNOFF PASS with every own script passing.

R17 is ``make signoff`` of 37ba43c in the main work tree into an empty
build folder. Its sign-off command printed SIGNOFF PASS and its DEF equals
R16's, but its own scripts ran while the same build folder was being
rebuilt by hand, and some failed for that reason, so it is not taken. E10
to R18 are the ECO of release 1.3 on 1.2's final database in the main work
tree, each with its own patch table and choice of spares: E10 as the
sign-off command and own scripts judged it, E11 by the layout tool's own
extraction and the check of the Liberty views alone, and R18 as ``make
eco-signoff``. They place nothing, so their overflow is that of 1.2 and
their DRC is the sign-off command's for E10 and R18 and the router's for
E11.
R19 is ``make signoff`` from a clean clone of a27847c into an empty build
folder, which built and signed off release 1.2 and then release 1.3, with
the DEFs of R16 and R18.

R20 is ``make signoff`` from a clean clone of a7738c6 into an empty build
folder, the head before the testbench change. Its two DEFs equal R19's byte for byte,
and both configurations printed SIGNOFF PASS. B1 and B2 ran only the
sign-off command's design and bench checks, with the core clock's period
changed in a copy of the design file, before and after the testbench was
made to run at any core period from 7.0 to 9.0 ns. R21 is ``make signoff``
from a clean clone of 2cc883a, which carries that testbench. Its DEFs equal
R19's byte for byte, and both configurations printed SIGNOFF PASS.

T1 timed release 1.3's routed layout with the 7.692 ns constraints, STA
only. P2 to P4 are placements of the folded RTL at 7.692 ns in the main
work tree, read by the path class report, and L1 to L15 take them to GDS
with the sign-off command's slack, clock, electrical, placement and power
checks alone; the variants of L9 to L15 that ran in a second work tree are
in their record only. R22 is ``make signoff`` with the figures recorded
from a clean clone of 2a3ce39 into an empty build folder, and R23 the same
of 5c7956c with the figures compared. Both built L15's layout, byte for
byte in its DEF, and printed SIGNOFF PASS.

L19 to L23 ran ``make gds`` at eight threads in the main work tree, each
judged by the sign-off command's parasitics, slack, clock and electrical
checks alone. L21 was judged on the flow's own trim report, and L22 is L21's
netlist with one delay cell fewer in the rx root chain, before its trim
offsets were committed. R27 is ``make signoff`` with the figures recorded in
the work tree on L23's build. R28 is ``make signoff --release`` from a clean
clone of b6f31cc into an empty build folder, which built L23's DEF byte for
byte. R29 is the same from a clean clone of 9bcd55f, with the
check of the Liberty views counting the view writer's lift.

