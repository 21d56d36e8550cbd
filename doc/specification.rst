..
   ==========================================================================
   specification.rst
   Pushkar-TDB block specification
   ==========================================================================

===============================
Pushkar-TDB Block Specification
===============================

1 Overview
==========

Pushkar-TDB is the receive beamformer and transmit scheduler of the survey
echosounder's sonar processor. It takes 64 staves of 25 kHz complex baseband
from the receive front-end, forms 32 x LANES beams for each of two swaths with
a time-delay beamformer, separates the two pings' carriers, and sends the
beams to the bottom detector as a 32-bit valid/ready stream. Its transmit
scheduler books sector pulses for ping requests into eight 64-slot occupancy
vectors and drives the eight sector fire lines.

The block is one flat level, ``pushkar_tdb``, in IHP SG13G2. It holds eight
SRAM macros and runs from three asynchronous clocks, with the core clock at
130 MHz from release 1.4 (section 16). From release 1.5 LANES is 4, the
lane count for which the memories and the sample budget were planned, which
gives 128 beams per swath for both pings. Releases 1.0 to 1.4 were built with
LANES 2, the value that the first synthesis chose (section 10), and 64 beams
per swath. The design works unchanged for LANES of 2 and 3.

The port-level behaviour, the register map and the ring packet format are in
the Pushkar-TDB Interface Specification. This document describes the units,
the arithmetic, the clocking, the resets, the floorplan, the timing plan, the
spare cells, the physical targets of releases 1.2 and 1.4 and the release
history.

2 Block Diagram and Data Flow
=============================

The receive path runs from south to north across the strip. Staves enter on
the south edge, are shaded and written into four two-port stave banks by the
stave writer in the rx domain. Four MAC lanes in the core domain read the
banks through a 4 x 4 crossbar, one stave per lane per cycle, and each forms
one beam at a time. The beam sums go through the separation filter, whose
per-beam state lives in a single-port SRAM, and into the beam FIFO, which
feeds the beam stream on the north edge. The transmit scheduler at the east
end and the ring node at the west end are independent of the receive path.

The units are listed in the following table.

=====================  ==========  =============================================================
Unit                   Clock       Function
=====================  ==========  =============================================================
Stave writer           rx          Stave intake, shading, bank port A writes, snapshot count
Stave banks (4)        rx, core    RM_IHPSG13_2P_512x32, 16 staves x 32 samples each
Crossbar               core        LANES x 4 address paths out, 4 x LANES data paths back
Lane sequencer         core        Frame admission, stave counter, beam dealing, boundary guard
MAC lanes (LANES)      core        Phase accumulator, sine table, complex MAC
Steering tables (2)    core        RM_IHPSG13_1P_256x48, one per swath, two pages of 128 words
Separation filter      core        Per-swath NCO, mixer, first-order low-pass, state SRAM
Beam output            core        RM_IHPSG13_2P_256x32 FIFO, frame-length queue, beam stream
Transmit scheduler     core        Ping intake, eight 64-slot vectors, test-and-book, fires
Ring node              ring        Byte-wide register ring node, handshakes into core and rx
Register banks         core, rx    Configuration and status registers of each domain
=====================  ==========  =============================================================

3 Receive Path
==============

3.1 Stave Intake and Shading
----------------------------

A sample of the array is 64 stave words, stave 0 first, marked by
``stave_first``. Each word carries the stave's 16-bit I in bits 31:16 and
16-bit Q in bits 15:0, both two's complement. The writer numbers the staves
from the last ``stave_first``. A snapshot is complete when stave 63 has been
taken. A ``stave_first`` before stave 63 abandons the partial snapshot, whose
slot is then rewritten, and a 65th stave without ``stave_first`` is dropped.

Each stave s has a 16-bit unsigned shading coefficient C[s], read as C/32768,
so 0x8000 is unity gain. The shaded sample is

.. code-block:: text

   shaded = saturate16( (x * C[s]) >>> 15 )      for x = I and for x = Q

where ``>>>`` is an arithmetic shift (rounding toward minus infinity) and
``saturate16`` clamps to -32768..32767.

The snapshot index n counts snapshots from the rx reset, starting at 0, and
dropped snapshots (section 3.2) count as well. The shaded word of stave s in
snapshot n is written to bank (s mod 4) at address (s div 4) x 32 +
(n mod 32), as {I, Q}. A bank therefore holds 16 staves by 32
samples, and each snapshot has one slot in every bank.

3.2 Snapshot Count and Window
-----------------------------

The writer counts completed snapshots modulo 64 and passes the count to the
core as a 6-bit Gray code. The core treats every change of the synchronized
count as one snapshot event, except a change seen while the rx domain is seen
in reset or in the first four core cycles after a core reset. A snapshot that
completes within about two rx cycles before an rx reset may make no event.
The newest complete snapshot at an event is
m = count - 1 (modulo 64), and its slot is m mod 32. While core_clk runs,
snapshots complete at least 64 rx cycles apart, so the core never misses
one. The integer sample delay of a beam is at most 28 samples, so a frame
for m reads snapshots m - 28 to m and leaves the slots of m + 1 to m + 3
free.

The writer sees the core's frame-running level through a two-stage
synchronizer. At every rx edge at which it sees no frame running, it loads
a store limit of its snapshot count plus 2, and the limit holds while it
sees a frame running. While core_clk runs, a frame for m starts within a
few core cycles of the count that completes m, and the level reaches the
writer long before m + 1 can complete, so the limit is m + 3. Across a
core_clk stop the synchronizer can still hold an older count, so firmware
stops both swaths before it stops core_clk (Pushkar-TDB Integration Notes,
section 4). A frame starts only after the level
has been low for 32 core cycles (section 3.3), so the writer sees the end
of every frame and loads the limit afresh for the next.

A snapshot whose ``stave_first`` comes while the writer sees a frame running
and whose index lies past the limit (modulo 64) is dropped, and so is every
later one until the writer sees no frame running, however long core_clk
stops. None of the staves of a dropped snapshot is written, and each of them
is counted in STAVES_DROPPED. The decision is made again at a
``stave_first`` that restarts the snapshot. A snapshot that completes
dropped still advances the count, so its event comes as usual and each NCO
advances at it, which keeps the NCOs in sample time.

The window-full level is set with the last stave of the 29th snapshot in a
row that has been stored since the rx reset or since the last snapshot that
completed dropped, and it is cleared with the last stave of a snapshot that
completes dropped. Both come one rx cycle ahead of the count, so the core
never sees a count before the window level that goes with it, and the event
of a dropped snapshot is skipped. The level is set one rx cycle ahead of the
count of the 29th snapshot, so the frame of that snapshot (m = 28 after an
rx reset) is the first that can be formed. A full window therefore means that every
snapshot that a frame for m reads was stored in sequence, and the store
limit keeps the writer out of those slots while the frame runs, at any
stave rate.

3.3 Frame Admission
-------------------

At each snapshot event the lane sequencer starts a frame for snapshot m only
if all of the following hold:

* no frame is running, and the frame-running level has been low for at
  least 32 core cycles, over two rx periods, since the last frame ended or
  the core reset;
* the rx domain is out of reset and the window-full level is set, both as
  seen through their synchronizers;
* at least one swath is enabled once the pending swath commands are applied;
* the beam FIFO has room for the whole frame, where room is 256 minus the
  words of earlier frames that have not yet been accepted on the beam port.

Otherwise the snapshot is skipped, and the skip counter
(SNAPSHOTS_SKIPPED) advances. Because a frame never starts without room, the
lanes never stall inside a frame. A frame of both swaths is 256 words, the
whole FIFO, so it starts only when every word of the previous frame has been
accepted. The time that this leaves the bottom detector is given in the
Pushkar-TDB Interface Specification, section 3.1.

After a core reset both swaths are disabled. No frame starts until a swath
start command has taken effect, so a frame never uses a table page or a
filter state word that was not set up after the reset.

3.4 Frame Structure and Lane Schedule
-------------------------------------

A frame forms the beams of each enabled swath, swath A first. A swath has
32 x LANES beams, dealt to the lanes in 32 groups. In group g, lane L forms
beam g x LANES + L. A beam takes 64 cycles, one stave a cycle.

The lanes run in lockstep on a frame-relative stave counter c that steps once
a cycle. Lane L works on stave (c - L) mod 64 and reads bank (c - L) mod 4,
which is that stave's bank. For any LANES from 2 to 4 no two lanes read one
bank in the same cycle. The counter holds during the ping-boundary guard,
which runs from the last lane's last read of a swath until that read has
returned, 5 + LANES - 1 = 8 cycles. The guard is inserted between the swaths
and at the end of the frame, so that no read of the old context is in flight
when the table page, the filter's swath or the frame changes.

A frame of two swaths takes 2 x (2048 + 8) = 4,112 cycles plus the bank round
trip and the filter pipeline, about 4,160 core cycles against a sample period
of 5,200 cycles (130 MHz over 25 kHz). The workload run measures it (section
9).

3.5 Steering Tables and Phase Accumulator
-----------------------------------------

