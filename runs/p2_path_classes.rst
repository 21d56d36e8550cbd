..
   ==========================================================================
   p2_path_classes.rst
   Path classes of the 7.692 ns speed grade
   ==========================================================================

==================================================
Runs T1 and P2 to P4: Path Classes at 7.692 ns
==================================================

1 Runs
======

Release 1.4 closes release 1.3's function with core_clk at 7.692 ns. Before
any fix, the worst setup slack of each class of core paths was read at the
slow corner with 5% OCV and the 0.256 ns setup uncertainty, by
``scripts/path_classes.tcl`` (``make path-classes`` on the placed database,
``make path-classes-final`` on the routed netlist with the sign-off
command's extraction). The runs are the following.

* T1 times release 1.3's routed layout (run R21's build) with the 7.692 ns
  constraints and the sign-off command's extraction, STA only. The sign-off
  command's slack check on the same layout failed setup by 0.533 ns on six
  endpoints, all from ``ping_data[23]`` to the intake's length register.
* P2 is the first placement of the folded RTL at 7.692 ns (commit e022053
  and the spare rule file), with scan flops, clock gates, OCV and
  uncertainty in, ideal clocks and the placement repair's fan-out buffering
  made in the reading session alone. Its pins were set by the pin placer.
* P3 is the same placement with every pin fixed at release 1.3's place,
  layer and shape.
* P4 adds the move of each port buffer to the row nearest its pin.
* L15 is the routed layout of P4's placement with the bank read offset
  group, read with the sign-off command's extraction (record
  ``l1_l15_clock_tree.rst``). Release 1.4's sign-off run R22 rebuilt it.

2 Slack by Class
================

The worst setup slack of each class, in ns, is given in the following
table.

============================  ========  ========  ========  ========  ========
Path class                          T1        P2        P3        P4       L15
============================  ========  ========  ========  ========  ========
Bank read to capture            +0.050    +0.061    +0.061    +0.061    +0.278
Crossbar out                    +3.722    +4.815    +4.801    +4.801    +4.483
Crossbar back                   +4.547    +4.702    +4.645    +4.645    +4.171
Bank 0 inputs                   +5.353    +6.375    +6.376    +6.376    +5.727
Bank 1 inputs                   +6.109    +6.456    +6.494    +6.494    +5.816
Bank 2 inputs                   +6.094    +6.137    +6.142    +6.142    +5.622
Bank 3 inputs                   +5.434    +5.699    +5.705    +5.705    +5.290
Table A inputs                  +6.022    +6.493    +6.500    +6.500    +6.099
Table B inputs                  +6.141    +6.485    +6.500    +6.500    +6.125
Filter state inputs             +5.988    +6.501    +6.517    +6.517    +6.140
Beam FIFO inputs                +5.833    +5.980    +5.974    +5.974    +5.872
Table reads                     +0.942    +0.884    +0.977    +0.977    +0.924
Filter state read               +1.666    +1.452    +1.488    +1.488    +1.728
Beam FIFO read                  +0.579    +0.626    +0.631    +0.631    +0.687
Phase accumulators              +3.116    +3.420    +3.371    +2.823    +3.180
Lanes, other                    +0.136    +0.710    +0.712    +0.712    +0.448
Filter                          +0.096    +0.198    +0.225    +0.225    +0.522
Test and book                   +0.622    +1.811    +2.090    +2.090    +1.955
Scheduler, other                +0.189    +0.620    +0.926    +0.926    +1.468
Ping intake                     -0.532    +0.712    +0.674    +0.674    +0.326
Beam outputs                    +2.751    +2.775    +2.788    +2.786    +2.711
beam_ready input                +0.614    +0.381    +0.557    +0.502    +0.783
Sector fires and ping_ready     +0.454    +0.628    +0.254    +0.258    +1.419
Whole block                     -0.532    +0.061    +0.061    +0.061    +0.278
============================  ========  ========  ========  ========  ========

The classes are those of the plan. The crossbar runs both ways, the SRAM
inputs, the phase accumulators and the test-and-book loop keep more than
1.3 ns in every run, so no register stage was needed in them, and none may
go into the two one-cycle loops. The worst paths of the scheduler classes
start at the slot counter, which the tick shifts through every vector, and
the test-and-book class ends at the vectors' clock gates.

3 Causes and Fixes
==================

Two classes missed their margin before any fix.

* The 512-word bank reads into the capture registers kept +0.050 ns on
  release 1.3's layout and +0.061 ns at placement, against the plan's
  margin of 0.2 ns at the slow corner. The path is the SRAM's read access
  of about 6.9 ns at the slow corner and a short wire to the capture
  registers under the data pins, so placement and sizing cannot recover
  it. The four B_CLK pins were made the first scheduled offset group, on a
  branch of their own (record ``l1_l15_clock_tree.rst``), and the reads
  keep +0.278 ns on L15.
* The ping intake failed by 0.532 ns on T1, from the reserved pin
  ``ping_data[23]`` at the die's south-east corner through the spare gates
  that release 1.3 wired about 0.6 mm away. In the new layout the reserved
  bits come from synthesis beside the intake, and the class keeps +0.674 ns
  at placement and +0.326 ns routed.

The filter class read +0.096 ns on T1 and +0.198 ns at P2. It is a mix and
add path inside the filter, which placement repair and routed repair close
(+0.522 ns on L15), so no filter stage was added. Fixing the pins at 1.3's
places (P3) cost nothing but the sector and ping_ready outputs, whose worst
path is the core reset synchronizer's fan-out to ``ping_ready`` (+0.254 ns).
Moving the port buffers to their pins (P4) left every class but the bank
read with more than 0.2 ns at placement. The phase accumulators read 0.55
ns less there, and +3.180 ns routed. No class needed an RTL change, so the
RTL is release 1.3's folded RTL.
