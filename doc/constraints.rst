..
   ==========================================================================
   constraints.rst
   Timing constraints of Pushkar-TDB by mode
   ==========================================================================

==============================
Pushkar-TDB Timing Constraints
==============================

1 Modes
=======

Pushkar-TDB is timed in two modes, each with its own SDC file: the functional
mode (constraints/func.sdc) and the scan shift mode (constraints/shift.sdc).
The two files share no lines by reference, because the flow copies the SDC
into its results folder before reading it. Both files are read unchanged
before and after clock tree synthesis (section 7).

The test controls are set by case analysis as given in the following table.

==========  ===========  =============  ==========================================
Mode        ``scan_en``  ``scan_mode``  Effect
==========  ===========  =============  ==========================================
func        0            0              functional data paths, reset synchronizers
                                        in use, clock gates follow their enables
shift       1            1              scan paths, every clock gate open, reset
                                        pins drive the domain resets directly
==========  ===========  =============  ==========================================

Note that the scan flip-flops' data and scan inputs both keep their setup and
hold checks in either mode, since the kit's Liberty gives these checks no
condition. The shift mode therefore times the functional paths too, at 40 ns.

2 Clocks
========

Every clock is created on its own port. The periods and uncertainties are
given in the following table. From release 1.4 the core period is
1 / 130 MHz = 7.6923 ns, rounded down to the picosecond, so the block is
timed slightly faster than specified. It is set once in func.sdc
(``core_period``) and every bound that follows the core period reads it
(section 5). Setup uncertainty is 3% of the period, rounded up to the
picosecond, for rx_clk, ring_clk and the shift mode. The core clock keeps
the specification's bar of 0.256 ns, 3% of release 1.3's 8.510 ns. That is
3.3% of 7.692 ns, 25 ps more than 3% of it. Hold uncertainty is 50 ps for
every clock in both modes.

==========  ==============  =================  ==============  =================
Clock       Period, func    Setup unc., func   Period, shift   Setup unc., shift
==========  ==============  =================  ==============  =================
core_clk    7.692 ns        0.256 ns           40.0 ns         1.200 ns
rx_clk      78.125 ns       2.344 ns           40.0 ns         1.200 ns
ring_clk    100.000 ns      3.000 ns           40.0 ns         1.200 ns
==========  ==============  =================  ==============  =================

In the functional mode the three clocks are asynchronous. In the shift mode
the tester drives all three pins in phase from one 25 MHz source, so the
three clocks have the same waveform (rising at 0 ns, falling at 20 ns) and
every path between domains is timed for setup and hold without exceptions.

On-chip variation is 5% on cell and net delays, early and late, set by
``set_timing_derate -early 0.95`` and ``-late 1.05`` in both modes and applied
at every corner. Every SRAM has slow, typical and fast views, so no instance
needs the larger derate for a typical-only view.

3 Drivers and Loads
===================

Every input, the clock pins included, is driven by an sg13g2_buf_4 (output
pin X), and every output carries 15 fF (``set_load 0.015``, in pF as the kit's
Liberty counts). The fanout of every net, clock nets included, is limited to 8,
which is also the kit's Liberty default.

Both files limit the transition at every data pin to 1.25 ns
(``set_max_transition -data_path 1.25 [all_clocks]``). The kit's cell tables
are characterized at input transitions of up to 2.507 ns, which is also the
Liberty limit, and their last two points lie at 1.263 ns and 2.507 ns. A
delay at a transition between those two points is interpolated over the
widest step of the table, where it is least accurate, so the limit keeps
every data pin below the next-to-last point, at 16% of the core period. On
the layout of run R3, which had no such limit, 40 pins lay above 1.25 ns and
the worst at 1.37 ns. They were weak drivers on wires of 0.5 to 0.9 mm, such
as buffers of size 1 between the crossbar and the lanes and crossbar capture
registers that drive both lanes, so repair now sizes or buffers them. Clock
paths carry no limit of the SDC's own, so the Liberty limits bind there.

4 Port Budgets
==============

A budget is the external delay outside the block, measured from the mean
clock arrival at the port registers. The block keeps the rest of the period
less the setup uncertainty, before OCV and the port register's offset from
the mean. Every minimum delay is 0 ns. The budgets keep their figures in ns
from release 1.3, so the chip's timing of every port is unchanged and the
share left in the block for a core port falls by 0.818 ns. The functional
budgets are given in the following table.

=================================  =====  =========  ==========  ===============
Ports                              Dir    Clock      Budget      Left in block
=================================  =====  =========  ==========  ===============
stave_valid, stave_first,          in     rx_clk     31.0 ns     44.781 ns
stave_data
beam_ready                         in     core_clk   3.4 ns      4.036 ns
beam_valid, beam_first, beam_data  out    core_clk   3.8 ns      3.636 ns
ping_valid, ping_data              in     core_clk   4.6 ns      2.836 ns
ping_ready, sector_fire            out    core_clk   4.6 ns      2.836 ns
ring_in_valid, ring_in_data        in     ring_clk   50.0 ns     47.000 ns
ring_out_valid, ring_out_data      out    ring_clk   50.0 ns     47.000 ns
=================================  =====  =========  ==========  ===============

