..
   ==========================================================================
   integration.rst
   Notes for placing Pushkar-TDB in the chip
   ==========================================================================

==============================
Pushkar-TDB Integration Notes
==============================

1 Block
=======

Pushkar-TDB is one flat hard block, ``pushkar_tdb``, with LANES 4 from
release 1.5 (LANES 2 up to release 1.4). Its die is 3,500.16 um by 884.52 um
from release 1.5, and its core runs from (7.68, 7.56) to (3,492.48, 876.96)
um. Releases 1.0 to 1.4.1 have a die of 3,339.36 um by 842.94 um, fixed at
RTL freeze. Its ports, registers and ring packets
are in the Pushkar-TDB Interface Specification, and its floorplan and
clocking in the Pushkar-TDB Block Specification, sections 6, 11 and 12. The
ring node includes the access time-out of the Pushkar-TDB Interface
Specification, section 5.2, which release 1.1 added. Every figure in these
notes comes from release run R6 (runs/runs.rst) unless it names another run.
Section 11 gives what releases 1.1 to 1.5 change for the chip. Release 1.4
is the 130 MHz grade of the block, and release 1.5 its four-lane derivative.

2 Placement in the Chip
=======================

The receive front-end abuts the south long edge, and the bottom detector the
north edge. The pins are placed by interface, as given in the following
table. Every signal pin is on Metal2 or Metal3 at the die edge.

=============================================  ==============================
Pins                                           Edge
=============================================  ==============================
core_clk, core_rst_n, rx_clk, rx_rst_n, stave  south, middle
beam                                           north, east of the middle
ping, sector_fire                              east
ring, scan                                     west
=============================================  ==============================

The block routes its signals on Metal2 to Metal5, and its LEF abstract blocks
Metal1 to Metal5 over the whole die. The chip may route over the block on
TopMetal1 between the block's straps and on TopMetal2.

3 Power
=======

The block's supply pins are its TopMetal1 straps, VDD and VSS, 2.2 um wide at
a pitch of 75.6 um for each net (48 VDD and 49 VSS shapes in release 1.5's
abstract, 45 and 47 up to release 1.4.1).
The chip's TopMetal2 straps are expected to run east to west over the block
at a pitch of 75.6 um for each net and to join the TopMetal1 straps where they
cross. The block's static IR drop was judged with its feed points at these
crossings, with the first VSS strap assumed 13.6 um above the block's south
edge. A chip grid with another offset moves the feed points, so the list in
the sign-off configuration must be written again from the chip's grid
(``make power-sources-update``). The block's drop was 0.11% in release 1.0
(run R6) and 0.057% in release 1.2 (run R15), and its share of the 3% limit
must be agreed with the chip's grid, since the drops of the two levels add.

4 Clocks, Resets and Modes
==========================

The block has three clocks: core_clk at 130 MHz from the chip clock pad,
rx_clk at 12.8 MHz from the front-end, and ring_clk at 10 MHz from the
register ring. They are asynchronous in the functional mode. In the shift
mode all three pins must be driven in phase from one 25 MHz source. Each
domain has its own active-low reset pin, which must be held low for at least
500 ns with its clock running. A reset of any one domain alone is allowed at
any time. ``scan_en`` and ``scan_mode`` must be held low in the functional
mode. A release 1.4 part also meets release 1.3's timing and function with
core_clk at 117.5 MHz, with the same port budgets in ns.

The slot of the transmit scheduler lasts SLOT_LEN core clock periods, so
its length follows core_clk. The reset value gives 9.04 us at 130 MHz, and
firmware writes 1,300 for slots of 10 us (Pushkar-TDB Interface
Specification, section 5.5).

A clock may be stopped in the functional mode, but only after it has run for
at least four of its own cycles since its reset released, that is for six
rising edges after its reset pin rises. A domain stopped earlier can absorb a
register request without executing it, and is then lost to the ring until it
is reset. A ring reset while a far clock (core_clk or rx_clk) is stopped is
not seen by that far side, which leaves its side of the register handshake
unknown. The chip must then reset that domain after its clock restarts and
before the ring accesses it.

core_clk may be stopped between surveys while the ring keeps serving the rx
registers, STAVE_STATUS among them. Firmware stops both swaths (SWATH_CMD)
before it stops core_clk while staves may arrive, and starts them again
after the clock restarts. The core's count synchronizer keeps the count that
it held at the stop, so with a swath enabled the first event after the
restart could start a frame for a snapshot whose slots the writer has
filled again during the stop. A pending stop blocks every frame start. The ring node times out an access to a
stopped domain after 64 ring_clk cycles (6.4 us) and answers it with a
time-out error. Later accesses to that domain are answered with a time-out at
once, without waiting, until the domain acknowledges the timed-out access
after its clock restarts, or is reset. The timed-out access may be executed
then, once, so firmware reads the register back after a time-out
(Pushkar-TDB Interface Specification, section 5.2). The frame-running level
holds while core_clk is stopped, so if a frame was running when it stopped,
an rx reset during the stop leaves the stave writer unarmed until core_clk
runs again. Release 1.0's ring node had no time-out and waited without limit
for a stopped domain.

5 Port Budgets
==============

The budgets that the block was signed off with are given in the following
table, with the drivers and loads of the Pushkar-TDB Timing Constraints,
section 3 (an sg13g2_buf_4 on every input and 15 fF on every output). A
budget is the delay outside the block, counted from the mean clock arrival
at the block's port registers, and every minimum delay is 0 ns.

