..
   ==========================================================================
   interface.rst
   Ports, registers and ring packets of Pushkar-TDB
   ==========================================================================

===================================
Pushkar-TDB Interface Specification
===================================

1 Ports
=======

The ports are listed in the following table, grouped by interface. Every
input is driven by an sg13g2_buf_4 and every output carries 15 fF. The budgets
of the functional mode apply; in the shift mode each budget is the same share
of the 40 ns period.

===================  =====  =====  =========  ===========================================  ==========
Port                 Dir    Width  Clock      Function                                     Budget
===================  =====  =====  =========  ===========================================  ==========
core_clk             in     1                 core clock, 130 MHz
core_rst_n           in     1                 core reset, active low, asynchronous
rx_clk               in     1                 front-end sample clock, 12.8 MHz
rx_rst_n             in     1                 rx reset, active low, asynchronous
stave_valid          in     1      rx_clk     stave word valid                             31 ns
stave_first          in     1      rx_clk     stave 0 of a sample                          31 ns
stave_data           in     32     rx_clk     {I[15:0], Q[15:0]}                           31 ns
beam_valid           out    1      core_clk   beam word valid                              3.8 ns
beam_first           out    1      core_clk   first word of a frame                        3.8 ns
beam_data            out    32     core_clk   {I[15:0], Q[15:0]}                           3.8 ns
beam_ready           in     1      core_clk   bottom detector takes the word               3.4 ns
ping_valid           in     1      core_clk   ping request valid                           4.6 ns
ping_data            in     32     core_clk   ping request (section 4)                     4.6 ns
ping_ready           out    1      core_clk   scheduler takes the request                  4.6 ns
sector_fire          out    8      core_clk   sector k transmits in this slot              4.6 ns
ring_clk             in     1                 register ring clock, 10 MHz
ring_rst_n           in     1                 ring reset, active low, asynchronous
ring_in_valid        in     1      ring_clk   ring byte valid                              50 ns
ring_in_data         in     8      ring_clk   ring byte                                    50 ns
ring_out_valid       out    1      ring_clk   ring byte valid                              50 ns
ring_out_data        out    8      ring_clk   ring byte                                    50 ns
scan_en              in     1                 scan shift enable, also clock gate test
                                              enable
scan_mode            in     1                 test mode, bypasses the reset synchronizers
scan_in              in     8      shift      scan chain inputs, chain i on bit i          16 ns
scan_out             out    8      shift      scan chain outputs                           16 ns
===================  =====  =====  =========  ===========================================  ==========

In the functional mode ``scan_en`` and ``scan_mode`` are held low.

2 Stave Stream
==============

A stave word is taken at every rising edge of ``rx_clk`` at which
``stave_valid`` is high. The stream has no ready. ``stave_first`` marks stave
0 of a sample, and the following 63 words are staves 1 to 63. At the nominal
rate a sample of 64 staves arrives every 40 us, 512 rx clock cycles, but the
writer takes one stave in every cycle.

Words are dropped, and counted in STAVES_DROPPED, in these cases:

* while rx is in reset, which no counter sees;
* after the rx reset, until the writer has seen the core's frame-running
  level low and then a ``stave_first``; the writer accepts a ``stave_first``
  that arrives 8 rx cycles or more after ``rx_rst_n`` rises while no frame is
  running, and may drop an earlier one;
* after stave 63, until the next ``stave_first``;
* from a ``stave_first`` to stave 63 of a snapshot that is dropped because a
  running frame may still read its slot (Pushkar-TDB Block Specification,
  section 3.2).

A ``stave_first`` before stave 63 restarts the snapshot in the same slot.

A dropped snapshot still has its snapshot event, which is skipped and
counted in SNAPSHOTS_SKIPPED, and the next frame waits until 29 snapshots in
a row have been stored after it. At the nominal rate no snapshot is dropped.
With staves back to back, the snapshots from m + 4 on are dropped while the
frame for m runs, and the next frame is for m + 33 or later.

3 Beam Stream
=============

A beam word is transferred at a rising edge of ``core_clk`` at which
``beam_valid`` and ``beam_ready`` are both high. While ``beam_valid`` is high
and ``beam_ready`` low, ``beam_valid``, ``beam_first`` and ``beam_data`` hold.
``beam_first`` is high with the first word of each frame. The words of a frame
are swath A's beams 0 to 127, then swath B's beams 0 to 127, for the swaths
that the frame holds (Pushkar-TDB Block Specification, section 3). A frame
of both swaths is therefore 256 words, and a frame of one swath 128. All
three outputs are driven from registers and are low during a core reset.

