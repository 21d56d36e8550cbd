..
   ==========================================================================
   l1_l15_clock_tree.rst
   Clock tree of the 7.692 ns speed grade
   ==========================================================================

=================================================
Runs L1 to L15: Clock Tree of the Speed Grade
=================================================

1 Runs
======

Runs L1 to L15 took the folded RTL at 7.692 ns from placement to GDS in the
main work tree, each read by the sign-off command's slack, clock,
electrical, placement and power checks alone (``--only``). They decided the
bank read offset group, the leaf slew aim and the root delay chains that
hold each clock's mean insertion to release 1.3's. The chip balances its
clocks to 1.3's sign-off means (core 2.642, rx 2.688 and ring 2.758 ns at
slow, 1.080, 1.089 and 1.147 ns at fast), and release 1.4 must keep each
within 50 ps at both corners. Each run is described by its change in the
following table.

===  ===========================================================================
Run  Change
===  ===========================================================================
L1   Bank read group, leaf slew aim 190 ps, root chains of buffers aimed at
     2.7 ns on the layout tool's estimates, pins set by the pin placer
L2   Root chains mostly of delay cells, aimed at 1.3's means less the offset
     that sign-off read on L1
L3   Every pin fixed at 1.3's place, layer and shape
L4   Root chains aimed again from sign-off's means on L3
L5   Port buffers moved to their pins after global placement
L6   Root chains aimed again from L5
L7   Ring chain aimed again from L6
L8   Port buffers fixed before the clock tree step, which had moved some
     of them, and root chains built from stated counts
L9   rx chain one buffer shorter; L9b: rx chain with two smaller buffers
L10  rx chain with one longer delay cell; L10b: rx chain with one larger
     buffer, ring chain with one smaller buffer