=================================  =====  ===========  =============  ========
Ports                              Dir    Clock        func           shift
=================================  =====  ===========  =============  ========
stave_valid, stave_first,          in     rx_clk       31.0 ns        16.0 ns
stave_data
beam_ready                         in     core_clk     3.4 ns         16.0 ns
beam_valid, beam_first, beam_data  out    core_clk     3.8 ns         18.0 ns
ping_valid, ping_data              in     core_clk     4.6 ns         21.6 ns
ping_ready, sector_fire            out    core_clk     4.6 ns         21.6 ns
ring_in_valid, ring_in_data        in     ring_clk     50.0 ns        20.0 ns
ring_out_valid, ring_out_data      out    ring_clk     50.0 ns        20.0 ns
scan_in                            in     the chain's  none           16.0 ns
                                          clock
scan_out                           out    the chain's  40% of its     16.0 ns
                                          clock        clock period
=================================  =====  ===========  =============  ========

The chip's tree reaches the block's clock pins early by the block's mean
insertion against its own registers, or the budgets move by the difference.
The chip balances its clocks to release 1.3's mean arrivals, given in the
Pushkar-TDB Block Specification, section 12.1, and release 1.4's mean of
each clock must lie within 50 ps of them at the slow and at the fast corner.
The register that each budget names as its reference lies nearest the mean
of its clock. The measured means of a layout are given in its skew schedule
(section 6) and its run record.

6 Skew Schedule
===============

From release 1.4 the four bank read clocks form one offset group, clocked
0.5 ns ahead of the nominal insertion from a branch of their own, because
the 512-word reads left less than the margin of 0.2 ns with the banks at the
nominal insertion (Pushkar-TDB Block Specification, section 12.2). Every
other register of a clock is due at the nominal insertion of 2.7 ns at the
slow corner. The schedule is given in the following table.

=========  ========  ===================================  =========  =============================
Group      Clock     Pins                                 Scheduled  Reason
=========  ========  ===================================  =========  =============================
bank_read  core_clk  ``u_bank_0..3.u_sram/B_CLK``         2.200 ns   bank read access room at the
                                                                     slow corner
core       core_clk  registers without an offset          2.700 ns   nominal insertion
rx         rx_clk    every register and SRAM clock pin    2.700 ns   built to the core insertion
                                                                     for hold between domains in
                                                                     shift
ring       ring_clk  every register                       2.700 ns   built to the core insertion
                                                                     for hold between domains in
                                                                     shift
=========  ========  ===================================  =========  =============================

The hand-off file ``pushkar_tdb_skew_schedule.txt`` lists each group with
its reason, its scheduled arrival and its routed arrivals at every register
and SRAM clock pin at the slow and fast corners (mean, earliest and latest,
midway between the early and late times of the 5% OCV derates). It also
gives the mean insertion of each clock against release 1.3's at both
corners. It is written by scripts/clock_schedule.tcl, which checks it at the
slow corner. The check fails a schedule more than 0.8 ns from the nominal
insertion, a group arrival more than 120 ps from its schedule, a clock's
mean more than 120 ps from the nominal insertion (this project's own reading
of the figure), an unscheduled core skew over 0.6 ns taken without the
group, a ring arrival outside 2.580 to 2.820 ns, and a clock's mean more
than 50 ps from release 1.3's at either corner. Its bad cases include the group
scheduled 0.2 ns early and the core tree delayed by about 150 ps.

The early B_CLK costs the address paths into port B of each bank the same
0.5 ns and eases the SRAM input hold at the fast corner. The read data then
launch earlier into the capture registers, whose hold at the fast corner is
signed off in both modes.

7 Test
======

Full scan uses mux-D scan flip-flops on every register, in eight chains.
Each chain lies inside one clock domain, so no chain holds a lockup latch, and
no chain ends on a synchronizer stage. ``scan_en`` shifts every chain, and
``scan_mode`` hands each domain's reset to its pin. The chains are given in
the following table.

=====  ========  =====  ===============  ================
Chain  Clock     Flops  Scan input       Scan output
=====  ========  =====  ===============  ================
0      core_clk  630    ``scan_in[0]``   ``scan_out[0]``
1      core_clk  630    ``scan_in[1]``   ``scan_out[1]``
2      core_clk  629    ``scan_in[2]``   ``scan_out[2]``
3      core_clk  630    ``scan_in[3]``   ``scan_out[3]``
4      core_clk  629    ``scan_in[4]``   ``scan_out[4]``
5      rx_clk    604    ``scan_in[5]``   ``scan_out[5]``
6      rx_clk    603    ``scan_in[6]``   ``scan_out[6]``
7      ring_clk  275    ``scan_in[7]``   ``scan_out[7]``
=====  ========  =====  ===============  ================

The chains are those of release 1.1 (run R8). Release 1.0 held 175 flops in
chain 7 and the same in the others. The fold of release 1.3's change into
the RTL adds no flop, and release 1.4's layout stitches its chains again
under the rules below.

A pattern is loaded in as many shift cycles as the longest chain holds, 630
cycles or 25.2 us at 25 MHz. The core domain holds 3,148 flops, rx 1,207 and
ring 275, so five core chains, two rx chains and one ring chain give the
fewest cycles that eight single-domain chains allow. The floorplan and scan
check fails a chain that holds more than 1% over the mean of its domain, or a
longest chain more than 1% over that fewest count. The spare cells hold no
flop and lie on no chain (section 9).

8 Hand-off Views
================

8.1 Folder and Manifest
-----------------------

``make handoff`` writes every view of the routed block into one folder,
build/handoff/, from the routed database, its DEF and GDS, and the committed
constraints. A plain-text manifest, MANIFEST.txt, names each file with the
stage that it comes from, the commit (marked "(modified)" when the work tree
differs from it) and its SHA-256. The files are given in the following
table.