Each swath has a steering table of 256 words of 48 bits, in two pages of 128
words. Word p x 128 + b holds beam b of page p, so a page holds the 128 beams
of its swath. One page is active and is read by the lanes; the other is idle
and may be written over the ring. A swath start makes the idle page active at
the next frame.

A table word has four fields.

==========  ======  ==========================  ===========================================
Bits        Name    Format                      Meaning
==========  ======  ==========================  ===========================================
47:36       D0      unsigned, 5.7 samples       delay of stave 0
35:24       DS      signed, 5.7 samples         delay step from one stave to the next
23:12       P0      unsigned, 1/4096 turn       carrier phase of stave 0
11:0        PS      unsigned, 1/4096 turn       phase step from one stave to the next
==========  ======  ==========================  ===========================================

The lane's phase accumulator loads the word at the beam's start and adds the
steps once a stave. For stave s:

.. code-block:: text

   d(s) = (D0 + s * DS) mod 4096          12-bit delay accumulator
   n(s) = min(d(s) >> 7, 28)              integer sample delay, 0..28
   p(s) = (P0 + s * PS) mod 4096          12-bit phase accumulator
   k(s) = p(s) >> 4                       sine table index, 0..255

3.6 Sine Table
--------------

Every lane and the filter use one sine table of 256 entries of 12 bits, stored
as a quarter wave of 65 values in logic:

.. code-block:: text

   SIN[k] = round(2047 * sin(2 * pi * k / 256))       k = 0..255
   COS[k] = SIN[(k + 64) mod 256]

The quarter wave SIN[0..64] is:

.. code-block:: text

   0     50   100   151   201   251   300   350   399   449   497   546   594
   642  690   737   783   830   875   920   965  1009  1052  1095  1137  1179
   1219 1259  1299  1337  1375  1411  1447  1483  1517  1550  1582  1614  1644
   1674 1702  1729  1756  1781  1805  1828  1850  1871  1891  1910  1927  1944
   1959 1973  1986  1997  2008  2017  2025  2032  2037  2041  2045  2046  2047

with SIN[128 - k] = SIN[k] and SIN[k + 128] = -SIN[k].

3.7 Beam Sum
------------

For snapshot m, lane L forming beam b of swath w reads, for each stave s, the
shaded sample x of stave s in snapshot m - n(s) (slot (m - n(s)) mod 32) and
accumulates the rotated product exactly:

.. code-block:: text

   acc_I += x_I * COS[k(s)] - x_Q * SIN[k(s)]
   acc_Q += x_I * SIN[k(s)] + x_Q * COS[k(s)]

After stave 63 the beam sample is beam_I = acc_I >>> 10 and
beam_Q = acc_Q >>> 10, 24 bits each. The largest sum is below 2^33, so the
result always fits in 24 bits. Every beam sample carries its swath and beam
index down the pipeline, and the filter selects its NCO and state word by
that tag.

3.8 Separation Filter
---------------------

Each swath has an NCO with a 16-bit phase theta and a 16-bit increment
(NCO_INC_A, NCO_INC_B, in 1/65536 turn per sample). The NCO follows sample
time. At every snapshot event, whether its frame is formed or skipped, each
swath's phase advances by its increment, except that a swath start taking
effect at that event sets that swath's phase to 0. The frame formed at an
event uses the phase after that update.

A beam sample (b_I, b_Q) of swath w is mixed down with j = theta_w >> 8:

.. code-block:: text

   m_I = saturate24( (b_I * COS[j] + b_Q * SIN[j]) >>> 11 )
   m_Q = saturate24( (b_Q * COS[j] - b_I * SIN[j]) >>> 11 )

and low-passed with the swath's shift K (LP_SHIFT, 0 to 7) against the beam's
state word s, which lives in the filter state SRAM at address w x 128 + b as
{s_I, s_Q}, 24 bits each:

.. code-block:: text

   s_I' = s_I + ((m_I - s_I) >>> K)        and the same for Q

The 256 beams of the two swaths use every one of the 256 state words. In
the first frame after a swath start takes effect, every beam of that swath
is a plain write, s' = m, so no state word is read before it is written. The
result always lies between s and m, so it needs no saturation. The beam word
sent out is {s_I'[23:8], s_Q'[23:8]}.

3.9 Beam Output
---------------

Beam words enter the FIFO in frame order: swath A's beams 0 to 127, then
swath B's, for the swaths that the frame holds. A two-entry queue of frame
lengths beside the FIFO marks the first word of each frame, which leaves with
``beam_first`` set. A frame is 64 x LANES words with both swaths enabled, 256
at LANES 4, and half that with one.

4 Transmit Scheduler
====================

The scheduler follows the SWAP scheduler of "A Real-Time Hardware-Based
Scheduler For Next-Generation Optical Burst Switches" (section II.B), with
sectors in place of wavelengths and slots of the transmit cycle in place of
time slots. Eight occupancy vectors V0 to V7 of 64 bits hold the booked slots
of each sector, bit i for slot i. Slot 0 is the slot being fired, and
``sector_fire[k]`` is bit 0 of Vk.

4.1 Slot Tick
-------------

A slot counter counts core cycles from the first cycle after the core reset,
so a slot lasts SLOT_LEN core clock periods and its length in time follows the
core clock (Pushkar-TDB Interface Specification, section 5.5).
A tick occurs in every cycle in which the counter is at or past SLOT_LEN - 1
(values of SLOT_LEN below 4 act as 4), and the counter then restarts at 0.
The scheduler registers SLOT_LEN next to itself, so the counter is compared
with the register's value of the cycle before. A write to SLOT_LEN therefore
reaches the tick two cycles after the access. At a tick each
vector shifts down by one slot (bit i + 1 to bit i, bit 63 cleared), and no
test or booking is made in that cycle.

4.2 Request Pipeline
--------------------

A request passes through two registers: the intake register, loaded from the
ping stream, and the scheduling register, in which it is tested. In every cycle:

1. If the scheduling register holds a request and the cycle is a tick, the
   request's pulse shifts with the vectors: a pulse whose first slot is 0 or 1
   is dropped, and any other moves one slot earlier. Its stage is kept.
2. Otherwise the held request takes one step of its stage (section 4.3).
3. If the scheduling register was empty at the start of the cycle, the cycle is
   not a tick and the intake register is full, the request moves from the
   intake register into the scheduling register, in stage I.
4. A request offered on the ping stream while ``ping_ready`` is high is loaded
   into the intake register. Its length field is loaded as 0 when any of its
   reserved bits (31:23) is set, so that the test step drops it as an empty
   pulse (from release 1.3).

``ping_ready`` is high in a cycle exactly when the intake register is empty
and the scheduling register is not in stage III. Requests are therefore
served in order, and a request is accepted at most every second cycle.

4.3 Stages
----------

For a request with start slot S and length N, the pulse P has bits S to
S + N - 1 set, and the test vector W = P | (P << 1) | (P >> 1) is the pulse
widened by one slot at each end, within 64 bits. Sector k is free when
(W & Vk) = 0 and S is not 0, so slot 0 is never booked and two pulses on one
sector always keep an idle slot between them.

=================  =====================================================================
Stage              Step in one non-tick cycle
=================  =====================================================================
I and II (test)    A request with N = 0, or with S + N - 1 > 63, is dropped. If the
                   preferred sector is free, P is booked there (Vk = Vk | P). Else the
                   first free sector among (pref + 1) mod 8 to (pref + 7) mod 8, in that
                   order, whose bit is set in the alternative mask, is booked. Else the
                   request goes to stage III, shift step.
III, shift step    The conflicts C = (W & Vpref) | (bit 0 of P) are counted, and the
                   pulse moves to S + popcount(C). If its last slot would pass 63 it is
                   dropped, else it goes to the test step.
III, test step     If the preferred sector is free the pulse is booked there, else the
                   request goes back to the shift step.
=================  =====================================================================

A request leaves the scheduling register at the end of the cycle in which it
is booked or dropped. Bookings and drops are counted in PINGS_BOOKED and
PINGS_DROPPED.

5 Register Ring
===============

The ring node sits on a byte-wide daisy-chained ring in the ring_clk domain.
It forwards packets addressed to other nodes after a fixed delay of two
ring_clk cycles, and executes its own. Register accesses cross into the core
and rx domains by a request toggle with the address and data held, and return
by an acknowledge toggle with the status and read data held. The ring carries
one transaction at a time. The packet format and the outcome of every access
are in the Pushkar-TDB Interface Specification, section 5.

5.1 Access Sequence
-------------------

The node takes one access at a time through the steps given in the following
table. Cycles are ring_clk cycles, counted from cycle 0, in which the
request's last byte is on ``ring_in``.

=========  ==========  ================================================================
Step       Cycles      Action
=========  ==========  ================================================================
Decode     2           The command, the address's domain, that domain's in-reset level
                       and its outstanding flag are checked. A refused access goes to
                       Respond.
Issue      3           The domain's held address, write bit and write data were loaded
                       at the end of cycle 2 and are stable, and the domain's request
                       toggle changes at the end of cycle 3. Nothing is checked. A
                       reset of the minimum length is seen for at least four cycles,
                       so one first seen here ends the wait in its first cycle.
