..
   ==========================================================================
   r18_reserved_eco.rst
   Reserved request bits as a metal-only ECO, release 1.3
   ==========================================================================

=================================================
Runs E10 to R19: Reserved Request Bits, 1.3
=================================================

1 Result
========

Release 1.3 drops a ping request with any of bits 31:23 set, as the
Pushkar-TDB Interface Specification, section 4, gives. The change is wired
from 30 spare gates of release 1.2's final database by
``flow/reserved_eco.tcl``. No cell is added, removed, resized or moved, and
the sign-off command counts 64 nets routed again. Run R18, ``make
eco-signoff`` in the main work tree, printed SIGNOFF PASS on the ECO's
configuration (31 passed; levels and faults have nothing to judge, and
the record was written), and every own script passed and failed on its bad
input once the check of the stand-alone constraints measured its tolerance
(section 6). Run R19, ``make signoff`` from a clean clone of a27847c into
an empty build folder, rebuilt 1.2's DEF byte for byte (R16's) and printed
SIGNOFF PASS on 1.2's configuration, then made the ECO, whose DEF equals
R18's byte for byte, and printed SIGNOFF PASS on the ECO's (32 passed,
record among them). Every own script of both passed and failed on its bad
input, the mutant proofs among them. ``signoff run --release`` on the ECO's
configuration of the same build printed SIGNOFF PASS (32 passed).

::

   SIGNOFF PASS pushkar_tdb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS pushkar_tdb_eco: 32 passed; not applicable: levels, faults
   frame_len_no_swath: proved
   swath_now_after_frame: proved
   The floorplan check caught the unlisted spare gate.

The figures of 1.2 (run R15) and 1.3 (run R18) are given in the following
table, from the sign-off command unless a script is named.

==================================  ===============  ===============
Figure                              1.2 (R15)        1.3 (R18)
==================================  ===============  ===============
Setup, func, slow (ns)              +0.868           +0.285
Setup, shift, slow (ns)             +13.722          +13.707
Hold, slow (ns)                     +0.207           +0.207
Hold, fast (ns)                     +0.074           +0.074
Power, workload (mW)                15.861           15.908
Combinational power (mW)            3.190            3.221
Clock power (mW)                    2.997            2.998
Clock pin slew, typical (ps)        141              141
Cell area, spares in (um2)          587,978          587,978
Placed cells, no spares (script)    35,913           35,913
Spare gates used (script)           0                30
Cells added, removed, resized       n/a              0, 0, 0, 0
and moved
Nets routed again                   n/a              64
Wire length (um)                    1,872,437        1,881,543
IR drop                             0.057%           0.057%
Core clock mean and skew (script)   2.642, 0.368 ns  2.642, 0.368 ns
Ring arrivals (script)              2.740-2.770 ns   2.740-2.770 ns
Hold buffers (script)               1.75%            1.75%
DRC, LVS                            0, pass          0, pass
==================================  ===============  ===============

The workload power grows by 0.047 mW, for the patch's gates and because
the patched bench's random stimulus differs from 1.2's after its first
reserved request.

2 Patch
=======

The patch table, ``eco/reserved_bits.txt``, gives each gate in the spare
cells' own functions. Every spare input is tied low, so the OR of the nine
reserved bits is a tree of NOR2 and NAND2 gates, each AND with an inverted
input is a MUX2 with its A1 input left tied, and each of the six length bits
is cleared by a NAND2 and inverter pair. The cleared bits replace the
request bits at the one load of each of the nets behind the input buffers of
``ping_data[22:17]``, which is a gate of the intake's load multiplexer, on
its data side. The script finds those loads by query.

The gates of the patch table of R18 are given in the following table, by
level from the pins.

=====  ===============================  =======  ==========================================
Level  Gates                            Type     Function
=====  ===============================  =======  ==========================================
1      reserved_23 to reserved_31       BUF4     port buffer of each reserved pin
2      none_0 to none_3                 NOR2     none of 23, 24; of 26, 27; of 28, 29; of
                                                 30, 31