=====================================  ==========================================
File                                   Content
=====================================  ==========================================
pushkar_tdb.gds                        layout with the SRAM layouts merged
pushkar_tdb.lef                        LEF abstract (section 8.2)
pushkar_tdb_MODE_CORNER.lib            Liberty views, four (section 8.3)
pushkar_tdb.v                          netlist for timing, without fill cells
pushkar_tdb_lvs.v                      netlist for LVS, every cell and supply
pushkar_tdb_CORNER.spef                parasitics at the slow and fast corners
pushkar_tdb_func.sdc, _shift.sdc       stand-alone constraints (section 8.6)
pushkar_tdb_skew_schedule.txt          skew schedule (section 6)
pushkar_tdb_spares.txt                 spare-cell map (section 9), from release
                                       1.2
=====================================  ==========================================

The LEF abstract and the four Liberty views are also kept in views/, and the
sign-off configuration compares them with the built ones, so a view that was
not renewed after a layout change fails sign-off. A rebuild from the same
database gives identical views. Release 1.5 rebuilds every view from its
own layout, and release 1.4's committed LEF abstract and Liberty views stay
beside them in views/1.4 (release 1.3's are at release 1.4's commit).

8.2 LEF Abstract
----------------

The abstract is a CLASS BLOCK macro of the die's size. Each of the 153
signal pins has the shapes of the layout's pin on its own layer at the die
edge, with its antenna figures. VDD (USE POWER) and VSS (USE GROUND) are pins
whose ports are the TopMetal1 straps. Metal1 to Metal5 are obstructed over the
whole die, TopMetal1 carries no obstruction, and TopMetal2 is free. The
script that writes the abstract compares it with the database (outline, every
port as a pin with the same layers and shapes, pins on the edge, straps as
supply ports, blocked layers), and ``make abstract-catches`` shows that
comparison failing on an abstract without one pin and one blocked layer.

Release 1.4 was a drop-in for release 1.3, and its own check held the
abstract's size, origin, pins and port shapes equal to 1.3's committed
abstract. Release 1.5 has an outline of its own, so that check left the
head with it and is run from release 1.4's commit.

8.3 Liberty Views
-----------------

Four views are written, one for each mode and corner, as given in the
following table. Each is written in a session of its own that has only its
corner's libraries. With several corners loaded, the fast view would take
the slow corner's delays and hide hold misses at the top. Each session reads
the mode's SDC with the set_driving_cell lines removed, since a driver there
would be counted into every arc.

======  ======================  ==================================================
Mode    Corner                  Libraries
======  ======================  ==================================================
func    slow_1p08V_125C         sg13g2_stdcell_slow_1p08V_125C, SRAMs _slow_1p08V_125C
func    fast_1p32V_m40C         sg13g2_stdcell_fast_1p32V_m40C, SRAMs _fast_1p32V_m55C
shift   slow_1p08V_125C         as func slow
shift   fast_1p32V_m40C         as func fast
======  ======================  ==================================================

The kit characterizes its SRAMs' fast view at -55 C only. That view stands in
for the SRAMs at the fast corner (1.32 V, -40 C) in the views, as in the flow
and in sign-off, so SRAM delays at the fast corner are slightly short.