Wait       4 to 67     The access timer counts the cycles. The step ends on the
                       domain's in-reset level, its acknowledge or the time-out.
Confirm    3 cycles    After the acknowledge, the node waits three cycles and then
                       answers with the domain's status and read data, or with an
                       error if the domain is seen in reset in them, because such a
                       reset can clear the held status and data as they are taken.
Respond    10 bytes    The response leaves as soon as no forwarded packet is passing.
=========  ==========  ================================================================

A domain is seen in reset in a cycle when its in-reset level, after the
node's two-stage synchronizer, is asserted. Its acknowledge is seen in a cycle
when its acknowledge toggle, after the node's three-stage synchronizer,
differs from its value in the cycle before. The node follows both domains'
acknowledge toggles in every cycle, whatever step it is in.

Each domain has its own held request registers, given in the following table.
They are loaded only in the cycle before that domain's request toggle
changes, so they lead the toggle by one ring_clk cycle as the packet register
did in release 1.0, and they keep their value until the next request to that
domain. A packet that arrives later can therefore never change a request that
the far side has still to take. The Issue step adds one ring_clk cycle to
every core and rx access against release 1.0.

======  =======================  =========  ==========  =====
Domain  Address                  Write bit  Write data  Flops
======  =======================  =========  ==========  =====
core    14 bits (address 13:0)   1          48 bits     63
rx      12 bits (address 11:0)   1          16 bits     29
======  =======================  =========  ==========  =====

A ring reset clears the held registers, the request toggles, the timer and
both outstanding flags.

5.2 Access Timer and Outstanding Flags
--------------------------------------

The access timer is cleared when a request toggle changes and advances once
in every cycle of the Wait step. In each cycle of the wait the node checks, in
this order, whether the domain is seen in reset (the access ends in an error),
whether its acknowledge is seen (the access goes to Confirm), and whether the
cycle is the TIMEOUT-th of the wait. In that last case the access is answered
with a time-out and the domain's outstanding flag is set. An acknowledge seen
in the expiry cycle therefore completes the access and leaves the flag clear,
because a flag set while that acknowledge edge is consumed would never clear
again.

There is one outstanding flag for each domain. While it is set, the domain's
request toggle and held registers do not change, and an access to the domain
is refused at decode with a time-out. The flag clears at the end of any cycle
in which the domain's acknowledge is seen, which is the late acknowledge of
the timed-out access and is discarded, or in which the domain is seen in
reset. The decode uses the flag's value at the start of its cycle.

A timed-out request stays posted, so the far side takes it when its clock
runs again and executes it once with the held address and data. A reset of
the far domain drops it instead if it has not been taken, because on release
the far side loads its last-seen request toggle from its synchronized copy.

5.3 Time-out Value
------------------

TIMEOUT is at least four times the longest acknowledge latency that this
specification allows, counted in ring_clk cycles of 100 ns and rounded up to a
power of two. The latency runs from the change of the request toggle to the
end of the node's Confirm step, at the slowest stated clock of each far
domain (core_clk 8.51 ns, the period of the 117.5 MHz grade, and rx_clk
78.125 ns). The 130 MHz grade answers sooner, so the value holds for both.

A three-stage synchronizer passes a toggle in up to four cycles of its clock:
up to two to the edge at which the first stage takes the new value, since that
stage may resolve to the old value once, and two more through the other
stages. After the request synchronizer, the far side takes one cycle to
detect the request and three more to check that the ring is still out of
reset, and then makes the access.

An rx register answers in the access cycle. A core register answers in the
access cycle too, and only the steering tables take longer. A table access is
registered into the table's port and waits there for a cycle without a lane
read. The lanes read a table in LANES consecutive cycles at the start of each
group of beams, every 64 cycles, so the wait is at most LANES cycles, 4 in
this design and the largest LANES. The granted access then takes
four cycles through the SRAM's input registers, the read, the capture and the
acknowledge. No other core or rx access can wait.

The steps of the longest access to each domain are summed in the following
table.

================================================  ===========  ===========  ===========
Step                                              Cycles       Core table   Rx register
================================================  ===========  ===========  ===========
Request synchronizer into the far domain          4 far        34.04 ns     312.50 ns
Far detection and confirmation                    1 + 3 far    34.04 ns     312.50 ns
Far access and acknowledge                        register: 1  85.10 ns     78.13 ns
                                                  table: 2 +
                                                  LANES + 4
                                                  = 10 far
Acknowledge synchronizer into ring                4 ring       400.00 ns    400.00 ns
Acknowledge seen by the node                      1 ring       100.00 ns    100.00 ns
Confirm in the node                               3 ring       300.00 ns    300.00 ns
Total                                                          953.18 ns    1,503.13 ns
Total in ring_clk cycles, rounded up                           10           16
================================================  ===========  ===========  ===========

The longest latency is the rx register access, 16 ring_clk cycles. Four times
that is 64, which is a power of two, so TIMEOUT is 64 cycles, 6.4 us. The
timer covers only the Wait step, whose longest case is 13 of those 16
cycles, so a running domain is never timed out. The rx domain would still
answer in time at an eighth of its stated clock frequency.

6 Clocks and Modes
==================

The clocks are given in the following table.

==========  ====================  ==============  ===========================================
Clock       Functional period     Shift period    Domain
==========  ====================  ==============  ===========================================
core_clk    7.692 ns (130 MHz)    40 ns           lanes, crossbar, bank read ports, tables,
                                                  filter, beam output, scheduler, core registers
rx_clk      78.125 ns (12.8 MHz)  40 ns           stave writer, shading, bank write ports,
                                                  rx registers
ring_clk    100 ns (10 MHz)       40 ns           ring node
==========  ====================  ==============  ===========================================

The three clocks are asynchronous in the functional mode. Setup uncertainty is
3% of the period for rx_clk, ring_clk and the shift mode. For core_clk it
stays at the specification's bar of 0.256 ns, which is 3.3% of 7.692 ns and
25 ps above 3%. Hold uncertainty is 50 ps. In the shift mode the tester
drives all three clock pins in phase from one 25 MHz source, so every path
between domains is timed. The rx and ring trees are built to the core tree's
insertion delay to keep hold repair between domains small.

Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow
and the fast corner (1.32 V, -40 C), with 5% OCV on cells and nets. The SRAMs'
fast view is characterised at -55 C and serves as the fast corner's macro view.

6.1 Crossings
-------------

The crossings are listed in the following table. Every crossing is bounded in
the functional mode by a maximum delay that ignores clock latency, with its
hold check cut.

====================  ==========  ======================================  ===============================
From                  To          Signal                                  Scheme
====================  ==========  ======================================  ===============================
rx                    core        snapshot count, 6-bit Gray              synchronizer, 3 stages
rx                    core        window-full level                       synchronizer, 3 stages
core                  rx          frame-running level                     synchronizer, 2 stages
ring                  core, rx    request toggle, address and data held   synchronizer, 3 stages; qualified
core, rx              ring        acknowledge toggle, status and data     synchronizer, 3 stages; qualified
each domain           other two   in-reset level                          synchronizer, 2 stages
pins                  each        reset release                           reset synchronizer, 2 stages
====================  ==========  ======================================  ===============================

Rx data itself crosses through the stave banks, written on port A with rx_clk
and read on port B with core_clk. The macro has no collision handling, and
the rules of section 3.2 keep the slots that a frame reads apart from the
slot being written.

Each domain's in-reset level reaches the other domains one synchronizer stage
ahead of the count and toggle signals from that domain, so a receiving domain
always sees the reset before it sees a count or toggle cleared by it.

7 Resets
========

Each clock domain has its own active-low reset pin. A reset asserts at once
and is released through a two-stage synchronizer, so the domain's registers
leave reset at the second rising edge of its clock after the pin rises. The
clock cycle after that edge is the domain's first cycle after reset. In scan
mode the synchronizers are bypassed and the pins drive the resets directly.

Each reset pin must be held low for at least 500 ns with its clock running.
This is five ring_clk cycles, which covers the two-stage synchronizers that
carry each in-reset level into the slowest other domain with a cycle to spare,
so every handshake sees the reset. The ring node clears a domain's
outstanding flag on the same in-reset level, so the time-out needs no longer
reset.

Each clock must run for at least four of its own cycles after its reset
releases, that is four rising edges after the edge at which the domain leaves
reset and six after its reset pin rises, before it may be stopped. A far
side's register port arms its request detection at the fourth edge after
release. Until then it takes the synchronized request toggle as already
served, so a far side whose clock stops earlier would absorb a toggle sent in
the meantime without executing the access. That access would time out and no
acknowledge would ever clear the flag. The ring node likewise needs its first
three cycles to load its last-seen acknowledge toggles.

The effect of a reset of one domain alone is given in the following table.