In the shift mode each port keeps the share of its period that its
functional budget took at release 1.0's core period of 8.510 ns, rounded to
a whole percent, because several functional budgets exceed or crowd the
40 ns shift period. The shift mode is unchanged in release 1.4, so the
shares stay as derived in the following table.

==================  =====================  =====  ============  =============
Ports               Share at 8.510 ns      Share  Shift budget  Left in block
==================  =====================  =====  ============  =============
stave inputs        31.0 / 78.125 = 39.7%  40%    16.0 ns       22.8 ns
beam_ready          3.4 / 8.510 = 40.0%    40%    16.0 ns       22.8 ns
beam outputs        3.8 / 8.510 = 44.7%    45%    18.0 ns       20.8 ns
ping and sector     4.6 / 8.510 = 54.1%    54%    21.6 ns       17.2 ns
ring                50.0 / 100.0 = 50.0%   50%    20.0 ns       18.8 ns
scan_in, scan_out   none (unused in func)  40%    16.0 ns       22.8 ns
==================  =====================  =====  ============  =============

Each scan chain lies in one clock domain, so its two ports are timed against
that domain's clock in the shift mode: chains 0 to 4 against core_clk, chains 5
and 6 against rx_clk and chain 7 against ring_clk.

In the functional mode the scan ports carry no function. ``scan_in`` reaches
only the scan inputs of the chains' first flip-flops and is held at 0 by case
analysis. ``scan_out`` shows the last flip-flop of each chain and keeps the
40% share of its chain's functional period that it has in shift: 3.077 ns on
core_clk for chains 0 to 4 (3.404 ns up to release 1.3), 31.25 ns on rx_clk for chains 5 and 6 and 40.0 ns
on ring_clk for chain 7. This keeps the port constrained without an exception
both before the chains are stitched, when the RTL ties it low, and after.

The clock ports and the reset pins have no budget. ``ring_clk`` and
``ring_rst_n`` share the ``ring_`` prefix of the register ring's budget, but a
clock port takes no data delay, and ``ring_rst_n`` is bounded as an
asynchronous input (section 5), which the sign-off budget check accepts.

5 Crossings and Asynchronous Inputs
===================================

No clock groups and no full false paths are used. Every path between two
clocks in the functional mode is bounded by ``set_max_delay
-ignore_clock_latency``, and its hold check is cut by ``set_false_path
-hold``. The bounds are given in the following table.

===================  ===================  ===========  ==========================================
From                 To                   Bound        Signals
===================  ===================  ===========  ==========================================
core_clk             rx_clk, ring_clk     7.692 ns     frame-running level, acknowledge toggles,
                                                       held status and read data, in-reset level
rx_clk, ring_clk     core_clk             7.692 ns     Gray snapshot count, window-full level,
                                                       request toggle, held address and data,
                                                       in-reset levels
rx_clk               ring_clk             78.125 ns    acknowledge toggle, held status and read
                                                       data, in-reset level
ring_clk             rx_clk               78.125 ns    request toggle, held address and data,
                                                       in-reset level
===================  ===================  ===========  ==========================================

Each bound is one period of the faster clock of the pair. A held word is
captured only when its qualifier has passed a synchronizer of at least two
stages in the capturing domain, which takes at least two capturing periods
(15.384 ns in core, 156.25 ns in rx and 200 ns in ring), so a word that
settles within one period of the faster clock is stable when it is taken.
The bits of the Gray snapshot count reach their synchronizers within one
core period of each other, far less than the 78.125 ns between two steps of
the count, so at most one bit is changing when the core samples it.

The reset pins are asynchronous inputs. In the functional mode each pin
reaches its domain's reset synchronizer, and through the synchronizer's clear
the assertion reaches every flip-flop of the domain. Every path from the pin
is bounded by one core period, the same bound as the crossings, with its hold
(removal) check cut. Release reaches the domain only from the synchronizer's
last stage, which is timed in its own domain. In the shift mode the
synchronizers are bypassed and each pin reaches every flip-flop of its domain
directly, so the bound is one shift period, 40 ns.

5.1 Exceptions at 7.692 ns
--------------------------

Release 1.4 changes no exception in kind. The bounds that follow the core
period fall from 8.510 ns to 7.692 ns, and each written reason was read
again at the new period, as given in the following table. The shift mode's
exceptions are unchanged.

===============================  ===========  ===========  ==================================================
Exception                        1.3          1.4          Why the reason still holds
===============================  ===========  ===========  ==================================================
core_clk to rx_clk and ring_clk  8.510 ns     7.692 ns     The held status and read data are taken in ring
                                                           only after their acknowledge toggle has passed a
                                                           three-stage synchronizer, at least 200 ns. The
                                                           levels pass synchronizers of their own. A tighter
                                                           bound only settles them sooner.