Each view holds one cell, ``pushkar_tdb``, with setup and hold arcs of every
timed input against its clock port, clock-to-output arcs of every output,
min_clock_tree_path and max_clock_tree_path arcs on each clock port (the
shortest and longest insertion to the block's registers), recovery arcs of
the reset pins, and in the shift mode the arc from ``core_rst_n`` straight to
``ping_ready`` past the bypassed reset synchronizer. The setup and hold arcs
include the block's 5% derates. The clock-to-output arcs, the straight arcs
and the clock tree paths are written without them, so the chip applies its
5% early and late cell derates to the block instance as to any cell. The
inputs held by case analysis in a mode (``scan_en``, ``scan_mode``, and
``scan_in`` in func) have no arcs. From release 1.3 the reserved
``ping_data[31:23]`` have setup and hold arcs like the other request bits.

The reset pins are bounded in the block's SDC by ``set_max_delay
-ignore_clock_latency``, while their recovery arcs in the views count from
the clock at the registers. A chip that bounds the reset pins the same way
reads up to one insertion delay (about 2.5 ns at the slow corner) more slack
there than the flat block, and must take it off.

8.4 Extraction
--------------

The views and the hand-off SPEF use the sign-off command's own extraction,
run alone on the final DEF. It scales the capacitance to 1.12 times nominal
at the slow corner and 0.88 times at the fast one, with the resistance left
nominal. The layout tool's own extraction has one model of the same rules and
no corners, so it would differ from what sign-off times.

8.5 Check of the Views
----------------------

``make check-models`` times each view in a top level that instantiates the
block as its Liberty cell, every port wired straight to a top port, and the
flat routed block (pushkar_tdb.v with the same corner's SPEF), both in
OpenSTA with the mode's SDC, an sg13g2_buf_4 on every input and 15 fF on
every output. In the top the budgets are moved by the flat block's reference
arrival, since the top has no registers of its own. The worst setup and hold
slack of every port, and the delay of every path from an input straight to an
output, are compared, and each view's report, build/check_models/MODE_CORNER.txt,
holds a PASS or FAIL line for each port, path and clock insertion.

The tolerance at a port is the sum of the following parts:

- table interpolation, 5 ps, since the views' tables are close to linear
  between the points around 15 fF and the driver's slew;
- for an input, the time constant of its own net (the sum of its resistances
  times its capacitance, from the SPEF), because the view lumps the net into
  one pin capacitance and the driver's delay into it errs by up to that much,
  and likewise the time constant of its clock pin's net (under 1 ps here);
- for every data port, and for a straight path, the difference between the
  layout tool's timer, which writes the views, and OpenSTA on the flat block
  at that figure, which the check measures in both timers, up to a cap of
  50 ps. Until release 1.2 it was added at outputs alone. Both runs read the
  parasitics before the constraints, as the view writer does, because each
  budget's reference arrival is resolved when the constraints are read, and
  the layout tool's run takes the views' timer settings;
- for an output, on the side where the view gives less setup slack, the
  view's lift times the late derate of 1.05. The view writer keeps only
  some points of each clock-to-output table and raises every kept point by
  the largest error of interpolating between them over its full grid, so
  that the view never reads earlier than the block on that grid. The check
  measures each output's lift in the writer's own setting (the constraints
  without drivers, no derates, the layout tool's timer on the flat block)
  as the least amount by which the view lies above the timer at the points
  that its latest arc keeps. A lift over 15 ps fails.

On release 1.0's layout (run R6) the timers agreed within 1.1 ps at every
figure but those through the core reset fan-out: 13.8 ps at ``ping_ready`` at
the slow corner, and 31.2 ps on the path from ``core_rst_n`` to
``ping_ready`` in the shift mode. On release 1.2's layout (run R15) they
agree within 12.5 ps at every port, and within 18.8 ps on that path. Both
timers read the same netlist, SPEF and libraries, so they can differ only in
how they compute delays on RC nets, which is largest on the long nets of the
reset fan-out, and in the slews that they take from inputs held constant,
as given below. The cap of 50 ps is 1.6 times the largest difference
measured, which leaves room for the spread of a later layout, and 1.5% of
the smallest port budget (``beam_ready``, 3.4 ns), so that this term can
never hide a view error larger than that share of any budget. A port or straight path whose timers
differ by more than the cap fails, whatever its slack difference. The stave
inputs have the longest port nets (``stave_valid`` about 130 fF), so their
setup slack in the views is up to 35 ps worse and their hold slack up to
33 ps better than in the flat block, and the chip should keep that much hold
margin at the stave pins.

The results of run R6 are given in the following table.

======  ================  ===============================  =======
Mode    Corner            Largest difference               Result
======  ================  ===============================  =======
func    slow_1p08V_125C   -34.9 ps at stave_valid          pass
func    fast_1p32V_m40C   -24.5 ps at stave_valid          pass
shift   slow_1p08V_125C   -34.9 ps at stave_valid          pass
shift   fast_1p32V_m40C   -24.5 ps at stave_valid          pass
======  ================  ===============================  =======

With the cap in place, the four views gave the same results, on the hand-off
views of release 1.0 rebuilt from the same routed database.

On release 1.2's first layout (run R12) the views gave ``ping_valid`` 52 ps
more setup slack at the slow corner than the flat block. Its worst path runs
through an o21ai gate whose other input is ``scan_mode``, which was then
unbuffered across the strip with a slew of 1.32 ns. OpenSTA gives a pin the
worst slew of all the arcs into it, a constant input's among them, and the
layout tool, which writes the views, leaves constant inputs out. The flow
now buffers ``scan_mode`` at its port and repeats it towards its far loads.
On the views of run R15 every port and path passes in all four views, as
the following table gives.

======  ================  ===============================  =======
Mode    Corner            Largest difference               Result
======  ================  ===============================  =======
func    slow_1p08V_125C   -17.1 ps at stave_first          pass
func    fast_1p32V_m40C   -11.1 ps at stave_first          pass
shift   slow_1p08V_125C   -17.1 ps at stave_first          pass
shift   fast_1p32V_m40C   -11.1 ps at stave_first          pass
======  ================  ===============================  =======

Release 1.4's fast views (run R22) gave ``ping_valid`` a hold slack of
0.176 ns against the flat block's 0.190 ns. Two inputs of one a22oi gate on
its hold path carry ``ping_valid``, and the layout tool timed them as
switching together, which shortened that gate's early delay from 0.0515 ns
to 0.0379 ns, while OpenSTA times them one by one. The views are now written
with such inputs timed one by one (tools/README.rst). The layout tool's run of
the check also read the constraints before the parasitics, which moved each
input's reference arrival by about 12 ps and added as much to its
tolerance. On release 1.4.1's views (run R24) the four views agree with the
flat block within 2.0 ps at every port, and an input's tolerance is about
5.3 ps, as the following table gives.

======  ================  ===============================  ===============================  =======
Mode    Corner            Largest difference, 1.4 (R22)    Largest difference, 1.4.1 (R24)  Result
======  ================  ===============================  ===============================  =======
func    slow_1p08V_125C   -29.6 ps at ping_valid           -2.0 ps at beam_data[16]         pass
func    fast_1p32V_m40C   -13.5 ps at ping_valid (fail)    -1.2 ps at ping_data[30]         pass
shift   slow_1p08V_125C   -29.6 ps at ping_valid           -2.0 ps at beam_data[16]         pass
shift   fast_1p32V_m40C   -13.5 ps at ping_valid (fail)    -1.2 ps at ping_data[30]         pass
======  ================  ===============================  ===============================  =======

The view's lift, the last part above, is one-sided and makes no view read
earlier than the block, so the check takes it on the setup side of the
outputs alone, and inputs and the hold side keep the parts above. The cap
of 15 ps is 1.8 times the largest lift measured (8.5 ps at ``ping_ready``,
run R29) and 0.44% of the smallest port budget. On release 1.5.1's views
(run R29) every port and path passes in all four, as the following table
gives.

======  ================  ===============================  ========================  =======
Mode    Corner            Largest difference               Largest lift              Result
======  ================  ===============================  ========================  =======
func    slow_1p08V_125C   -5.9 ps at ping_ready            8.5 ps at ping_ready      pass
func    fast_1p32V_m40C   -1.9 ps at ping_data[30]         1.4 ps at ping_ready      pass
shift   slow_1p08V_125C   -4.4 ps at scan_out[1]           4.1 ps at scan_out[1]     pass
shift   fast_1p32V_m40C   -1.9 ps at ping_data[30]         1.1 ps at ping_ready      pass
======  ================  ===============================  ========================  =======

Because of the lift, the chip reads each output's clock-to-output arc up to
8.5 ps late at the slow corner and 1.4 ps late at the fast one. That much
setup margin is lost at the chip, and as much hold margin at those outputs
is read that the block does not have.

``make check-models-catches`` removes the setup arc of ``ping_valid`` from a
copy of the functional slow view, and the arcs from ``core_rst_n`` to
``ping_ready`` from a copy of the shift slow view, and the check must fail on
that port and that path. It then moves the layout tool's setup arrival at
``beam_valid`` 0.5 ns later in a copy of that timer's figures
(tests/cases/move_timer_figure.tcl) and checks the good functional slow view
against it, which must fail at ``beam_valid`` alone. Without the cap the same
run passed, with the port's tolerance widened to 0.506 ns. Last, it raises
every value of ``beam_valid``'s clock arcs by 30 ps in a copy of the
functional slow view (tests/cases/raise_arc.tcl), measures that copy's lift
and checks it, which must fail at ``beam_valid`` alone on the cap of the
lift. The runs of the timers' cap are given in the following excerpt, and
that of the lift's cap after it.

.. code-block:: text

   without the cap
   PASS  beam_valid         output data       3.709   3.708  -0.0014     0.598   0.599  +0.0005   0.5056 0.0055
   156 checks, 0 failed

   with the cap
   FAIL  beam_valid         output data     the timers differ by 0.5005 ns, over the cap of 0.050 ns
   156 checks, 1 failed

.. code-block:: text

   beam_valid raised by 30 ps (run R29)
   FAIL  beam_valid         output data     the view lies 0.0303 ns above the block, over the cap of 0.015 ns

8.6 Stand-alone Constraints
---------------------------

The block's own SDC files count each port budget from the mean clock arrival
at the port registers, which a procedure of the sign-off command finds on the
routed layout. The hand-off SDC files hold the same constraints with that
procedure resolved, so that any SDC reader takes them as they are. They are
written by flow/standalone_sdc.tcl in OpenSTA, which reads the hand-off
netlist and both extractions, sources the mode's SDC, and writes it again with
``write_sdc``. Every budget then names its reference register by
``-reference_pin``, so the timer counts it from that register's clock arrival
at whichever corner it runs. Both corners are loaded in that session, so the
reference register of a clock is the one nearest its mean arrival at both
corners, and one file serves both. Each file lists its reference registers
in its header. Those of release 1.0's layout (run R6) are given in the
following table.

==========  ============================================  =========  =========
Clock       Reference register clock pin                  Slow mean  Fast mean
==========  ============================================  =========  =========
core_clk    u_filter.g_queue[1].entry[47]$_DFF_PP0_/CLK   2.644 ns   1.135 ns
rx_clk      u_rx_regs.g_shading[33].coefficient[7]        2.623 ns   1.114 ns
            $_DFF_PP0_/CLK
ring_clk    u_ring.packet[3]$_DFFE_PP0P_/CLK              2.667 ns   1.106 ns
==========  ============================================  =========  =========

The files hold no Tcl variables, conditions or comments from the block's
SDC. The clocks are propagated without a condition, since the files describe
the routed block, and the reasons for the exceptions are given in the
Pushkar-TDB Timing Constraints.

``make check-handoff-sdc`` times the flat routed block (pushkar_tdb.v with
the corner's SPEF) twice in OpenSTA for each mode and corner: once with the
mode's own SDC and the procedure sourced, as sign-off reads it, and once in a
bare session with the hand-off SDC. The bare session reads no init file, has
no ``SDC_DIR`` in its environment, and refuses every ``source``. The check
fails on a line of the file that is not a plain SDC command with object
queries, on a failed read, on the procedure present in the session, on a port
missing from either run, and on a port whose worst setup or hold slack, or
case value, differs by more than its tolerance. A clock port stands for
every path that its clock launches. Both runs use one timer, netlist,
extraction and library set, so the only figure that can differ is the
reference register: one sign-off session holds one corner, and there the
procedure takes the register nearest that corner's mean, while the file
names the register nearest both means. The check reads the early and late
arrivals of both registers in their runs, and the tolerance is the largest
difference among them plus 0.1 ps for the values written with six
decimals. On releases 1.2 and 1.3 the two differ by 0.8 ps for core_clk at
the slow corner and 1.0 ps at the fast one. The check first held a fixed
tolerance of 1 ps, derived from 0.3 ps between each register and the mean
on release 1.0. That passed 1.2, but 1.3's fast corner differed by 1.0 ps
at 83 ports, a fraction of a picosecond over (run R18), so the check now
measures the difference instead of assuming it.

The results on the hand-off views of release 1.0, rebuilt from the same
routed database, are given in the following table. Each report,
build/check_handoff_sdc/MODE_CORNER.txt, holds a line for every port.

======  ================  ===================================  =======
Mode    Corner            Largest difference                   Result
======  ================  ===================================  =======
func    slow_1p08V_125C   +0.3 ps at ``ring_in_data[0]``       pass
func    fast_1p32V_m40C   +0.3 ps at ``ping_data[7]``          pass
shift   slow_1p08V_125C   +0.3 ps at ``ring_in_data[1]``       pass
shift   fast_1p32V_m40C   +0.3 ps at ``ping_data[9]``          pass
======  ================  ===================================  =======

``make check-handoff-sdc-catches`` makes two bad copies of the functional
file (tests/cases/bad_handoff_sdc.tcl) and checks them at the slow corner. In
the first the setup budget of ``ping_valid`` is 0.1 ns longer, and the check
must fail at that port alone. The second sources the procedure again and
calls it for the budget of ``beam_ready``, and the check must fail on both
lines and on the read. The copy of the block's SDC that release 1.0 handed
off fails the same check on 31 lines and on the read. The runs gave the
following lines.

.. code-block:: text

   moved budget
   FAIL  ping_valid         input    1.292       1.192   -0.1003     0.553       0.553   +0.0003   -

   procedure sourced
   FAIL  line 34            not an SDC command: source /opt/signoff/sdc.tcl
   FAIL  line 35            not an SDC command: set_input_delay 3.400000 {*}[at_mean_arrival core_clk] -max -add_delay
   FAIL  read               Error: sourced.sdc, 34 the bare session sources no file, and was asked for /opt/signoff/sdc.tcl

9 Spare Cells and Metal-only Fixes
==================================

From release 1.2 the block carries a group of spare gates in every tile of
its core that has standard-cell rows, as the Pushkar-TDB Block
Specification, section 13, gives. Each group holds two NAND2, two
NOR2, two inverters, a MUX2, an A21OI and a BUF4, with three tie-low cells of
its own. The gates hold no state.

Every spare input is tied low through one of its group's tie cells, and
every spare output is open. A fix that uses a gate cuts the inputs that it
needs from the tie net and wires them, and the gate's output, to the nets of
the fix. The unused inputs of that gate stay tied low. Every spare cell's
name starts with ``spare_``, followed by its group (``spare_c07_r02``, the
tile's column and row from the core's lower-left corner) and the gate or
tie (``nand2_0``, ``tie_1``). The spare cells lie on no scan chain and no
clock net.

The spare-cell map, ``pushkar_tdb_spares.txt``, has one line for each
group. The line gives the group's name, its tile, the group's bounding box in
um, and each cell of the group with its master, the lower-left corner of its
place in um and its orientation. A fix is planned on the map and on the
hand-off netlist, and after it the layout is signed off again and the views
are rebuilt.

A change that needs new state, a flop or a latch, is not metal-only, since
the groups hold no flop. It needs a new layout.

Release 1.3 used 30 of the spare gates (section 11.4). The map of 1.3 gives
each cell a last field, the patch gate that uses it or ``-`` for a free
cell, and the table of used gates is ``runs/reserved_eco_spares.txt``.
Release 1.4 is a new layout with release 1.3's change in its RTL, so every
spare gate of its map is free.

10 Not Checked
==============

The following were not run or not checked for this release:

- the abstract has not been placed and routed in a chip, so pin access through
  the whole-die blockages on Metal2 and Metal3 is untried;
- the views are not delivered or checked at the typical corner;
- the stand-alone SDC files were read only in OpenSTA, and not in the chip's
  other tools;
- the block carries no metal fill of its own, so the kit's density rules,
  run once by hand on release 1.4's GDS (run R22's layout), fail every
  minimum density on Activ, Metal1 to Metal5 and the top metals, and the
  chip's fill must bring them up. No maximum density failed. The stricter
  antenna deck of the sign-off command's notes found nothing there;
- at 117.5 MHz release 1.4 was timed by the sign-off command's slack check
  alone (run R24); its clock, electrical and power checks were run at
  130 MHz only;
- the root delay chains are stated lists of cells chosen for 1.4's
  placement, and the skew schedule check and the sign-off goals, not the
  flow, hold the clock means to release 1.3's;
- the supply feed points rest on the assumed TopMetal2 offset (section 3);
- release 1.1's ring_clk spread of 46 ps is over the 15 ps of release 1.0,
  and stays listed as open for 1.1 (section 11.2, tb/pending);
- the sign-off command's comparison of the final netlist with the RTL
  leaves 267 of its 16,212 compare points, bits of the lanes' multiplier
  products, to 20,000 random cycles rather than a proof (run R15). The
  project's own proof of the routed netlist against the RTL covers them,
  in functional operation (``scan_en`` held at 0).

11 Releases
===========

11.1 Release History
--------------------

The releases are given in the following table.

=======  =======  ===============  ==========================================================
Release  Commit   Sign-off run     Layout
=======  =======  ===============  ==========================================================
1.0      5f6fe67  R6               First full layout of the block.
1.1      a4ccb3f  R8, and R9 from  ECO on 1.0's routed database that added the ring access
                  a clean clone    time-out. Run R7 made its first layout, which R8 replaces.
1.2      8871cf6  R15 and R16,     New full layout from the main flow, with 1.1's function,
                  from clean       fewer and smaller cells, less power and spare gates. Run
                  clones           R12 made its first layout, which R15 replaces.
1.3      a27847c  R18, and R19     Metal-only ECO on 1.2's final database that drops requests
                  from a clean     with reserved bits set, wired from 30 spare gates.
                  clone
1.4      5c7956c  R22, and R23     New full layout from the main flow with 1.3's function and
                  from a clean     the core clock at 130 MHz.
                  clone
1.4.1    130dff2  R24              1.4's layout with its Liberty views written as sign-off times
                                   them.
1.5      9adeaad  R26, after R25   The four-lane derivative in an outline of its own.
                  recorded its
                  figures
1.5.1    9bcd55f  R29, after R27   1.5's design with the stave bank slots kept while a frame
                  recorded its     reads them and scan_en buffered at its pin, in a new layout.
                  figures
=======  =======  ===============  ==========================================================

Every release is built from its release commit with ``git checkout`` and
``make signoff``. Run R9 rebuilt and signed off releases 1.0 and 1.1 from a
clean clone of a4ccb3f, and neither has been rebuilt since. The lock now
holds the specification's limits, ``tb/pending`` and the clock gate cell's
model. Its files differ from those of releases 1.0 to 1.4, which therefore
fail the lock check alone when rebuilt at their commits.

11.2 Release 1.1
----------------

Release 1.1 added the ring access time-out of the Pushkar-TDB Interface
Specification, section 5.2. It was made as an ECO on the routed database of
release 1.0: the ring node's cells were replaced by the resynthesized node,
placed in the same rows, and the rest of the layout was kept. Its LEF
abstract and Liberty views are those of commit a4ccb3f. The ports, pins, pin
order, outline, supply straps and feed points are those of 1.0. The LEF
abstract differs from 1.0's only in the antenna figures of ``scan_mode``,
whose net the ECO routed again, so the chip needed no floorplan change.

What release 1.1 changed for the chip is given in the following table, with
1.1's figures from run R8.

==========================  =====================================  =====================================
Item                        Release 1.0                            Release 1.1 (run R8)
==========================  =====================================  =====================================
Ring access to a stopped    waits without limit, and the node      answered after 64 ring_clk cycles
far clock                   ignores every later packet             with a time-out error
Response command            bit 7, bit 6 error, bits 5:0 echoed    bit 7, bit 6 error, bit 5 time-out,
                                                                   bits 4:0 echoed
Core or rx access           issued in the decode cycle             issued one ring_clk cycle later
Clock after reset release   no rule                                four of its own cycles before it may
                                                                   stop (section 4)
Chain 7                     175 flops                              275 flops
ring_clk insertion, slow    2.667 ns mean, 2.662 to 2.677 ns       2.765 ns mean, 2.739 to 2.785 ns
==========================  =====================================  =====================================

The ring tree's mean insertion stayed within the schedule's 120 ps, but its
spread grew from 15 ps to 46 ps. The 100 new flops hang from a subtree of
their own, which copies 1.0's path from the last root delay buffer, and
they arrive among 1.0's own leaves, whose spread the ECO's routing widened
to 36 ps by routing their branch nets again. Hold into the core and rx
registers in the shift mode is met at both corners, by 76 ps at the fast
corner from the new held registers, so the spread binds nothing at the
ports. Release 1.1 keeps that spread listed as open.

11.3 Release 1.2
----------------

Release 1.2 is a new layout of the same block from the main flow. It keeps
1.1's function, ports, pins, pin order, outline, macros and their places,
supply straps and feed points, so the chip's floorplan does not change. Its
targets of area, power, cell count, spare cells and ring_clk arrivals are
given in the Pushkar-TDB Block Specification, sections 10, 12, 13 and 14.

The figures of the layout change with it: the clock arrivals that the
budgets count from (section 5), the skew schedule (section 6), the reference
registers of the stand-alone SDC files (section 8.6), the LEF antenna
figures and the Liberty views. They are to be taken from the hand-off of
release 1.2, which run R15 signed off. ``scan_mode`` now has a buffer at its
port, so its pin presents one buffer input instead of five gate inputs on a
net across the strip. The hand-off adds the spare-cell map (section 9).

11.4 Release 1.3
----------------

Release 1.3 drops a ping request with any of its reserved bits (31:23)
set, as a request of length 0, and counts it in PINGS_DROPPED (Pushkar-TDB
Interface Specification, section 4). It was made as a metal-only ECO on the
final database of release 1.2, wired from 30 of its spare gates. Every cell
of 1.2 stays, in its place and size, with the same fill, so only the metal
and via layers change, and the clock tree, ports, pins, pin order, outline,
supply straps and feed points are those of 1.2.

The reserved pins now reach logic, each through a buffer near the east
edge, so the chip must drive ``ping_data[31:23]``, low for a plain pulse.
A floating pin can now drop requests. The Liberty views of 1.3 time these
pins, with setup and hold arcs to ``core_clk`` like the other request bits,
and the worst of them leaves +0.286 ns of setup at the slow corner (run
R18). What release 1.3 changed for the chip is given in the following
table.

==========================  =====================================  =====================================
Item                        Release 1.2                            Release 1.3 (run R18)
==========================  =====================================  =====================================
Request bits 31:23          ignored, pins unconnected              any bit set drops the request
Pins 31:23 in the LEF       no antenna figures                     antenna figures of the buffer inputs
                                                                   and wires behind each pin
Liberty views               no arcs at pins 31:23                  setup and hold arcs at pins 31:23
Stand-alone SDC files,      as built from 1.2                      equal to 1.2's, byte for byte
skew schedule
Spare-cell map              every cell free                        30 gates marked with the patch gate
Block setup slack, func,    +0.868 ns                              +0.285 ns, from ``ping_data[23]``
slow
==========================  =====================================  =====================================

The LEF abstract is otherwise 1.2's, so the chip's floorplan does not
change. The views, the netlist, the SPEF and the GDS of 1.3 are built by
``make eco-handoff`` at its release commit, since the ECO flow is no longer
part of the head. The LEF abstract and Liberty views as built are committed
in ``views/1.3``.

11.5 Release 1.4
----------------

Release 1.4 is the 130 MHz grade of release 1.3's function, in a new layout
from the main flow. It is a drop-in for 1.3: the outline, the pins with their
places, layers and order, the macros with their places and orientations,
the supply straps and feed points, and the port budgets in ns are 1.3's,
and the pins and outline check holds the abstract to 1.3's (section 8.2).
rx_clk, ring_clk and the shift mode are unchanged. Its targets are given in
the Pushkar-TDB Block Specification, section 16.3, and its measured figures
in its run records. What release 1.4 changes for the chip is given in the
following table.

==========================  =====================================  =====================================
Item                        Release 1.3                            Release 1.4
==========================  =====================================  =====================================
core_clk                    117.5 MHz (8.510 ns)                   130 MHz (7.692 ns); 117.5 MHz also
                                                                   met for timing and function
Slot at the reset value of  10.0 us                                9.04 us, and firmware writes 1,300
SLOT_LEN                                                           for 10 us (section 4)
Request bits 31:23          through spare buffers about 0.6 mm     buffered at the pin, as every signal
                            from the pins                          pin
Bank read clocks (B_CLK)    at the nominal insertion               offset group at 2.200 ns (section 6)
Mean clock insertion        release 1.3's figures                  within 50 ps of 1.3's at the slow and
                                                                   fast corners (section 5)
Worst clock pin slew,       141 ps (run R18)                       at most 130 ps
typical corner
Spare-cell map              30 gates used                          every gate free
Views                       built from 1.3's layout, kept in       rebuilt from 1.4's layout at 7.692 ns
                            ``views/1.3``
==========================  =====================================  =====================================

The block's area and power targets are those of 130 MHz. The layout is
signed off at 7.692 ns, and timed again with core_clk at 8.510 ns in both
modes on the sign-off command's extraction (run R24): every setup, hold,
recovery, removal and pulse-width item passed at all three corners, with
setup +1.096 ns at slow (release 1.3, run R18: +0.285 ns) and hold +0.063
ns at fast (1.3: +0.074 ns).

11.6 Release 1.5
----------------

Release 1.5 is the four-lane derivative of the block: release 1.4's RTL with
LANES 4, the lane count for which the memories and the sample budget were
planned. It forms 128 beams for each swath of both pings. The ports, the
register map, the ring packets and the slot rules are release 1.4's. What
release 1.5 changes in the function seen by the chip is given in the
following table, with the figures of runs B2 and B3.

==============================  =====================================  =====================================
Item                            Release 1.4 (LANES 2)                  Release 1.5 (LANES 4)
==============================  =====================================  =====================================
Beams per swath                 64                                     128
Frame, both swaths              128 words, half the beam FIFO          256 words, the whole beam FIFO
Frames held in the FIFO, both   two                                    one, so a frame starts only when the
swaths                                                                 previous one has been accepted
Steering table page             beams 0 to 63 of 128 words used        beams 0 to 127, every word used
Filter state words used         128 of 256                             256 of 256
Ping-boundary guard             6 core cycles                          8 core cycles
Frame, snapshot event to last   4,154 core cycles (run B2)             4,164 core cycles (run B3)
word accepted, 7.692 ns
Drain window left by the        not binding, since a second frame      470 core cycles at 117.5 MHz, 970 at
bound of 4,230 cycles           fits behind one not yet taken          130 MHz
==============================  =====================================  =====================================

The bottom detector must take every word of a frame of both swaths before
the next snapshot event, or that snapshot is skipped and counted in
SNAPSHOTS_SKIPPED. With ``beam_ready`` held high the block accepts the last
word within the bound, which leaves the detector the drain window above for
cycles with ``beam_ready`` low (Pushkar-TDB Interface Specification, section
3.1). Firmware that loads the steering tables writes 128 beams to each page.

Release 1.5 is no drop-in for release 1.4 at chip level. What changes for
the chip's layout and timing is given in the following table, with the
figures of run L18 (Pushkar-TDB Block Specification, section 17).

==============================  =====================================  =====================================
Item                            Release 1.4.1                          Release 1.5
==============================  =====================================  =====================================
Die                             3,339.36 um by 842.94 um               3,500.16 um by 884.52 um
Pins                            1.3's places                           placed by interface on the same
                                                                       sides for the new outline, each
                                                                       buffered at its pin
Mean clock insertion, slow      1.3's figures +-50 ps (core 2.622 ns)  2.7 ns +-50 ps (core 2.702, rx 2.679,
                                                                       ring 2.712 ns)
Mean clock insertion, fast      core 1.087, rx 1.112, ring 1.126 ns    core 1.142, rx 1.157, ring 1.139 ns
Bank read clocks (B_CLK)        offset group at 2.200 ns               offset group at 2.300 ns
Supply straps (TopMetal1)       45 VDD and 47 VSS shapes               48 VDD and 49 VSS shapes, at the same
                                                                       width and pitch
Views                           in ``views/1.4``                       rebuilt from 1.5's layout in
                                                                       ``views/``
==============================  =====================================  =====================================

11.7 Release 1.5.1
------------------

Release 1.5.1 mends two faults of release 1.5 in a new layout. The ports,
the outline, the pin places, the register map and the ring packets are
release 1.5's. What changes for the chip is given in the following table,
with the figures of runs L23 and R27.

==============================  =====================================  =====================================
Item                            Release 1.5                            Release 1.5.1
==============================  =====================================  =====================================
Staves faster than about three  a frame's snapshots can be             snapshots that a running frame may
snapshots a frame               overwritten while it reads them, and   still read are dropped whole and
                                its beams are wrong                    counted; the beams stay right
                                                                       (Interface Specification, section 2)
Stopping core_clk with staves   no rule                                both swaths stopped first (section 4)
arriving
scan_en pin                     0.077 pF, a repair tree on the pin     0.0063 pF, one buffer at the pin
Mean clock insertion, slow      core 2.702, rx 2.679, ring 2.712 ns    core 2.701, rx 2.728, ring 2.728 ns
Mean clock insertion, fast      core 1.142, rx 1.157, ring 1.139 ns    core 1.124, rx 1.113, ring 1.190 ns
Bank read clocks (B_CLK)        2.313 to 2.353 ns                      2.192 to 2.238 ns, schedule 2.300 ns
Views                           rebuilt from 1.5's layout              rebuilt from 1.5.1's layout in
                                                                       ``views/``
==============================  =====================================  =====================================

At the nominal stave rate of 512 rx cycles a snapshot nothing changes. The
slow functional view gives ``ping_ready`` 5.9 ps less setup slack than the
flat block, within the view check's tolerance (section 8.5).