==========  =====================================================  ===================================================
Reset       In the domain                                          Seen by the other domains
==========  =====================================================  ===================================================
core        Frame, lanes, filter, FIFO contents and beam output    The ring node answers accesses to core registers
            cleared; both swaths disabled, pages back to 0;        and tables with an error; a pending one is
            scheduler vectors, pending requests and counters       answered with an error. The core's outstanding
            cleared; registers to reset values. ``ping_ready``,    flag clears. The writer carries on and keeps its
            ``beam_valid`` and ``sector_fire`` low. A timed-out    snapshot count and window.
            ring request not yet taken is dropped at release.
            The steering tables keep their contents, unless a
            table write is in progress when the reset asserts,
            and then the host reloads that table.
rx          Writer, snapshot count, window-full level, shading     The core starts no frame until the window is full
            coefficients and rx status cleared. After release the  again (29 snapshots); a running frame completes on
            writer waits for the core's frame-running level to be  the old slots. The ring node answers accesses to rx
            low before it accepts a ``stave_first``. A timed-out   registers with an error, and the rx outstanding
            ring request not yet taken is dropped at release.      flag clears.
ring        Ring node cleared, with both held requests, the        Core and rx finish or drop an access already
            access timer and both outstanding flags;               received, and take no new one until the ring
            ``ring_out_valid`` low. A pending access gets no       leaves reset; no access is repeated. A far side
            response.                                              whose clock is stopped does not see the reset.
==========  =====================================================  ===================================================

On release each side of a handshake loads its last-seen toggle from the other
side's synchronized toggle, so no access is lost, doubled or left hanging.

The time-out covers a far clock that is stopped while both the ring and the
far domain are out of reset. A ring reset reaches a far side only through
that side's own clock. If a far clock is stopped during a ring reset, the far
side keeps its last-seen request toggle, which need not match the node's
cleared toggle, so when its clock restarts it may take a request that was
never sent or absorb the next one. The handshake of that domain is then
unknown, and the chip must reset that domain after its clock restarts and
before the ring accesses it.

8 Test
======

Full scan uses mux-D scan flip-flops on every register, in eight chains, each
inside one clock domain: chains 0 to 4 in core, chains 5 and 6 in rx and chain
7 in ring. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. The
chains of a domain are of equal length within one flip-flop, so a pattern
takes as many shift cycles as a core chain holds, the fewest that eight
single-domain chains allow. No chain ends on a synchronizer stage. Clock gating uses sg13g2_slgcp_1 through a
wrapper whose test enable is ``scan_en``. The lanes, the filter, the
scheduler's vectors and every configuration register bank are gated.
``scan_mode`` bypasses the reset synchronizers. The spare cells hold no flop
and lie on no chain (section 13).

9 Throughput
============