rx_clk and ring_clk to core_clk  8.510 ns     7.692 ns     The Gray count's bits stay within one core cycle
                                                           of each other at the synchronizer, because the
                                                           bound is the core period. The held address and
                                                           data lead their synchronized toggle by at least
                                                           two core cycles of the synchronizer (15.384 ns)
                                                           and settle within one.
rx_clk and ring_clk, both ways   78.125 ns    78.125 ns    Neither clock changes.
Hold between clocks              cut          cut          The clocks are still asynchronous in func.
Reset pins, maximum delay        8.510 ns     7.692 ns     Assertion still reaches every flip-flop of the
                                                           domain within one cycle of the fastest clock, and
                                                           release is still retimed by the reset
                                                           synchronizers.
Reset pins, hold (removal)       cut          cut          Release is retimed by the synchronizers, so
                                                           removal at their first stage needs no margin.
``scan_in`` held at 0            case         case         Unchanged. The port reaches only scan data pins.
``scan_en``, ``scan_mode`` at 0  case         case         Unchanged.
===============================  ===========  ===========  ==================================================

6 Synchronizers in the Sign-off Configuration
=============================================

The sign-off configuration lists every crossing with its scheme, as given in
the following table. The synchronizers are sync_bit instances, whose
flip-flops are named ``stage[0]`` to ``stage[STAGES-1]``.

==============================  ========================================  ============  ======
Source                          Captured in                               Scheme        Stages
==============================  ========================================  ============  ======
reset pins (func)               reset synchronizers                       reset         2
reset pins (shift)              every flip-flop, past the bypass          other
u_writer.snapshot_gray          u_sequencer.g_gray_sync[*].u_sync         synchroniser  3
u_writer.window_full            u_sequencer.u_window_sync                 synchroniser  3
u_sequencer.frame_running       u_writer.u_frame_sync                     synchroniser  2
u_ring.core_request_toggle      u_core_regs.u_port.u_request_sync         synchroniser  3
u_ring.rx_request_toggle        u_rx_regs.u_port.u_request_sync           synchroniser  3
u_core_regs.u_port.ack_toggle   u_ring.u_core_ack_sync                    synchroniser  3
u_rx_regs.u_port.ack_toggle     u_ring.u_rx_ack_sync                      synchroniser  3
u_core_reset.stage[1]           u_ring.u_core_running_sync                synchroniser  2
u_rx_reset.stage[1]             u_ring.u_rx_running_sync,                 synchroniser  2
                                u_sequencer.u_running_sync
u_ring_reset.stage[1]           u_core_regs.u_port.u_ring_running_sync,   synchroniser  2
                                u_rx_regs.u_port.u_ring_running_sync
u_ring.packet and write flags   addr, write and wdata of both u_port      qualified
ack_error, ack_rdata of both    u_ring response registers                 qualified
u_port
==============================  ========================================  ============  ======

The qualified words are captured through a clock gate, or under an enable,
that follows from the toggle synchronizer of the same handshake. The in-reset
level of each domain is the last stage of its reset synchronizer, which the
top level fans out to the other domains. On the synthesized netlist the
crossing check finds 5,265 crossings in the two modes and matches every one
of them to these entries.

7 Before and After the Clock Tree
=================================

Both SDC files test the Tcl variable ``clock_tree_built``. Before the tree
the clocks are ideal and every port budget counts from the ideal clock edge.
Once the flow sets ``clock_tree_built`` to 1 and reads the SDC again, between
clock tree synthesis and timing repair, every clock is propagated and each
budget counts from the register whose clock arrival lies nearest the mean of
its clock, named as the reference pin of the port delay. The flow must read
the original SDC at that point, since the copy that it writes after synthesis
holds the budgets without reference pins.

From the clock tree on, the flow's repair reads both files: the functional
constraints at the slow and fast corners and the shift constraints at the
same two corners, four scenes in all. Setup, hold, slew and capacitance are
then repaired in both modes in the clock tree step, after global routing and
in the repair of the routed block, and no path of either mode is met by
chance.

8 Supply Feed Points
====================

The chip's TopMetal2 straps run east to west over the whole block at a pitch
of 75.6 um for each net, VDD and VSS half a pitch (37.8 um) apart, and join
the block's TopMetal1 straps of the same net where they cross. The sign-off
configuration feeds the grid at these crossings and nowhere else. Until the
chip floorplan places the straps, the first strap (VSS) is taken 13.6 um above
the block's south edge, as in the kit's stock grid.

The crossings are written by scripts/power_sources.tcl into
signoff/pushkar_tdb.sources.toml, which the sign-off configuration includes.
The script reads the placed DEF. ``make power-sources`` writes the list again
and fails when the committed copy differs from it, and
``make power-sources-update`` renews the copy after the die or the grid
changes. On the floorplan of run P1 (core 3,324.0 um by 827.8 um) the list has
487 VDD and 490 VSS feed points.