3.1 Frame Drain
---------------

The beam FIFO holds 256 words, exactly one frame of both swaths. A frame
starts at a snapshot event only if the FIFO has room for the whole frame,
so with both swaths enabled a frame starts only when every word of the
previous frame has been accepted on the beam port. The bottom detector must
therefore take each frame before the next snapshot event to avoid losing a
snapshot. With one swath enabled the FIFO holds two frames, as it did for
frames of both swaths in release 1.4.

With ``beam_ready`` held high, the last word of a frame is accepted within
4,230 core cycles of its snapshot event, the specification's throughput
limit (Pushkar-TDB Block Specification, section 9). The snapshot event is
dated at the first ``core_clk`` edge after the ``rx_clk`` edge that takes the
snapshot's stave 63. The rest of the sample period is the drain window, in
which the detector may hold ``beam_ready`` low without losing the next
snapshot. Each cycle with ``beam_ready`` low during a frame delays its last
word by at most one cycle, because the lanes never wait for the FIFO.

The bound, the window and the measured figures are given in the following
table, in core cycles. The measured figures come from run B4, the workload
run at LANES 4 with a monitor on the ports (``make drain-figure``), over
every frame of both swaths (21 at 8.510 ns and 19 at 7.692 ns). The least
window is taken over sample periods of the nominal 512 rx cycles, because
the run pauses the stave stream around its ring writes.

==========================================  ==================  ==================
Figure                                      117.5 MHz           130 MHz
                                            (8.510 ns)          (7.692 ns)
==========================================  ==================  ==================
Sample period at 25 kHz                     4,700               5,200
Last word after the snapshot event, bound   4,230               4,230
Drain window left by the bound              470                 970
Last word after the snapshot event,         4,161 to 4,162      4,163 to 4,164
measured (run B4)
Least window before the next event,         539                 1,036
measured (run B4)
==========================================  ==================  ==================

The detector may hold ``beam_ready`` low for any time, and a longer stall
costs snapshots. Every snapshot event that the core sees while words of the
previous frame are still in the FIFO is skipped and counted in
SNAPSHOTS_SKIPPED, and each swath's NCO still advances by its increment. The
core sees an event a synchronizer delay after the ``rx_clk`` edge (about 25
core cycles at 130 MHz), so the window above, counted from that edge, is on
the safe side. The first event seen after the last word has been accepted
starts the next frame. A stall therefore costs the snapshots whose events the
core sees between a frame's snapshot event and the acceptance of its last
word. In the backpressure run at LANES 4 (run B3), ``beam_ready`` is held low
for five sample periods from just after the first word of a frame. No whole
frame fits behind the held one, all five snapshot events of the stall are
skipped and counted, and the frame that follows the drained FIFO matches the
reference model with its NCO advanced over the skipped snapshots.

4 Ping Requests and Sector Fires
================================

A request is transferred at a rising edge of ``core_clk`` at which
``ping_valid`` and ``ping_ready`` are both high. Its fields are given in the
following table.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
2:0      pref        preferred sector
10:3     alt_mask    sectors allowed as alternatives (bit k for sector k);
                     the preferred sector is always allowed and its bit is
                     ignored
16:11    start       first slot of the pulse, 0 to 63
22:17    length      pulse length in slots, 1 to 63; 0 is dropped
31:23    reserved    0 for a pulse that the block forms; a request with
                     any of these bits set is dropped (from release
                     1.3, and up to release 1.2 they were ignored)
=======  ==========  ====================================================

A request with any reserved bit set is accepted like any other, loaded with
length 0, dropped at the test step exactly as a request of length 0, and
counted in PINGS_DROPPED. It books no slot and never reaches stage III. The
chip must therefore drive bits 31:23, low for a plain pulse.

The outcome of a request is given by the stages of the Pushkar-TDB Block
Specification, section 4, cycle by cycle. ``sector_fire[k]`` is high for the
whole of each slot that is booked on sector k, and changes only at a tick.
``ping_ready`` is low during a core reset and high in the first cycle after it.