The workload run of the testbench prints ``FIGURE frame_cycles N``, where N is
the largest number of core cycles, over the steady-state frames, from the core
clock edge at which the frame's snapshot event is seen at the block's boundary
(the rx clock edge that writes the frame's last stave) to the acceptance of
the frame's last beam word, with ``beam_ready`` held high. This interval
contains the specified one, from the frame's first bank read to its last beam
written into the FIFO, and adds the synchronizer and output latencies, so it
is an upper bound of it. The specification's limit is 4,230 cycles, 90% of
a sample period at 117.5 MHz and 81% of the 5,200 cycles of a sample period at
130 MHz. At LANES 4 with the core clock at 7.692 ns the frame takes 4,164
cycles (run B3). Release 1.4, at LANES 2, took 4,154 cycles (run B2).

10 Size
=======

LANES was set at the first synthesis to the value whose synthesized cell
count, plus about 3,200 cells that placement was then expected to add (tie
cells for the SRAMs' unused inputs, about 600 clock buffers under the fanout
limit of 8 and about 800 crossbar repeaters), comes nearest the planned 32,000
placed cells. The counts were 41,215 cells at LANES 4 and 30,411 at LANES 2,
which gave about 44,400, 39,000 and 33,600 placed cells at LANES 4, 3 and 2.
LANES is therefore 2. The record of the two runs gives the counts by unit.

The flow adds far more than that estimate. Synthesis of the frozen RTL gives
31,732 cells, of which 2,823 are buffers that the flow removes before
placement, and the routed block of release run R6 holds 39,146 placed cells
besides fill. The cells by class are given in the following table.

============================================  ======  =========================================
Class                                         Cells   Added by
============================================  ======  =========================================
Logic and flops from synthesis                28,585  synthesis (28,909 before repair resized,
                                                      merged or rebuilt some of them)
Buffers and gates of timing and slew repair   5,548   placement, clock tree and routing repair
                                                      (4,761 rebuffers, 517 fan-out buffers,
                                                      206 rebuilt gates, 64 slew and load
                                                      buffers)
Clock buffers                                 1,777   clock tree, with the root delay chains
Tie cells                                     1,757   floorplan, one for each unused SRAM input
                                                      (most of them the BIST pins) and a few
                                                      constant flop inputs
Hold buffers                                  1,343   repair in both modes at both corners
Port buffers                                  136     placement, and the scan ports by hand
============================================  ======  =========================================

The scan swap changes no count but raises the flops' area from 49 to 64 um2
each. The planned size is therefore about 39,000 placed cells at LANES 2
rather than 33,600, and LANES 2 stays the count nearest 32,000. The sign-off
ceiling was 64,000 cells until release 1.4, and the synthesized netlist may
hold 1.5 times the ceiling. Release 1.5 is built at LANES 4 with a ceiling
of 100,000 (section 17.1).

Release 1.1 added the ring access time-out to the ring node alone. Synthesis
gives the new node 1,112 cells (747 in 1.0, each count with the synthesis
buffers), of which 275 are flops against 175. Release 1.1 was made as an ECO
on the routed database of 1.0 (section 16).

Release 1.2 counts placed cells as release 1.1 did, with the spare cells
apart: every placed instance of a core cell that has a signal pin, so fill,
decap and tap cells are left out, and every cell whose name starts with
``spare_``, its ties included, is counted among the spare cells (section 13).
The count must not exceed 36,000 in release 1.2, and release 1.4 takes its
own bound (section 16.3). The counts of release 1.1 and of release 1.2's
layout, run R15, are given in the following table.

=========================  ============  ============  ==================================================
Class                      1.1 (run R8)  1.2 (R15)     Cause of the change
=========================  ============  ============  ==================================================
Tie cells                  1,757         259           One tie for a group of at most 8 unused inputs of
                                                       one macro, within 48 um along its pin edge (254),
                                                       and the ties of constant flop inputs (5).
Repair cells               5,551         10,795        In 1.1 global placement's timing-driven mode kept
                                                       the buffers that it added under ideal clocks
                                                       (4,703 rebuffers at the end). In 1.2 it keeps
                                                       none, and the placement repair buffers the nets
                                                       over the fan-out limit of 8 itself, so most of
                                                       1.1's rebuffers were fan-out buffering that the
                                                       block needs (5,050 buffers in 1.2). The repairs
                                                       also rebuild cones of logic for area (section
                                                       14.1), and the 5,745 rebuilt cells carry the
                                                       repair's names.
Clock tree buffers         1,799         1,175         Leaf slew aim and cluster span set from the
                                                       sign-off limit (section 12).
Hold buffers               1,218         1,046         Hold margin of 0.05 ns in repair, from 0.1 ns.
All other classes          29,135        22,638        Logic as synthesized, flops, clock gates and port
                                                       buffers, scan_mode's repeaters among the last.
                                                       Power recovery sizes cells and adds none.
Placed, spares apart       39,460        35,913        Sum of the rows above.
Spare cells                none          1,200         100 groups of 12 cells (section 13).
=========================  ============  ============  ==================================================

A shared tie stands just outside the macro's halo at the middle of its
group, so its wire to the farthest pin is under 40 um. That wire adds little
load and stays far below the antenna ratio, even if all of it lands on one
SRAM input.

11 Floorplan
============

The core is a strip of about 4:1 at 52% starting utilization, counted as
cells and macros over the core. The outline was fixed at RTL freeze from the
frozen netlist, and later netlists keep it, so the pins and the supply feed
points that the chip plans around do not move. The derivation is given in
the following table.

=======================================  ==================================
Step                                     Value
=======================================  ==================================
Cells after the scan swap, buffers left  519,352 um2
out
Macros                                   911,417 um2
Core area at 52% utilization             (519,352 + 911,417) / 0.52 =
                                         2,751,479 um2
Core height at 4:1, in rows of 3.78 um   219 rows, 827.82 um
Core width, in sites of 0.48 um          6,925 sites, 3,324.00 um
Margins on the cells' track grid         7.68 um east and west, 7.56 um
                                         north and south
Die                                      3,339.36 um by 842.94 um,
                                         2,814,880 um2
=======================================  ==================================

The core runs from (7.68, 7.56) to (3,331.68, 835.38) um. The flow takes
the die and core as these numbers, the floorplan check fails on any other
outline, and the locked goal on die area is 2,815,000 um2.

The SRAMs are given in the following table.

=================================  ======================  =====  ======================================
Macro                              Size (um)               Count  Place
=================================  ======================  =====  ======================================
RM_IHPSG13_2P_512x32 (stave        685.5 x 219.8           4      south row, mirrored so that the pins
banks)                                                            face north, banks 0 to 3 west to east
RM_IHPSG13_1P_256x48 (tables A     596.5 x 118.8           3      north row, pins facing south
and B, filter state)
RM_IHPSG13_2P_256x32 (beam FIFO)   702.8 x 137.0           1      north row, just east of the middle,
                                                                  nearest the beam pins
=================================  ======================  =====  ======================================

Every SRAM has its signal pins on one long edge, so both rows face the band
between them, where the lanes and the crossbar sit. The banks stand flush with
the south core edge with channels of about 60 um between them, and the stave
and clock pins enter through the middle channel. Each SRAM has a halo of 8 um.
The bank-side address registers and the capture registers are placed by the
bank pins. The ring node sits at the west end and the scheduler at the east
end, each next to its pins.

The pins are placed by interface as given in the following table.

=============================================  ==============================
Pins                                           Edge
=============================================  ==============================
core_clk, core_rst_n, rx_clk, rx_rst_n, stave  south, middle
beam                                           north, east of the middle
ping, sector_fire                              east
ring, scan                                     west
=============================================  ==============================

Every signal pin, the reserved request bits included, is buffered at the pin
by the placement repair's port buffering, so the chip sees one buffer input
or output at each pin.

Signals route on Metal2 to Metal5. The grid has Metal1 rails under the cell
rows and TopMetal1 straps of 2.2 um at a pitch of 75.6 um, which are the
block's supply pins. Over each SRAM, Metal5 straps of 2 um at a pitch of
20 um cross the macro's VDD!, VDDARRAY! and VSS! pins on Metal4 and join the
TopMetal1 straps. TopMetal2 is the chip's. Its straps are taken to run east to
west at a 75.6 um pitch and to feed the TopMetal1 straps where they cross,
which the sign-off configuration lists as the supply sources. The static IR
drop limit is 3% per rail.

12 Clock Trees
==============

The core tree has a nominal insertion delay of 2.7 ns at the slow corner on
the extracted layout, and the registers without a scheduled offset must lie
within a skew of 0.6 ns. A scheduled offset group stays within +-0.8 ns of
2.7 ns, and each of its routed arrivals must lie within 120 ps of its
schedule. The rx and ring trees are built to the core tree's insertion, so
that hold repair between domains stays small in the shift mode, where the
three clocks are driven in phase. The skew schedule, with each group's
reason, scheduled arrival and routed arrivals, is a hand-off view.

12.1 Root Delay Chains
----------------------

This section gives releases 1.4 and 1.4.1. Release 1.5 trims each chain to
the nominal insertion instead (section 17.4).

The chip balances its clocks to the block's mean insertion, from which the
port budgets count. Each clock therefore has a delay chain at its root, ahead
of the built tree, so that every sink of the clock moves alike and the tree's
own skew stays as built. From release 1.4 each chain is aimed at release
1.3's sign-off mean, and the mean must stay within 50 ps of it at the slow
and at the fast corner. The reference means are given in the following
table. Release 1.3 kept release 1.2's clock tree, so they are the figures of
run R15, which run R18 confirmed for the core clock.

==========  ====================  ====================
Clock       Slow (1.08 V, 125 C)  Fast (1.32 V, -40 C)
==========  ====================  ====================
core_clk    2.642 ns              1.080 ns
rx_clk      2.688 ns              1.089 ns
ring_clk    2.758 ns              1.147 ns
==========  ====================  ====================

Each chain is a stated list of cells, given in the following table from the
tree's root to the port. The delay of a delay cell falls further from the
slow corner to the fast one than a buffer's, so the chains are mostly delay
cells, which keeps the fast means near release 1.3's as well as the slow
ones. Two buffers (sg13g2_buf_2) read about one short delay cell
(sg13g2_dlygate4sd1_1) at sign-off, and the longer delay cell
(sg13g2_dlygate4sd2_1) sets the steps between. The layout tool's estimates
lie up to 0.1 ns from sign-off's means, so the lists were chosen from
sign-off's means on the layouts at 7.692 ns (runs L5 to L15), and a change
that moves the placement may need new lists.

==========  ===============================================  =================
Clock       Chain                                            Means, slow, fast
==========  ===============================================  =================
core_clk    1 buffer, 6 short delay cells                    2.622, 1.087 ns
rx_clk      1 buffer, 5 short and 1 long delay cell          2.693, 1.112 ns
ring_clk    1 buffer, 7 short and 1 long delay cell,         2.765, 1.126 ns
            1 buffer
==========  ===============================================  =================

The means in the table are run L15's. The skew schedule check fails a mean
outside the 50 ps band at either corner, and the sign-off goals hold the
same band on the clock arrival figures.

Every ring_clk arrival, at the slow corner on the sign-off extraction, must
lie within 120 ps of the nominal insertion of 2.7 ns, from 2.580 ns to
2.820 ns, and the skew schedule check fails any arrival outside that band.
The band is the schedule's own tolerance, applied to every ring arrival
rather than to the mean alone, and it replaces release 1.1's aim of a ring
spread within release 1.0's 15 ps. Release 1.1's ring arrivals lay from
2.739 ns to 2.785 ns (run R8), within the band.

12.2 Bank Read Offset Group
---------------------------

Release 1.5 keeps this form and schedules the group at 2.300 ns (section
17.4). The figures below are release 1.4's.

The 512-word bank reads into the capture registers take most of the period
at the slow corner. With the core clock at 7.692 ns they kept +0.050 ns of
setup on release 1.3's routed layout (run T1, on the sign-off extraction)
and +0.061 ns at the first placement with ideal clocks (run P2), against a
margin of 0.2 ns. The four B_CLK pins of the stave banks
(``u_bank_0..3.u_sram/B_CLK``) therefore form the block's first scheduled
offset group. It is due at 2.200 ns at the slow corner, 0.5 ns ahead of the
nominal insertion, and each routed arrival must lie within 120 ps of that.
The flow aims the group at 2.3 ns on the layout tool's estimates, which
sign-off reads 0.08 to 0.13 ns earlier. A group of 0.4 ns would leave the
reads at the edge of the margin, and the delay buffers ahead of the tap move
it in steps of about 0.1 ns, so 0.5 ns is the least offset in whole steps
that keeps the margin (run L15: arrivals 2.203 to 2.228 ns, reads +0.278
ns).

The group is clocked from a branch of its own, whose cells are given in the
following table. The tap buffer drives the four leaf buffers and each leaf
buffer drives one clock pin, so every fan-out stays within 8.

============  ==============  =========  ===============================================
Cell          Master          Count      Place
============  ==============  =========  ===============================================
Tap buffer    sg13g2_buf_16   1          on the end of the core root delay chain
Delay buffer  sg13g2_buf_2    as needed  ahead of the tap, bringing the group to its
                                         schedule
Leaf buffer   sg13g2_buf_8    4          beside each bank's B_CLK pin
============  ==============  =========  ===============================================

Release 1.2's trial E5 showed the two forms that fail. SRAM leaves moved up
the tree gave a top buffer 14 loads against the limit of 8, and leaves hung on
the root delay chain itself delayed the whole core tree by up to 1 ns. The
tap loads the core chain, so the core mean is read again after the tap is
placed.

The early clock costs the address paths from the bank-side registers into
port B the same 0.5 ns, and they keep more than 5 ns. It eases the SRAM input
hold (up to 1.03 ns) at the fast corner. The read data launch earlier into
the capture registers, so their hold at the fast corner is read in both
modes. The unscheduled skew bound of 0.6 ns is taken without the group. The
256x48 SRAMs get no group, because their reads kept positive slack at the
first placement (run P2).

The skew schedule check fails a group arrival outside its band, and its bad
case, the group scheduled 0.2 ns early, must fail on the group's arrivals.

12.3 Leaf Slew
--------------

The leaf clusters of release 1.1's tree held three to four registers on
average, because the tree builder aimed its leaves at a slew of 84 ps, taken
from the libraries, well below the sign-off clock slew limit of 150 ps at
the typical corner, and its buffers drew 4.83 mW of the block's 18.19 mW
(section 14.2). Release 1.2 aimed the leaves at 220 ps at the slow corner,
with clusters of up to 100 um. Run R12 built 1,173 clock tree buffers, with a
worst clock pin slew of 129 ps at the typical corner and 3.09 mW of clock
power. Run R15 built 1,175, 690 um2 smaller in all, with a worst clock pin
slew of 141 ps and 3.00 mW, which release 1.3 kept (run R18).

Release 1.4 aims the leaves at 190 ps at the slow corner, so that the worst
clock pin slew at the typical corner is at most 130 ps, 20 ps inside the
limit. An aim of 180 ps gave 111 ps at the typical corner and 220 ps gave
141 ps, a ratio of about 0.63, so 190 ps gives about 120 ps. Runs R12 and R15
differ by 12 ps of slew and 0.09 mW of clock power, and the lower aim is taken
to cost about 0.10 mW.

13 Spare Cells
==============

The block carries groups of spare gates, so that a later fix can be made in
the metal layers alone. A group holds the cells given in the following table.

=============  ================  =====  ======
Cell           Master            Count  Inputs
=============  ================  =====  ======
NAND2          sg13g2_nand2_1    2      4
NOR2           sg13g2_nor2_1     2      4
Inverter       sg13g2_inv_1      2      2
MUX2           sg13g2_mux2_1     1      3
A21OI          sg13g2_a21oi_1    1      3
Buffer         sg13g2_buf_4      1      1
Tie-low        sg13g2_tielo      3
=============  ================  =====  ======

The nine gates are 21.60 um wide (81.6 um2), and with the three ties a group
is 27.36 um wide and 103.4 um2. The 17 gate inputs are shared evenly among
the group's own ties, at most six on a tie, within the fan-out limit of 8.
Every output is left open. The cells lie on no scan chain and no clock net,
and the flow holds them as they are placed. The sign-off command's
structure check does not count an open output as a constant one, so the
configuration lists nothing for them.

The core is cut into tiles of 150 um by 150 um from its lower-left corner. A
row belongs to the tile that holds its centre line, and a tile has rows when
one of its rows has a run of whole sites inside the tile at least as wide as
a group. Every tile with rows holds exactly one group, in one row, with the
centre of the group inside the tile. The group takes the window of the tile
with the least placed-cell area after global placement, the one nearest the
tile's centre on a tie, and detailed placement moves the cells beneath it
aside. The list of spare types and the tile rule are written once, in
flow/spare_rules.tcl, which both the spare placement and the floorplan check
read.

Each name starts with ``spare_`` and the tile's column and row, counted from
the core's lower-left corner (``spare_c07_r02_``), followed by the gate
(``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``,
``mux2_0``, ``a21oi_0``, ``buf4_0``) or the tie (``tie_0`` to ``tie_2``).
The hand-off lists every group with its tile, place and cells in the
spare-cell map.

The count of groups follows from the floorplan. The core of 3,324.00 um by
827.82 um gives 23 columns and 6 rows of tiles, with a last column 24.00 um
wide, narrower than a group, and a last row 77.82 um high. The four middle
rows of tiles have rows in each of their other 22 tiles. The south row lies
under the stave banks except at the two ends and in the bank channels, and
the north row under the north macros except at the two ends and in the
beam channel, which leaves six tiles with rows in each. That gives 100
groups, 900 gates and 300 ties, 10,342 um2. The spare cells must take 1% to
2% of the standard-cell area, spares included, and the expected area of
section 14.1 gives 1.8%. The floorplan and scan check tests the tile rule,
the group contents, the ties, the open outputs, the share of the area and
the absence of spare cells from the scan chains and clock nets.

The groups hold no flop. A spare flop cannot meet full scan with any cell:
a plain flop fails the check that every register is a scan flop, a scan flop
left off the chains fails the chain, trace and shift checks, and a flop with
its clock tied is an unclocked register. A fix that needs new state is
therefore not metal-only and needs a new layout.

14 Release 1.2 Physical Targets
===============================

Release 1.2 is a new layout of the block from the main flow, with the
function of release 1.1 and the same outline, pins, macros and supply grid.
Besides every target of release 1.0, it is held to the targets given in the
following table. Run R15 meets each of them. Release 1.4 replaces the area,
power and cell-count targets with its own (section 16.3) and keeps the
others.

==========================  =============================  ===================================
Target                      Limit                          Checked by
==========================  =============================  ===================================
Standard-cell area, spare   at most 590,000 um2            sign-off goal ``cell_area_um2``
cells included
Workload power              section 14.2                   sign-off goal ``power_mw``
Placed cells, spares apart  section 10                     own script, cell count
Spare cells                 section 13                     own script, floorplan and scan check
ring_clk arrivals           section 12                     own script, skew schedule check
==========================  =============================  ===================================

14.1 Area
---------

The area goal is derived from release 1.1's cell area in the following
table, with the tie and rebuffer areas at their mean in 1.1 (7.26 um2 and
9.07 um2).

=================================================  ============
Step                                               Area (um2)
=================================================  ============
Release 1.1, run R8                                616,506
Tie cells, 1,757 to about 225                      -11,122
Rebuffers, 60% of 4,761 removed (2,857)            -25,913
Spare groups, 100 with their ties                  +10,342
Power recovery, about 1% of the cell area          -5,000
Expected                                           about 584,800
=================================================  ============

The expected area left about 5,200 um2 under the goal, and it rested on the
rebuffer removal. Run R12 reached 592,195 um2, 581,853 um2 of placed cells
and 10,342 um2 of spare groups. The rebuffers proved to be fan-out
buffering that the limit of 8 needs (section 10), so the repair cells fell
by 173 and not by 2,857. The clock tree (12,906 um2 against 25,491 um2) and
the hold margin (section 10) made up part of it, and power recovery sized
few cells, because most of the logic is already at its smallest size.

Setup still ended near 0.75 ns, 9% of the period. The repairs of the
placement, the clock tree and the global routes now give the setup slack
beyond their margin to area, at an effort that rebuilds cones of logic and
places them again. Run R15 reached 587,978 um2, 577,636 um2 of placed cells
and 10,342 um2 of spare groups: the logic lost 4,222 um2 and the clock
buffers 690 um2, and the buffers and hold cells gained 540 um2.

14.2 Power
----------

Power is the sign-off command's power check over the whole workload run
(``test=workload``) in the functional mode at the typical corner. The same
check with the same settings on release 1.1's routed layout, run W1, gave a
total P of 18.190 mW and a macro power M of 1.048 mW. The goal takes a tenth
off the power outside the macros:

.. code-block:: text

   power_mw <= P - 0.1 (P - M) = 18.190 - 0.1 x 17.142 = 16.476 mW

The settings of the power check must stay as they are. The slow corner alone
would scale the dynamic power by (1.08 / 1.20)^2 = 0.81, more than the goal
asks, so a goal met by changing the corner, the mode or the run would say
nothing about the layout. Release 1.1's power by cell class, from run W1, is
given in the following table.

=======================================  ==========
Class                                    Power (mW)
=======================================  ==========
Flops                                    8.69
Clock buffers                            4.83
Logic                                    2.57
Macros                                   1.05
Rebuffers                                0.76
Other repair buffers and port buffers    0.19
Clock gates                              0.07
Hold buffers                             0.03
Total                                    18.19
=======================================  ==========

The goal asks for 1.714 mW less. Run R15 gave 15.861 mW, 0.615 mW under the
goal: the clock power fell from 4.90 to 3.00 mW with the tree of section 12.3,
the combinational power from 3.55 to 3.19 mW, and the sequential power from
8.69 to 8.63 mW.

After the routed repair, power recovery sizes down the cells on paths with
slack. It leaves the following cells as they are:

- hold buffers and delay cells, which would lose the delay that hold asks of
  them at the fast corner;
- clock buffers, root delay cells and clock gates, which set the tree's
  insertion and skew;
- the crossbar's repeaters, which repair sized up for slews of up to
  1.37 ns on runs of up to 2.6 mm, and which have slack to spare.

Recovery keeps a setup guard band of 0.25 ns on the layout tool's own
extraction. Sign-off reads about 12% more wire capacitance at the slow
corner, and the longest crossbar paths carry up to 2 ns of wire delay, so
the gap is up to about 0.24 ns. Slews and loads are then repaired with 25%
of their limits in hand, the margin that release 1.1's routed repair needed,
and hold is repaired again. The result is judged by sign-off's electrical and
slack checks in both modes at both corners.

15 Release 1.3, Reserved Request Bits
=====================================

Release 1.3 drops a request with any of its reserved bits set (section 4.2).
It was made as a metal-only ECO on the final database of release 1.2, wired
from spare gates, so that no cell was added, removed, resized or moved and
only the metal and via layers changed. Its RTL and testbench changes were
patches that make applied to copies, so that the RTL, the testbench and the
main flow stayed those of release 1.2 and rebuilt its database unchanged.
Release 1.4 takes the change into the RTL and the testbench (section 16.1),
and the ECO flow is no longer part of the head. Release 1.3 is built from its
commit.

The logic was a nine-input OR of the reserved bits and the clearing of the
six length bits ahead of the intake's load multiplexer. Every spare input
is tied low, so no single spare forms an OR2 or an AND2. The patch used the
gates given in the following table, in the functions that their tied inputs
leave.

=============  =====  ===========================================================
Gate           Count  Use
=============  =====  ===========================================================
BUF4           9      port buffer of each reserved pin, driving the run to the
                      intake
NOR2           5      none of two bits set, at the first level of the OR, and none
                      of eight at the third
NAND2          8      any of four bits set, at the second level of the OR, and
                      the six cut gates
MUX2           2      none of the nine set, from the third level and bit 25, with
                      input A1 left tied low; each drives three cut gates
Inverter       6      the six cleared length bits
=============  =====  ===========================================================

A cleared length bit replaces the request bit at the one load of the net
behind that bit's input buffer, which lies on the data side of the intake's
load enable. A gate after the load multiplexer would clear a held length
while no request is accepted. The patch put up to seven gate levels, the
port buffer included, between a reserved pin and the intake's multiplexer.
Its targets were the frozen figures of its sign-off configuration (no cell
added, removed, resized or moved, at most 150 nets routed again) and every
target of release 1.2, which run R18 met.

16 Release 1.4, 130 MHz Speed Grade
===================================

Release 1.4 is the block's 130 MHz grade: the function of release 1.3 with
core_clk at 7.692 ns, in a new layout from the main flow. It is a drop-in for
release 1.3 at chip level. The outline, the pins with their places, layers
and order, the macros with their places and orientations, the power grid and
the chip's timing of every port in ns are those of release 1.3. rx_clk,
ring_clk and the shift mode are unchanged.

A 1.4 part also meets release 1.3's timing and function at 117.5 MHz. Every
port budget keeps its figure in ns, every path inside the block has 0.818 ns
more at the longer period, release 1.3's crossing and reset pin bounds
(8.510 ns) are looser than release 1.4's, and hold does not depend on the
period. Release 1.4's routed layout was timed with core_clk at 8.510 ns in
both modes on the sign-off command's extraction (run R24, with copies of the
design description and the functional constraints at that period), and
every setup, hold, recovery, removal and pulse-width item passed at the
slow, typical and fast corners: setup +1.096 ns at slow, hold +0.215 ns at
slow and +0.063 ns at fast. This covers timing and function only, and the
area and power targets below are those of 130 MHz. The testbench covers the
function at core periods from 7.0 to 9.0 ns (Pushkar-TDB Testbench,
section 5).