3      any_0, any_1                     NAND2    any of 23, 24, 26, 27; of 28 to 31
4      clear                            NOR2     none but 25 set
5      keep_0, keep_1                   MUX2     none set (A0 clear, S bit 25, A1 tied)
6      cut_17 to cut_22                 NAND2    not (request bit and keep)
7      length_17 to length_22           INV      cleared length bit, to the intake
=====  ===============================  =======  ==========================================

The plan did not count the port buffers. The nine reserved pins had no
buffer in 1.2, since they drove nothing, and the sign-off command's
electrical check asks for a buffer at each port that switches. Each
reserved pin therefore gets a spare BUF4, which also drives the long run
from the pins at the die's corners to the intake: bits 23 to 25 enter at
the south-east corner and bits 26 to 31 at the north-east one, while the
intake registers sit about 610 um above the south edge.

The spare table that the script writes is committed as
``runs/reserved_eco_spares.txt``, and the floorplan check accepts exactly
those gates as used. Its groups lie in columns 20 and 21, the last 300 um
of the strip, as the picture of the east end shows
(``runs/eco_east.png``, used gates marked, patch nets drawn).

3 Choice of Spares (E10, E11, R18)
==================================

E10 chose the gates from the intake back to the pins, each the free spare
of its type nearest the mean place of what it joins that was already
chosen, with one MUX2 driving all six cut gates. Sign-off passed every
check (31 passed, setup +0.532 ns, worst at ``ping_data[23]``), but the
project's check of the Liberty views failed at the slow corner in both
modes:

::

   FAIL  ping_data[27]  input  data  0.760  0.747  -0.0129  1.366  1.369  +0.0037  0.0119 0.0119
   FAIL  ping_data[29]  input  data  0.754  0.742  -0.0118  1.379  1.381  +0.0021  0.0083 0.0083

Every reserved bit's view was 5 to 20 ps more pessimistic than the flat
block, where the ports of 1.2 stay within 2 ps. The flat path showed the
one MUX2 driving 63 fF over 0.4 mm with a 0.41 ns slew and 0.46 ns of
delay, and the cut gates behind it at 0.37 ns. E11 split that signal over
two MUX2, each driving three cut gates, paired the first NOR2 gates by the
corner that their pins stand at, and chose the gates from the pins forward.
Its views passed at every port, but the two-input gates then drove the
long runs, and setup at the slow corner fell to -0.055 ns on the layout
tool's extraction:

::

   0.036  0.476  0.410   7.849 ^ spare_c21_r01_nor2_1/Y (sg13g2_nor2_1)
   0.023  0.306  0.432   8.281 v spare_c21_r03_nand2_0/Y (sg13g2_nand2_1)
   0.040  0.531  0.566   8.847 ^ spare_c20_r04_nor2_1/Y (sg13g2_nor2_1)

R18 keeps E11's two MUX2 and pairing and chooses from the intake back again,
so the logic gathers beside the intake and the BUF4s drive the runs. Its
views pass at every port in all four views (largest difference -20.3 ps at
``ping_data[23]``, within that port's tolerance), and setup is met.

4 New Paths
===========

The new paths run from ``ping_data[31:17]`` to the intake registers. Their
worst slacks on sign-off's extraction, with the project's constraints on
the hand-off netlist (the flat run of the view check), are given in the
following table for layout R18.

============  =================================  ================================
Mode, corner  Setup (ns)                         Hold (ns)
============  =================================  ================================
func, slow    +0.286 (``ping_data[23]``)         +0.534 (``ping_data[22]``)
func, fast    +2.434 (``ping_data[23]``)         +0.168 (``ping_data[22]``)
shift, slow   +13.832 (``ping_data[23]``)        +0.534 (``ping_data[22]``)
shift, fast   +15.980 (``ping_data[23]``)        +0.168 (``ping_data[22]``)
============  =================================  ================================

The worst setup path of the block is now the one from ``ping_data[23]``,
whose pin stands 2 um above the south edge, and it sets the block's setup
slack of +0.286 ns, against +0.868 ns in 1.2. No hold path of the patch is
near the limit, so no spare was spent on hold.

5 Routing and Frozen Figures
============================

The script starts incremental global routing, edits the netlist, destroys
the wires of every net that gained or lost a pin (63 nets, with the nine
port nets and the tie nets that lost inputs), ends the incremental global
route and runs detailed routing. The global router fixed one antenna fault
with a layer change, detailed routing ended with no violation, and no
repair command ran. The sign-off command's frozen check compared the final
DEF with 1.2's (base layers, pins, pin order, outline, ports and clock
tree) and found no change, with these goals:

============================  =====  ========
Figure                        Goal   R18
============================  =====  ========
cells_added                   0      0
cells_removed                 0      0
cells_resized                 0      0
cells_moved                   0      0
nets_rerouted                 150    64
============================  =====  ========

Two tie nets, ``spare_c20_r03_tie_net_0`` and ``spare_c21_r03_tie_net_0``,
lost all their loads and keep only their tie cells, with no wire.

6 Hand-off Views
================

The views of 1.3 are rebuilt from the ECO's database and committed in
``views/1.3/``, beside 1.2's. A comparison of the built files gave:

- the stand-alone SDC files of both modes and the skew schedule are equal
  to 1.2's, byte for byte;
- the LEF abstract differs from 1.2's only in antenna figures on the nine
  reserved pins, which now reach gates (111 added lines, all of them
  ANTENNA statements; pins, shapes and blockages are unchanged);
- the Liberty views gain setup and hold arcs at ``ping_data[31:23]``;
- the spare-cell map gives each cell the patch gate that uses it.

The check of the stand-alone constraints then failed at the fast corner in
both modes, at 83 and 87 ports, each 1.0 ps off against a fixed tolerance
of 1 ps:

::

   func fast_1p32V_m40C: Largest difference -0.0010 ns at beam_data[8], tolerance 0.0010 ns 156 checks, 83 failed

The files are 1.2's byte for byte, so the difference is the one that the
check allows for, between the reference register that the file names and
the one that the procedure takes in a one-corner session. The tolerance
assumed 0.3 ps between each register and the mean, a figure of release 1.0.
The check now reads both registers' arrivals and takes their difference,
which is 1.0 ps for core_clk at the fast corner on 1.2's layout and on
1.3's, and both pass with it; the bad cases still fail.

7 Bench
=======

The patched bench (``eco/bench.patch``) clears the reserved field in the
request builder and sets a random non-zero value in about one random
request in twenty. The model's intake takes such a request as one of
length 0. The directed cases (each reserved bit alone and all of them, a
reserved bit with length 0, with the preferred sector busy, between two
booked requests, in the first cycle after a core reset, in the intake
across a tick and in the scheduling register at a tick, and the counters
read over the ring) run at the end of both ``test=scheduler`` runs,
because the sign-off command's design check allows twelve runs and the
twelve of 1.2 stay. They also run alone as ``test=ping_reserved``. On
1.2's RTL the patched bench fails, first at
``ERROR cycle 1528: ping_ready 0, model 1``. Because the random requests
now carry fewer reserved bits, the random stimulus of several runs differs
from 1.2's after the first reserved request.

8 Surviving Mutants
===================

The sign-off command's mutant check leaves the same two lane sequencer
mutants on the ECO's configuration as on 1.2's. ``make mutant-proofs``
builds a miter of each mutated copy of ``rtl/lane_sequencer.sv`` against
the original, on the smallest part of the block that holds every reader of
the changed signal (the sequencer and beam output for mutant 25, the
sequencer, steering tables and lanes for mutant 99), with the SRAMs and
multipliers cut out as shared free values. Both were proved by k-induction
on z3 in under 30 s. ``make mutant-proofs-catches`` runs the same miters on
mutant 33, which the bench catches, and both give a counterexample from
reset at step 6. The proofs hold at the RTL's LANES of 2.

9 Not Checked
=============

The stricter antenna deck and the kit's density rules were not run on the
GDS of 1.3. The ECO's early run (``--early``) has no placed layout of its
own and was not run. Run R17, ``make signoff`` of 1.2 in the main work
tree on commit 37ba43c, printed SIGNOFF PASS (31 passed, record among
them), but its own checks ran while the same build folder was being
rebuilt by hand and some failed for that reason, so R17 is not taken.