Requests meet on the occupancy vectors only in order, one at a time, so two
requests never book one slot. A request whose start slot is 0 is never booked
at slot 0, and goes through stage III. In the cycle of a slot tick no request
is tested or booked, and a held pulse moves with the vectors.

5 Register Ring
===============

5.1 Packets
-----------

A packet is a run of exactly ten bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, followed by at least one cycle with it low. The bytes
are given in the following table.

=====  ==============  ==================================================
Byte   Field           Meaning
=====  ==============  ==================================================
0      node            destination node; this node is 0x01
1      command         0x01 read, 0x02 write; in a response, the response
                       command
2..3   address         register address, high byte first
4..9   data            48-bit data, high byte first
=====  ==============  ==================================================

A run whose first byte is not 0x01 is forwarded unchanged: each byte and its
valid appear on ``ring_out`` exactly two ``ring_clk`` cycles after they were on
``ring_in``. A run whose first byte is 0x01 is not forwarded. If it is exactly
ten bytes long it is executed, and the node sends a ten-byte response with
byte 0 = 0x01, the response command, the request's address, and the read data
(reads) or the request's data (writes, errors and time-outs). Read data of an rx register fills bits 15:0 and the rest is 0. A
run addressed to this node of any other length is ignored.

The response command is formed from the request's command as given in the
following table.

=====  ================================================================
Bit    Value in the response
=====  ================================================================
7      1
6      1 for an error, a time-out included
5      1 for a time-out, and then bit 6 is also 1
4:0    bits 4:0 of the request's command
=====  ================================================================

A read is therefore answered 0x81 when it is done, 0xC1 on an error and 0xE1
on a time-out, and a write 0x82, 0xC2 and 0xE2. Every command other than 0x01
and 0x02 is an error and never a time-out (section 5.2), so bits 7:5 of such a
command do not reach the response. For example 0x21 is answered 0xC1 (bit 6
set for the error, bit 5 clear, bits 4:0 = 0x01), the same command byte as a
read that failed, and 0x00 is answered 0xC0. Release 1.0 had no time-out and
copied bits 5:0 of the request's command, so it answered 0x21 with 0xE1.

5.2 Outcomes
------------

The node holds one access at a time, from the decode of its request until its
response has been sent. Cycles below are ``ring_clk`` cycles, counted from
cycle 0, in which the request's last byte is on ``ring_in``. The request is
decoded in cycle 2. It is answered at once, without a request to a domain, in
the cases given in the following table, which are tested in this order.

=====  ==========================================================  ===========
Order  Case at decode                                              Response
=====  ==========================================================  ===========
1      command not 0x01 or 0x02, or address 0x4000 or above        error
2      the domain of the address in reset                          error
3      the domain of the address outstanding (see below)           time-out
=====  ==========================================================  ===========

Addresses 0x1000 to 0x1FFF belong to the rx domain and the others below
0x4000 to the core domain. Any other access is sent to its domain at the end
of cycle 3, and the node waits for the domain's acknowledge from cycle 4. The
access timer counts the cycles of the wait, and wait cycle k is cycle 3 + k.
Nothing is checked in cycle 3, so a reset of the domain that is first seen in
cycle 3 ends the wait in wait cycle 1. The wait ends in the first of its
cycles in which one of the following is seen, in this order of precedence:

1. the domain in reset: the access is answered with an error;
2. the domain's acknowledge: the access is done, and after three more cycles
   it is answered with the domain's status and data, or with an error if the
   domain is seen in reset in them;
3. wait cycle TIMEOUT, with TIMEOUT = 64: the access is answered with a
   time-out, and the domain is marked outstanding.

An acknowledge seen in wait cycle 64 therefore wins over the time-out. The
access is then done normally and its domain is not marked outstanding. The
first byte of the response leaves on ``ring_out`` in the cycle given in the
following table, when no forwarded packet is passing. A forwarded packet that
is passing delays it until that packet has left.

===============================================  ======================
Outcome                                          Byte 0 on ``ring_out``
===============================================  ======================
Answered at decode (error or time-out)           cycle 4
Domain seen in reset in wait cycle k             cycle 5 + k
Acknowledge seen in wait cycle k (1 to 64)       cycle 8 + k
Time-out                                         cycle 69
===============================================  ======================

Every request that the node executes is thus answered, and the last byte of
its response leaves by cycle 81 unless a forwarded packet delays it. A time-out
is seen only while the domain's clock is stopped, because a running domain
acknowledges well within the wait (Pushkar-TDB Block Specification,
section 5.3).