16.1 Function
-------------

Release 1.3's change is in the RTL and the testbench. A ping request with
any of bits 31:23 set is accepted, loaded with length 0, dropped at the test
step and counted in PINGS_DROPPED, exactly as a request of length 0 (section
4.2). Every testbench run is made with the core clock at 7.692 ns.

No RTL stage was added beyond the fold of release 1.3's change. The first
placement at 7.692 ns (run P2) showed every path class other than the bank
read with positive setup slack, and the bank read is met by its offset group
(section 12.2), so no stage was needed.

The slot length counts core cycles, so the reset value of SLOT_LEN gives a
shorter slot at 130 MHz, and firmware sets the value for the slot that it
wants (Pushkar-TDB Interface Specification, section 5.5).

16.2 Timing
-----------

Every port budget counts from the mean clock arrival at the port registers,
so the share of a core port path inside the block falls by the 0.818 ns of
the shorter period (Pushkar-TDB Timing Constraints, section 4). The
crossings and the reset pins that are bounded by one core period tighten
with it (the same document, section 5).

The first placement at 7.692 ns (run P2) was made with scan flops, clock
gates, OCV and uncertainty in place. Its path class report
(scripts/path_classes.tcl) gives the worst setup slack of each class before
any fix: the bank reads into
the capture registers, the address paths into each SRAM, the crossbar runs
both ways, the table, filter state and FIFO reads, the phase accumulators,
the test-and-book loop, the ping intake and the beam and sector outputs. The
same report reads a routed netlist with its extraction. A class that fails is
fixed at its cause. The one known beforehand, the 512-word bank read, is
given the offset group of section 12.2. Repair and recovery keep release
1.2's scheme (section 14.2), and recovery gives back only slack that routed
timing shows.

