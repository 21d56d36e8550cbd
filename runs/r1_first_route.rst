..
   ==========================================================================
   r1_first_route.rst
   First route to GDS and first whole sign-off run
   ==========================================================================

=============================================
Run R1: First Route to GDS and Whole Sign-off
=============================================

1 Result
========

Run R1 took the placed block of run P1 through detailed placement, the
clock tree, repair at both corners, global and detailed routing, antenna
repair, fill and the GDS, and ran the whole sign-off command on it. It ran
on the working tree just before commit be4e776, which committed its flow
scripts together with the two fixes below. The verdict was SIGNOFF FAIL.
Apart from the pending rows that had nothing left under them, two checks
failed:

.. code-block:: text

   crossings  u_writer.snapshot_gray[0] to u_sequencer.g_gray_sync[0].u_sync.stage[0]:
              stage 2 of 3 (u_sequencer.g_gray_sync[0].u_sync.stage[1]) must feed one flip-flop
   structure  9 unread inputs not listed under [[allow]] what = "unread_input":
              ping_data[23], ping_data[24], ping_data[25], ping_data[26], ping_data[27] and 4 more

The stage-by-stage figures are given in the following table. The stage rows
are the flow's own estimates; the two sign-off rows are the sign-off command's, on its
own extraction.

==========================  ============  ===============  ========  ====  ================  ===========================
Stage                       Setup, slow   Hold, slow/fast  Overflow  DRC   Cells, area um2   Core insertion, skew (slow)
==========================  ============  ===============  ========  ====  ================  ===========================
Global placement (ideal)    +0.725        -0.671/-0.278    n/a       n/a   34,379, 556,934   ideal
Clock tree, after repair    +0.670        +0.151/+0.100    n/a       n/a   38,145, 601,379   2.716 ns, 0.072 ns
Global route                +0.645        +0.188/+0.101    0         n/a   38,472, 604,153   n/a
Detailed route              n/a           n/a              n/a       0     n/a               n/a
Sign-off, func              +0.634        +0.162/+0.044    n/a       0     38,478, 604,186   2.676 ns, 0.130 ns
Sign-off, shift             +14.98        +0.162/+0.044    n/a       0     same              same
==========================  ============  ===============  ========  ====  ================  ===========================

Other sign-off figures of R1: LVS passed, antennas 0, router violations 0,
static IR drop 0.088% (1.06 mV), power 18.1 mW on the workload, utilization
55.1%, port skew 0.071 ns, clock pin slew 55 ps at the typical corner,
rx and ring mean insertion 2.646 ns and 2.697 ns, frame_cycles 4,152.
The hold buffers that repair added were 667 cells, 7,989 um2, 1.3% of the
standard-cell area.

2 Diagnosis and Fixes
=====================

The scan stitch let a chain end on a flop whose data came from the same
clock, which admitted the middle stage of a three-stage synchronizer. The
scan output then loaded that stage beside the next one, which the
synchronizer scheme forbids. The stitch now also refuses a flop whose data
comes from a flop that is itself fed from another clock.

Bits 31:23 of a ping request are reserved and ignored by the specification,
so nothing reads those inputs. They are listed under ``[[allow]]`` with that
reason.

3 Problems Met on the Way
=========================

The tree builder, unbounded, spread the core registers' arrivals from 0.79
to 1.69 ns, spending skew on data paths; a skew bound of 0.3 ns brought
the spread to 0.07 to 0.13 ns. The built tree gave 1.4 to 1.6 ns of
insertion, so the clock hook adds buffers at each clock root until the core
mean reaches 2.7 ns, and pads rx and ring to the core's mean. A first
partial sign-off failed shift-mode hold from each ``scan_in`` port to its
chain's first flop (-0.054 ns at the fast corner, 7 endpoints) and the
electrical check on the unbuffered ``scan_in`` ports, because the
functional SDC holds ``scan_in`` at 0 and repair never saw those paths; a
buffer and a delay cell on each ``scan_in`` mended both. Two scheduler pins
read 2.522 ns of slew against 2.507 ns after extraction; slew and
capacitance margins of 20% and 10% in repair cleared them.

4 Not Checked
=============

The density rules of the DRC deck and the stricter antenna deck were not
run. No bank read clock group was needed: the worst setup path is the bank
3 read into the crossbar capture register at +0.634 ns, with B_CLK arriving
at 2.86 ns and the read taking 6.92 ns.