While a domain is outstanding, every access to it is answered at decode with
a time-out and sends no request. Accesses to the other domain are executed
normally throughout. The flag of a domain clears at the end of a cycle in
which one of the following is seen:

* that domain's acknowledge, which is the late acknowledge of the timed-out
  access. It is discarded, so it sends no response and its status and read
  data are lost;
* that domain in reset.

A ring reset also clears both flags. An access decoded in the cycle in which
the late acknowledge of its domain is seen is still answered with a time-out,
and the next access to that domain is sent to it normally.

A timed-out access may still be executed. Its request stays posted to the
domain, and the node keeps its address, write bit and data for that domain
until it sends the domain its next request, which it does not do while the
domain is outstanding. When the domain's clock runs again, the
access is executed exactly once, with its own address and data, and its
acknowledge clears the flag, unless the domain or the ring is reset first. An access can also have been executed before its
time-out, with only its acknowledge late. The response does not tell these
cases apart, nor a timed-out access from one refused while its domain was
outstanding, which is never executed. After a time-out the host therefore
reads the register back to learn whether a write was made, and repeats a
read.

The other outcomes, where requests can meet, are as follows.

* A packet for this node that arrives while an access is held, including the
  whole wait of up to 64 cycles, is ignored.
* A forwarded packet that is already passing through is finished before a
  response starts. With byte 0 of a response on ``ring_out`` in cycle R, a
  run whose first byte is on ``ring_in`` in cycles R - 2 to R + 8 is
  discarded whole, whatever its node. A forwarded run that started earlier is
  passing, and a run that starts at R + 9 or later is forwarded or executed.
* An access to a domain in reset, or pending when that domain enters reset, is
  answered with an error. An access sent within 2 us after a domain's reset
  pin rises may be answered with an error or executed; later ones are
  executed, unless the domain's clock has stopped since.
* A reset of an outstanding domain, which must be made with its clock running
  (Pushkar-TDB Block Specification, section 7), clears its flag as soon as the
  node sees the domain in reset. At its release the domain takes the request
  toggle that it sees as already served, so a timed-out access that it had not
  taken before the reset is dropped and never executed.
* A ring reset in the middle of an access leaves the access done or not done,
  never done twice, and sends no response. It also clears both outstanding
  flags and the held requests. A timed-out access is then done at most once,
  provided that the domain's clock runs throughout the ring reset. If the
  domain's clock is stopped during a ring reset, the domain does not see it,
  and the outcome of later accesses to that domain is not defined until that
  domain has been reset with its clock running (Pushkar-TDB Integration Notes,
  section 4).
* A read or write of an address that is not in the map, a write to a
  read-only register, or a write to the active page of a steering table is
  answered with an error and changes nothing. Within the domains' ranges this
  is decided by the domain, so such an access to an outstanding domain is
  answered with a time-out.

Release 1.0's ring node had no time-out, so a pending access waited without
limit while its domain's clock was stopped, and every later packet for this
node was ignored.

5.3 Register Map
----------------

The core registers are given in the following table. Read-only bits not listed
read as 0, and writes to unlisted bits are ignored.

=======  ==================  ======  ========  ==========================================================
Address  Name                Access  Reset     Fields
=======  ==================  ======  ========  ==========================================================
0x0000   SWATH_CMD           W       0         bit 0 start A, bit 1 start B, bit 2 stop A, bit 3 stop B;
                                               reads as 0
0x0001   SWATH_STATUS        R       0         bit 0 A enabled, 1 B enabled, 2 A active page, 3 B active
                                               page, 4 A start pending, 5 B start pending, 6 A stop
                                               pending, 7 B stop pending, 8 frame running, 9 rx running,
                                               10 window full
0x0002   NCO_INC_A           RW      0         15:0 swath A NCO increment, 1/65536 turn a sample
0x0003   NCO_INC_B           RW      0         15:0 swath B NCO increment
0x0004   LP_SHIFT            RW      0x33      2:0 swath A shift K, 6:4 swath B shift K
0x0005   SLOT_LEN            RW      1175      15:0 slot length in core cycles; below 4 acts as 4
0x0010   FRAMES_FORMED       R       0         15:0 frames started, modulo 2^16
0x0011   SNAPSHOTS_SKIPPED   R       0         15:0 snapshot events that started no frame, modulo 2^16
0x0012   PINGS_BOOKED        R       0         15:0 requests booked, modulo 2^16
0x0013   PINGS_DROPPED       R       0         15:0 requests dropped, modulo 2^16
0x0014   LAST_SNAPSHOT       R       0         5:0 snapshot count (m + 1 modulo 64) of the last frame
=======  ==================  ======  ========  ==========================================================