16.3 Targets
------------

Besides every target of the mission and of release 1.2 other than area,
power and cell count, release 1.4 is held to the targets given in the
following table.

==============================  ======================================  ==========================================
Target                          Limit                                   Checked by
==============================  ======================================  ==========================================
Core clock, func                7.692 ns, setup met at the slow corner  sign-off goal ``period_core_clk_ns``
Bank read offset group          2.200 ns at the slow corner, each       own script, skew schedule check
                                routed arrival within 120 ps
Mean insertion of each clock,   within 50 ps of release 1.3's           own script, skew schedule check, and
slow and fast                   (section 12.1)                          sign-off goals on the clock arrivals
Worst clock pin slew, typical   at most 130 ps                          sign-off goal ``clock_slew_ps``
Standard-cell area, spare       at most 605,000 um2                     sign-off goal ``cell_area_um2``
cells included
Workload power at 130 MHz       at most 17.2 mW                         sign-off goal ``power_mw``
Placed cells, spares apart      at most 37,000                          own script, cell count
Pins and outline                equal to release 1.3's committed LEF    own script, pins and outline check, with
                                abstract                                a bad case
==============================  ======================================  ==========================================

The area target allows about 3% over release 1.3's 587,978 um2 (run R18) for
the shorter period's sizing and repeaters. The cell count allows for the
same against release 1.3's 35,913 placed cells (run R18).

Power is measured as in section 14.2, over the workload run at the typical
corner, now at 130 MHz. The stave rate and the work per sample do not
change, so only the clock's share of the power scales with the frequency.
The target is derived in the following table.

=====================================================================  ===========
Step                                                                   Power (mW)
=====================================================================  ===========
Release 1.3, workload at 117.5 MHz (run R18)                           15.908
Clock tree and register clock pins, about 5 mW, scaled by 130/117.5    +0.53
Upsizing for the shorter period                                        about +0.5
Lower leaf slew aim (section 12.3)                                     about +0.10
Expected                                                               about 17.04
Target                                                                 17.2
=====================================================================  ===========

16.4 Layout
-----------

The floorplan, the spare groups and the recovery scheme of release 1.2 are
kept (sections 11, 13 and 14). Every spare gate is free again, because the
change of release 1.3 is now in the RTL. Every signal pin is buffered at the
pin (section 11). In release 1.3 the nine reserved pins' buffers were spare
cells beside the intake, about 0.6 mm from the pins.

17 Release 1.5, Four-Lane Derivative
====================================

Release 1.5 is the block at LANES = 4, the lane count for which the memories
and the sample budget were planned. It forms 128 beams per swath for both
pings, a frame of 256 beam words, where releases 1.0 to 1.4 form 64. It is a
derivative in an outline of its own, signed off at the mission's clocks,
budgets and corners and at release 1.4's 130 MHz grade, and it is the design
at the head. Release 1.4 (with 1.4.1), the two-lane part at the mission's
size, stays buildable from its release commit. The RTL is the head's with
the top's LANES default set to 4, and every run of the design description
adds ``+lanes=4`` (Pushkar-TDB Testbench, section 5). The constraints are
release 1.4's.

17.1 Size
---------

The first synthesis at LANES 4 (run S3) gives 41,926 cells, of which 2,651
are buffers that the flow removes before placement. The cells by unit are
given in the following table beside release 1.4's synthesis of the same RTL
at LANES 2 (run R22). Release 1.0's first synthesis at LANES 4 (run S1) gave
41,215 cells.

=======================  ============  ============  ===========================
Unit                     1.4, LANES 2  1.5, LANES 4  Change
=======================  ============  ============  ===========================
MAC lanes                10,852        21,328        two more lanes
Lane merge               251           326           two more inputs
Crossbar                 842           877           two more address paths
Top level                179           649           lane wiring and repeaters
Transmit scheduler       5,028         5,028
Separation filter        3,839         3,854
Stave writer             3,282         3,285
Rx register bank         2,461         2,462
Ring node                1,114         1,112
Beam output              966           952
Tables, banks, other     2,031         2,053
Total                    30,845        41,926        +11,081
=======================  ============  ============  ===========================

Release 1.4 placed 36,164 cells besides spares from 30,837 synthesized, a
ratio of 1.173, which gives about 49,200 placed cells for the derivative.
The own cell count holds it to at most 50,000 besides spares, and the
sign-off ceiling is 100,000 cells, twice the estimate of about 50,000 with
spares. This is the derivative's own size. It is not the mission's about
32,000 placed cells, which LANES 2 came nearest, and the difference is the
two more lanes (about 10,500 synthesized cells).

17.2 Outline
------------

The outline follows the rule of section 11, taken from the derivative's
first netlist. The derivation is given in the following table.

=======================================  ==================================
Step                                     Value
=======================================  ==================================
Cells after the scan swap, buffers left  664,056 um2
out
Macros                                   911,417 um2
Core area at 52% utilization             (664,056 + 911,417) / 0.52 =
                                         3,029,756 um2
Core height at 4:1, in rows of 3.78 um   230 rows, 869.40 um
Core width, in sites of 0.48 um          7,260 sites, 3,484.80 um
Margins on the cells' track grid         7.68 um east and west, 7.56 um
                                         north and south
Die                                      3,500.16 um by 884.52 um,
                                         3,095,962 um2
=======================================  ==================================

The core runs from (7.68, 7.56) to (3,492.48, 876.96) um. The flow takes the
die and core as these numbers, the floorplan check fails on any other
outline, and the sign-off configuration holds a goal of at most 3,096,000
um2 on the die area until the locked limits take it.

17.3 Floorplan
--------------