L11  Ring chain with one longer delay cell (L11b with L10b's rx chain)
L12  Ring chain with one short delay cell less and one buffer more;
     L12b: ring chain one buffer shorter
L13  Ring chain with one more buffer than L12; L13b: one short delay cell
     less and two buffers more than L13
L14  L13b's ring chain with a larger first buffer; L14b: L13b's ring chain
     with one longer delay cell for a short one and three buffers less
L15  Ring chain with one longer delay cell for a short one and two buffers
     less than L10's; L15b: L10b's rx chain with L8's ring chain
===  ===========================================================================

2 Mean Insertion
================

The sign-off command's mean clock arrival of each clock at the slow and the
fast corner, in ns, is given in the following table with the run's worst
clock pin slew at the typical corner (ps) and its setup and hold slack
(ns). Figures outside 50 ps of 1.3's are marked with an asterisk.

=====  =========  =========  =========  =========  =========  =========  ======  =======  ======
Run    core slow  core fast    rx slow    rx fast  ring slow  ring fast    Slew    Setup    Hold
=====  =========  =========  =========  =========  =========  =========  ======  =======  ======
1.3        2.642      1.080      2.688      1.089      2.758      1.147     141   +0.285  +0.074
L1        2.745*     1.180*      2.735     1.169*     2.683*      1.154     120   +0.294  +0.051
L2         2.666      1.125      2.674      1.116      2.737      1.139     123   +0.289  +0.060
L3        2.553*      1.081      2.711      1.102      2.780      1.115     114   +0.202  +0.056
L4         2.627      1.109      2.713      1.103      2.786      1.117     112   +0.290  +0.067
L5        2.751*     1.139*     2.621*      1.080     2.823*      1.139     121   +0.291  +0.063
L6         2.658      1.096      2.728      1.124     2.690*     1.090*     118   +0.257  +0.061
L7         2.638      1.091      2.721      1.121      2.795      1.133     121   +0.286  +0.060
L8         2.646      1.094     2.746*      1.128      2.792      1.133     115   +0.270  +0.058
L9         2.632      1.089     2.620*      1.077      2.802      1.135     119   +0.196  +0.059
L9b        2.631      1.091     2.766*      1.136      2.804      1.137     116   +0.289  +0.059
L10        2.639      1.094      2.705      1.118     2.819*      1.141     117   +0.269  +0.060
L10b       2.657      1.097      2.690      1.107     2.848*      1.150     119   +0.295  +0.060
L11        2.634      1.091      2.712      1.118     2.892*      1.177     118   +0.230  +0.060
L11b       2.625      1.087      2.675      1.100     2.873*      1.171     114   +0.246  +0.064
L12        2.664      1.099      2.700      1.115     2.688*     1.093*     116   +0.256  +0.064
L12b       2.646      1.093      2.730      1.125     2.682*     1.087*     115   +0.273  +0.063
L13        2.640      1.093      2.718      1.121     2.816*      1.143     117   +0.287  +0.047
L13b       2.648      1.095      2.704      1.118     2.810*      1.144     117   +0.284  +0.063
L14        2.634      1.091      2.712      1.120     2.693*      1.109     124   +0.260  +0.061
L14b       2.638      1.091      2.713      1.120     2.819*      1.146     117   +0.298  +0.063
L15        2.623      1.087      2.694      1.112      2.765      1.126     117   +0.278  +0.063
L15b       2.636      1.088      2.704      1.112      2.787      1.131     117   +0.313  +0.061
=====  =========  =========  =========  =========  =========  =========  ======  =======  ======

L1 to L8 ran in the main work tree. From L9 on, two variants ran side by
side, the second (suffix b) in a second work tree of the same commit, which
built the same placement. With buffers and short delay cells alone, the rx
and ring means moved in steps of about 0.13 ns at sign-off, more than the
band of 100 ps, because two buffers read about one short delay cell there:
the ring mean came out near 2.69 ns or from 2.79 to 2.82 ns, and the rx
mean near 2.62 ns or 2.75 ns (L8 to L14b). The longer delay cell
(sg13g2_dlygate4sd2_1, about 0.08 ns more than the short one) sets the
steps between: it put the rx mean in the band from L10 on, and with one
buffer less it put the ring mean at 2.765 ns (L15). L15 keeps every clock
within 23 ps of 1.3's at both corners, and its chains are the release's.
The layout tool's estimate of a chain moved by 0.095 ns a buffer against
the 0.13 ns that sign-off read, which no aim on the estimates could
follow.

3 Bank Read Offset Group
========================

At 7.692 ns the 512-word bank reads into the crossbar's capture registers
kept +0.050 ns on release 1.3's layout (run T1) and +0.061 ns at the first
placement with ideal clocks (run P2), against the plan's margin of 0.2 ns.
The read is the SRAM's access of about 6.9 ns at the slow corner and a short
wire to the capture registers, so the four B_CLK pins became the first
scheduled offset group. Trial E5 of release 1.2 had shown the two forms that
fail, leaves moved up the tree (a top buffer with 14 loads against 8) and
leaves hung on the root delay chain (the whole core tree up to 1 ns late).
The group is therefore a branch of its own in ``flow/cts.tcl``: a
sg13g2_buf_16 tap on the end of the core root delay chain, sg13g2_buf_2
delay buffers ahead of the tap until the group's estimated mean reaches the
aim of 2.3 ns, and one sg13g2_buf_8 leaf beside each bank's B_CLK pin, each
driving that one pin. The core mean is read again after the tap, which moved
it by about 20 ps on the layout tool's estimate.

Sign-off read the group 0.08 to 0.13 ns earlier than the estimates that the
flow aims with (2.184 to 2.212 ns on L2, 2.123 to 2.147 ns on L4). The
schedule is therefore 2.200 ns, 0.5 ns ahead of the nominal insertion and
inside the specification's 0.8 ns, and every routed arrival lies within
120 ps of it. A group of 0.4 ns would leave the reads about 0.2 ns, at the
edge of the margin, and the delay buffers ahead of the tap move the group in
steps of about 0.1 ns, so 0.5 ns is the least offset in whole steps that
keeps the margin. On L15 the four B_CLK pins arrive at 2.203 to 2.228 ns,
and the reads keep +0.278 ns. The pull costs the address paths into port
B the same 0.5 ns, and they keep more than 5.2 ns. The earlier read data
leaves the capture registers' hold at the fast corner at +2.103 ns in both
modes, and the SRAM inputs' hold at +0.100 ns. The 256x48 SRAMs needed no
group: their reads keep more than 0.9 ns.

4 Leaf Slew and Chains
======================

The leaf slew aim of the tree builder was lowered from 220 ps to 190 ps at
the slow corner, which gave a worst clock pin slew of 112 to 124 ps at the
typical corner in every run against 1.3's 141 ps, and 130 ps as the goal
(review finding K2). The clock tree's power rose from 3.00 mW (release 1.3)
to 3.54 to 3.67 mW, about 0.53 mW of it from the 130/117.5 frequency ratio.

L1 padded each tree at its root with buffers (sg13g2_buf_2) to 2.7 ns on the
layout tool's estimates. Sign-off then read the core tree 0.10 ns late at
both corners, because the tree built for the lower slew aim is faster at
the fast corner relative to the slow one than 1.3's. Delay cells
(sg13g2_dlygate4sd1_1) lose more of their delay from the slow corner to the
fast one than buffers do (0.44 to 0.46 of it against 0.48 to 0.54 in the
library), so from L2 on the chains are mostly delay cells. The pins fixed
at 1.3's places (L3) and the port buffers at their pins (L5) each gave the
trees new roots and new estimate offsets, and the aims on the estimates
(L2 to L7) landed up to 0.1 ns from where sign-off read them. From L8 on,
each chain is a stated list of cells in ``flow/back_end_config.mk``.

5 Port Buffers
==============

The port buffering step puts one buffer on each signal port, and global
placement pulled these up to 0.6 mm towards the logic, which is what each
pin presented to the chip in release 1.3's reserved pins (review finding
M3). ``flow/port_buffers.tcl`` moves each to the row nearest its pin after
global placement (L5), and ``flow/port_hold.tcl`` fixes them and holds them
dont_touch before the clock tree step, whose repair had moved some back
(L7: ``scan_in[1]`` 629 um and ``ping_data[25]`` 589 um from their pins).
From L8 on every one of the 150 signal ports has exactly one cell on its
net, a buffer within 35 um of the pin but the scan_en buffer (143 um).