The rx registers are given in the following table.

=============  ==============  ======  ========  =============================================
Address        Name            Access  Reset     Fields
=============  ==============  ======  ========  =============================================
0x1000-0x103F  SHADING[s]      RW      0x8000    15:0 shading coefficient of stave s
0x1040         STAVE_STATUS    R       0         5:0 snapshot count, 6 window full, 7 armed:
                                                 the writer has seen the frame-running level
                                                 low since the rx reset, and takes a
                                                 ``stave_first``; cleared only by the rx reset
0x1041         STAVES_DROPPED  R       0         15:0 staves dropped, modulo 2^16
=============  ==============  ======  ========  =============================================

The steering tables are given in the following table.

=============  ================  ======  ===================================================
Address        Name              Access  Fields
=============  ================  ======  ===================================================
0x2000-0x20FF  TABLE_A[p*128+b]  RW      47:0 swath A, page p, beam b (0 to 127); writable on
                                         the idle page only
0x3000-0x30FF  TABLE_B[p*128+b]  RW      the same for swath B
=============  ================  ======  ===================================================

5.4 Swath Commands
------------------

A start or stop command is pending until the next frame starts, and takes
effect then. A later command for the same swath replaces a pending one, and a
write that sets both the start and the stop bit of one swath counts as a
stop. When the pending commands would leave no swath enabled, no frame starts,
every snapshot is skipped and the commands stay pending, so SWATH_STATUS shows
such a swath as enabled with a stop pending until a start of either swath lets
a frame start. At a
start the swath is enabled, its idle page becomes active, its NCO phase is set
to 0 and its first frame writes the filter state plainly. At a stop the swath
is disabled. A frame starts only with at least one swath enabled after the
pending commands, so a start after a core reset is always taken by the first
admitted frame.

Register writes take effect in the core cycle after the access. A change of
NCO_INC takes effect at the next snapshot event. A change of LP_SHIFT in the
middle of a frame applies from one of the beams that follow it. The host
therefore changes them between frames or together with a swath start.

5.5 Slot Length
---------------

SLOT_LEN counts core cycles, so a slot lasts SLOT_LEN core clock periods.
The reset value of 1,175 was chosen for 10.0 us at 117.5 MHz and is kept in
release 1.4, so at 130 MHz the firmware writes 1,300 for a slot of 10.0 us.
The slot lengths at the two core clock frequencies are given in the
following table.

=================  ======  =====================  ====================
SLOT_LEN           Value   117.5 MHz (8.510 ns)   130 MHz (7.692 ns)
=================  ======  =====================  ====================
Reset value        1,175   10.0 us                9.04 us
Firmware, 130 MHz  1,300   11.06 us               10.0 us
Largest, 16 bits   65,535  557.7 us               504.1 us
=================  ======  =====================  ====================

6 Resources Shared Inside the Block
===================================

Where requests can meet on one resource inside the block, the outcome is as
follows.

=============================  ===================================================================
Resource                       Outcome
=============================  ===================================================================
Stave bank, port A and port B  Never one address in one cycle. The writer writes slot n mod 32 of
                               snapshot n, and its store limit keeps it out of the slots that a
                               running frame reads (Pushkar-TDB Block Specification, section
                               3.2). After an rx reset the writer waits for the running frame to
                               end.
Steering table port            Lane reads take the port. A ring access waits for the next cycle
                               without a lane read, at most 4 cycles (one for each lane).
Filter state port              One read and one write per beam sample, in fixed pipeline slots that
                               never coincide.
Beam FIFO                      A word is written once, and is readable from the next cycle; the
                               read side never passes the write side.
Ring node                      One access at a time, with a held request for each domain
                               (section 5.2).
Occupancy vectors              One request at a time; no booking in a tick cycle (section 4).
Shading coefficient            A SHADING[s] write that lands while stave s is taken scales that
                               stave with the old or the new coefficient, never a mix.
=============================  ===================================================================