The plan of section 11 is kept in the longer strip. The four stave banks
stand along the south edge with their pins north, and the room that the row
leaves beyond 200 um at each end is shared evenly by the three channels
between them (114.24 um, against 60 um in releases 1.0 to 1.4). The stave
and clock pins enter through the middle channel. The tables, the filter
state and the beam FIFO stand along the north edge with their pins south,
the FIFO nearest the beam pins. The four lanes and the crossbar hub fill the
band between the rows, the ring node sits at the west end and the scheduler
at the east end. The pins keep the block's sides and are placed by interface
for the new outline (section 11), each buffered at its pin. The power grid
keeps its layers, widths and pitches, and the supply source list is written
from the new grid (556 VSS and 507 VDD feed points). The spare groups follow
the tile rule of section 13 (112 groups). The floorplan and scan check
passes all 48 items on the first placement (run P5) and the routed layout.

17.4 Clock Trees
----------------

Each clock's mean insertion at the slow corner must lie within 50 ps of the
nominal 2.7 ns, and the fast means are recorded beside them. The root delay
chains of section 12.1 are no longer stated lists. Each chain starts as one
buffer and a count of short delay cells (sg13g2_dlygate4sd1_1), six for
core_clk, four for rx_clk and eight for ring_clk, which leaves each clock
under the nominal. The routed repair stage then trims each chain: it swaps
delay cells between the short cell and the long one (sg13g2_dlygate4sd2_1),
which share one footprint, one at a time, until the clock's mean on the
flow's own extraction lies within half a step of the nominal plus a stated
offset, and it routes the chain's nets again. A swap moves a mean by about
0.08 ns. The flow's extraction reads each mean earlier than sign-off does,
and the gap moved by up to 30 ps from one layout to the next (runs L19 to
L22), so the offsets are measured on the routed trees that the stage trims.
The flow repeats a routed layout exactly from the same inputs, so the
trees of run L22 gave the offsets, and the same trees trimmed with them
gave run L23. Both are given in the following table.

==========  ============  ============  ========  ============  ============
Clock       L22, flow     L22, sign-    Offset    L23, flow     L23, sign-
                          off                                   off
==========  ============  ============  ========  ============  ============
core_clk    2.593 ns      2.702 ns      -0.109    2.593 ns      2.701 ns
rx_clk      2.639 ns      2.725 ns      -0.086    2.639 ns      2.728 ns
ring_clk    2.600 ns      2.648 ns      -0.048    2.679 ns      2.728 ns
==========  ============  ============  ========  ============  ============

A new netlist or placement therefore takes two layouts, one that measures
the offsets and one that trims with them. The rx tree's own insertion moved
by 0.19 ns between runs L20 and L21, over two swaps, so the count of
short cells may need to change with the netlist as well. The remainder
within a step, up to about 40 ps, is what the 50 ps band must hold.

The bank read offset group keeps the form of section 12.2. On run L17 the
group arrived at 2.217 to 2.261 ns and the bank reads kept +0.352 ns, so
the least offset that keeps the reads' margin of 0.2 ns is about 0.15 ns
later. The group is scheduled at 2.300 ns, 0.4 ns ahead of the nominal,
which keeps the margin with every arrival at the late edge of its 120 ps
band, and the flow aims it at 2.36 ns on its own estimates. On run L23 the
arrivals were 2.192 to 2.238 ns and the reads kept +0.353 ns.

17.5 Timing
-----------

The first placement at 7.692 ns (run P5) was made with scan flops, clock
gates, OCV and uncertainty in place, and the path class report gave every
class positive slack but one: the output path from the core reset
synchronizer to ``ping_ready`` (-0.042 ns on placement estimates with
ideal clocks). The bank reads had +0.071 ns, short of the margin of 0.2 ns,
which the offset group of section 17.4 gives them. The lanes with their
merge into the filter (+0.382 and +0.458 ns) and the crossbar runs of up to
2.8 mm (+4.0 ns both ways) were not at risk. No RTL stage was added. On the
routed layout (run L23) every class is positive, ``ping_ready``'s path at
+0.281 ns.

17.6 Targets
------------

Release 1.5 is held to the mission's clocks, modes, corners, budgets, clock
targets, hold-buffer share, utilization and IR drop, and to the targets
given in the following table.

==============================  ==================  =========================================
Figure                          1.4 (R22)           1.5
==============================  ==================  =========================================
Beams per swath, frame words    64, 128             128, 256
Core clock, func                7.692 ns            7.692 ns, setup met at slow (goal); the
                                                    lock holds 8.510 ns
Frame cycles                    4,154               at most 4,230 (locked goal)
Mean insertion, slow            1.3's +-50 ps       2.7 ns +-50 ps, each clock (own script
                                                    and goals)
Core skew, offset groups        0.341 ns; bank      at most 0.6 ns; groups within +-0.8 ns,
                                reads 0.5 ns early  routed within 120 ps (own script)
Clock pin slew, typical         117.4 ps            at most 130 ps (goal)
Hold buffers                    1.70%               under 8% of cell area (own script)
Placed cells, spares apart      36,164              at most 50,000 (own script); ceiling
                                                    100,000
Standard-cell area, spares in   591,817 um2         at most 757,000 um2 (goal)
Workload power at 130 MHz       16.936 mW           at most 28.0 mW (goal)
Die area                        2,814,880 um2       at most 3,096,000 um2 (goal)
IR drop                         0.180%              at most 3% per rail
==============================  ==================  =========================================

The area goal takes the first placement's 675,712 um2 of cells, spares in
(run P5), grows it by release 1.4's 10.4% from its first placement to its
routed layout, about 746,000 um2, and adds 1.5%. The power goal was stated
by unit from release 1.4's workload power before closure, as the following
table gives. The work per sample doubles with the beams, so the lanes, the
crossbar, the lane merge, the filter, the beam output, the tables and the
SRAM accesses are doubled, the clock tree is scaled by the flops (5,388
against 4,630) and the rest of the top by the cell area.

============================  ==========  ======  ===========
Group                         1.4 (R22)   Factor  Estimate
============================  ==========  ======  ===========
MAC lanes                     4.263 mW    2       8.53 mW
Clock tree and clock gates    3.661 mW    1.16    4.26 mW
Crossbar                      1.320 mW    2       2.64 mW
Beam output                   1.189 mW    2       2.38 mW
Steering tables               1.159 mW    2       2.32 mW
SRAM macros                   0.936 mW    2       1.87 mW
Top (ports, repair, spares)   1.314 mW    1.27    1.67 mW
Lane merge and filter         0.508 mW    2       1.02 mW
Scheduler, sequencer, rest    2.586 mW    1       2.59 mW
Total                         16.936 mW           27.3 mW
============================  ==========  ======  ===========

The goal of 28.0 mW leaves about 2.5% over the estimate.

18 Release History
==================

The releases of the block are given in the following table.

=======  =======  ===============  =============================================================
Release  Commit   Sign-off run     Content
=======  =======  ===============  =============================================================
1.0      5f6fe67  R6               The block as first signed off.
1.1      a4ccb3f  R8, rebuilt      The ring access time-out (section 5.2), made as an ECO on 1.0's
                  from a clean     routed database with a sign-off configuration of its own. The
                  clone in R9      ring_clk arrivals spread 46 ps against 1.0's 15 ps, which stays
                                   listed as open. Run R7 made its first layout.
1.2      8871cf6  R15 and R16,     A new layout from the main flow with 1.1's function, fewer and
                  from clean       smaller cells, less power and spare gates (sections 10, 13 and
                  clones           14). Run R12 made its first layout, which R15 replaces.
1.3      a27847c  R18, and R19     The reserved request bits (section 15), as a metal-only ECO on
                  from a clean     1.2's final database. Runs E10 and E11 were trials of its
                  clone            choice of spares.
1.4      5c7956c  R22, and R23     The 130 MHz grade of 1.3's function, in a new layout from the
                  from a clean     main flow (section 16).
                  clone
1.4.1    130dff2  R24              1.4's layout with its Liberty views written as sign-off times
                                   them, and timed at 117.5 MHz as well.
1.5      9adeaad  R26, after R25   The four-lane derivative in an outline of its own (section
                  recorded its     17).
                  figures
1.5.1    9bcd55f  R29, after R27   1.5 with the stave writer's store limit and window (section
                  recorded its     3.2), the rest before a frame (section 3.3) and scan_en
                  figures          buffered at its pin, in a new layout (section 17.4).
=======  =======  ===============  =============================================================

Release 1.1 replaced the ring node's cells in 1.0's layout, gave the new
flops a ring_clk subtree of their own, and kept the rest of the layout. Its
RTL and testbench changes were held as patches beside the released ones. The
head has since taken the time-out into the ring node's RTL and the
testbench, so the block as described here includes it, and the ECO flow, its
patches, configuration and views are no longer part of the head. Releases
1.0 and 1.1 are built from their release commits.

Releases 1.2 to 1.5 are built from their release commits with ``git
checkout`` and ``make signoff``. The lock now holds the specification's
limits with the derivative's cell ceiling and no outline goal,
``tb/pending`` and the clock gate cell's model, so releases 1.0 to 1.4,
rebuilt at their commits, fail the lock check alone.
