..
   ==========================================================================
   design_review.rst
   Faults found in the plan and how each is covered
   ==========================================================================

===================
Design Review Table
===================

1 Method
========

The plan was reviewed before design work by passes that were given only the
requirements and the plan. Each pass worked concrete cases through the plan
and recomputed its budgets, and reported only faults that it could show with a
failing case. A later pass over the plan added the cases R1 to R4. The
following table lists every fault, its severity, the fix taken into the
specification, and the test or run that covers it. The test names are the
testbench runs (``test=NAME``) and the flow's reports.

2 Findings
==========

The findings are given in the following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
O1    Bank rotation by core cycle sends lane 0's first swath B    serious   Frame-relative stave counter that holds in the guard; a     Bank assertions in the lanes; beam values after
      stave to bank 3 after the 5-cycle guard                               lane reads the bank of its stave                            the guard in test=workload; make lanes-check
O2    A pulse booked into slot 0 is cut short or never fires      serious   Slot 0 is never booked; a held pulse shifts at each tick    test=scheduler: start slot 0, stage III across
                                                                            and is dropped before it reaches slot 0                     a tick
O3    The first 28 frames read unwritten slots and filter state   serious   Frames only with a full window; first filter update of a    test=resets: first beam after snapshot 29;
                                                                            swath is a plain write                                      four-state run with no unknown output
O4    A stage III pulse lands right behind the one it hit         minor     Test with the pulse widened by one slot at each end         test=scheduler: stage III behind a booking
O5    A steering reload over the ring mixes old and new words     serious   Two pages per table; the ring writes the idle page; a       test=workload: reload in mid-traffic; error on
                                                                            swath start swaps them                                      an active-page write
O6    Early clocks on the 256x48 SRAMs only add hold paths        minor     Only the bank read clocks are candidate offset groups       Skew schedule lists each group with its paths
L1    Guard started by lane 0 mixes the last beams of swath A     serious   Every read and sum carries its swath and beam; guard from   test=workload: both swaths at different
      into swath B's carrier and state                                      the last lane's last read                                   offsets, every beam checked
L2    An rx reset clears the Gray count mid-word and lets a       serious   Rx in-reset level one stage ahead of the count; no frame    test=rx_resets: rx reset in mid-frame and in each
      frame start over half-written slots                                   starts while rx is in reset                                 phase of a count transfer
L3    A reset on one side of the register handshake repeats or    serious   In-reset levels ahead of toggles; error while the far side  test=ring_resets: each reset in every phase of
      hangs an access                                                       is in reset; toggles reloaded on release                    an access into each domain
L4    Beam back-pressure stalls a frame while the writer          serious   A frame starts only with room for all its words; else the   test=backpressure: beam_ready low for five
      refills the slots it reads                                            snapshot is skipped and counted                             sample periods
L5    An empty alternative mask still retried the preferred       minor     The mask lists alternatives; the preferred sector is        test=scheduler: empty mask
      sector in an undefined way                                            always allowed
L6    The FIFO word has no room for beam_first; frames are 256    minor     Two-entry queue of frame lengths beside the FIFO            test=swaths: beam_first on every frame across
      or 128 words                                                                                                                      start and stop
B1    Ring budget of 50 ns cannot be met in the 40 ns shift       serious   Functional budgets in func; in shift the same share of      Sign-off timing in the shift mode
      period                                                                the period
B2    LANES chosen on the synthesized count misses about 3,200    minor     Count plus placement additions decides LANES                First synthesis record in runs/
      cells that placement adds
B3    Longest crossbar run is about 2.6 mm, not 1.5 mm            minor     Length and repeaters in the plan                            Placed timing of the crossbar paths
R1    A skipped snapshot leaves the mixer at the wrong phase for  serious   Each swath's NCO advances at every snapshot event,          test=backpressure: beam phase before and after
      the rest of the ping                                                  formed or skipped; a frame latches its phase                a skip
R2    After a core reset, frames start with stale steering and    serious   Both swaths disabled by a core reset; no frame until a      test=resets: core reset with the window full
      filter state                                                          swath start takes effect                                    and no start
R3    An rx reset lets the writer overwrite samples that a        serious   After an rx reset the writer waits for the core's           test=rx_resets: rx reset early in a frame, every
      running frame still reads                                             frame-running level to fall                                 beam of that frame checked
R4    A 6-bit count cannot tell the core that the window is full  serious   Window-full level from the writer through its own           test=resets: core reset after 69 snapshots,
      after a core reset                                                    synchronizer                                                frames resume at once
====  ==========================================================  ========  ==========================================================  ==============================================

The budget pass also estimated the stage III retry at 7.2 to 9 ns against
8.26 ns. It is not one of the one-cycle loops, so a retry takes a shift step
and a test step (Pushkar-TDB Block Specification, section 4.3).

3 Review of the Signed-off Block
================================

The constraints, flow scripts, layout picture and run records of run R3 were
read again for faults of the implementation, without a new flow run. The
findings, the fix taken for each and the run that shows it are given in the
following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
F1    The floorplan sized the die from the netlist on every run,  minor     Die and core stand as numbers in the flow settings; the     make check-floorplan(-catches): die and core
      so any later netlist would move the die, pins and feed                floorplan check fails on any other outline                  against the frozen outline; goal die_area_um2
      points
F2    Repair read only the functional constraints, so shift hold  minor     Both modes at both corners in every repair from the clock   Sign-off hold in both modes, release run R6
      at the fast corner (+0.030 ns) was met by chance and by               tree on; the scan_in delay cells dropped, their port
      hand-placed delay cells                                               buffers kept
F3    Data slews reached 2.522 ns against the library's 2.507 ns  minor     Design limit of 1.25 ns on data pins in both SDC files,     Sign-off electrical check, release run R6
      before the repair margins were raised                                 derived in the constraints; weak drivers on long wires
                                                                            sized or buffered
F4    The rx chain held 1,207 flops against about 525 on each     minor     Five core chains, two rx chains and one ring chain          make scan-shift(-catches) with chain lengths,
      core chain, so one chain set the shift time                                                                                       release run R6
F5    The specification predicted about 33,600 placed cells,      minor     Planned size corrected from the measured figures, by        Specification, section 10
      and run R2 placed 38,364                                              class of cell that the flow adds
F6    The clean sign-off record mixed the bad-input runs' FAIL    minor     Each excerpt labelled by the run that printed it            Record of run R3
      lines into the verdict without labels
====  ==========================================================  ========  ==========================================================  ==============================================

4 Review of Release 1.0
=======================

The constraints, flow and hand-off scripts, integration notes, run records
and layout picture of release 1.0 (run R6) were read again, and ``make
signoff`` was run once from a clean checkout to compare with the README. The
findings are given in the following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
G1    The hand-off SDC files sourced the sign-off command's SDC   major     make handoff writes stand-alone SDC files with the budgets  make check-handoff-sdc(-catches): passes on
      helper, so a chip team without it could not read them                 resolved                                                    1.0 and on 1.1 (runs R8 and R9), every port
                                                                                                                                        within 1 ps
G2    The model check widened a port's tolerance by the measured  minor     The timer term is capped at a value derived in the          make check-models-catches, a gap over the cap
      difference between the two timers, without a cap, so a                integration notes, and a port over the cap fails
      0.5 ns disagreement would pass a view 0.5 ns off
G3    The block carries no spare cells, so no metal-only fix is   minor     Closed by release 1.2: a group of spare gates in every      Runs R12 and R13 (1.2)
      possible after tape-out                                               tile with rows, inputs tied low and outputs open (Block
                                                                            Specification, section 13)
G4    Repair added 4,761 rebuffers (12% of the placed cells) to   minor     Closed by release 1.2: global placement's timing-driven     Runs E1 and R12 (1.2)
      a block that ends at +0.80 ns setup, and the cause is not             mode added them under ideal clocks and kept them. The
      recorded                                                              placer now keeps no buffers of its own; the placement
                                                                            repair then buffers the nets over the fan-out limit
                                                                            itself, so most were needed (5,375 repair cells in R12
                                                                            against 5,548; Block Specification, section 10)
====  ==========================================================  ========  ==========================================================  ==============================================

5 Review of Change 1.1
======================

The ring access time-out of release 1.1 (Pushkar-TDB Block Specification,
section 5) was given with the requirements and the released ring documents
and RTL to one review pass that hunted failures in ordinary operation, at
limits, errors and mode changes, and against the budgets. The findings are
given in the following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
E1    The time-out and a late acknowledge in one ring cycle: the  major     An acknowledge seen in the expiry cycle wins; the access    test=ring_timeout: acknowledge in wait cycle
      flag is set while the acknowledge edge is consumed, so the            completes and the flag is not set                           64
      domain stays outstanding for good
E2    A far clock stopped within its first cycles after reset     major     Each clock runs at least four of its own cycles after its   Block Specification, section 7; integration
      release absorbs the request toggle unarmed, so the access             reset releases                                              notes, section 4; test=ring_timeout: a stop
      never runs and the flag never clears (1.0 hangs too)                                                                              at the fourth cycle
E3    Bit 5 as the time-out flag collides with an echoed invalid  minor     Response command = bit 7, bit 6 error, bit 5 time-out,      test=ring_timeout: command 0x21 answered 0xC1
      command (0x21 answered 0xE1)                                          bits 4:0 from the request
E4    "Within 120 ps of schedule" named no schedule for           minor     Ring mean within the project's schedule check (2.7 ns, 120  make clock-schedule and sign-off shift hold on
      ring_clk, while the new held registers launch into core               ps) and ring skew within 1.0's. The new flops get a         the ECO layout, run R8; the spread is open
      and rx registers timed for hold in the shift mode                     ring_clk subtree of their own. The mean is met (2.765 ns)   (tb/pending)
                                                                            and the spread is not (46 ps against 15 ps)
E5    Held registers loaded on the toggle's edge lose the one     minor     The held registers load one ring cycle before the toggle    Sign-off crossings and constrained checks of
      cycle lead that the packet register gives the held data               changes                                                     the ECO
      in 1.0
====  ==========================================================  ========  ==========================================================  ==============================================

6 Review of Release 1.2 Plan and Release 1.1
============================================

The plan's section on release 1.2 was given, with the requirements, the
locked limits and the landed documents, to one review pass. Release 1.1 was
reviewed again from its landed flow and records, without a flow run. The
findings are given in the following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
H1    The area goal sat at break-even. The derivation removed     major     Tiles of 150 um, groups of gates only (about 82 um2 before  Sign-off goal cell_area_um2: 587,978 um2 in
      every tie cell, although the fan-out limit of 8 keeps                 their ties), ties counted at the fan-out limit and spare    run R15, met. The rebuffers were fan-out
      about 220 for the macros and about 175 for the spares, and            ties with their groups, power recovery counted. About       buffering that the limit needs, and the goal
      200 um tiles with rows hold only about 66 groups, under 1%            584,800 um2 expected against the 590,000 um2 goal (Block    was met once the repairs gave spare setup
      of the area without a flop: 616,506 - 10,077 - 25,913 +               Specification, section 14.1)                                slack to area (runs E8 and R15)
      9,580 = 590,096 um2 with the planned mix
H2    A spare flop fails full scan whichever cell is used. A      major     No spare flops, and the limit is written (Block             Scan checks and shift simulation on the 1.2
      plain flop fails the floorplan check's scan-flop item, a              Specification, section 13, and integration notes, section   layout
      scan flop off every chain fails the chain, trace and shift            9)
      checks (4,630 of 4,696 flops stitched), and a tied clock
      adds an unclocked register
H3    The power goal could be met by changing the power settings  major     Power measured as in 1.1 (test=workload, whole run,         Sign-off power check on 1.1 (run W1) and on
      of the project's own configuration. The slow corner alone             functional mode, typical corner), with 1.1's figures        1.2
      gives (1.08/1.20)^2 = 0.81 of the dynamic power, more than            measured first under those settings. The goal is a formula
      the goal asks                                                         of 1.1's power_mw and macro_power_mw (Block Specification,
                                                                            section 14.2)
H4    The twelve runs lived in the ECO's design description,      major     The fold moves the twelve runs into design.json, and the    Bench check with twelve runs (CI)
      which no lock holds, so a fold that applied only the two              README says that the release commits, rebuilt, fail only
      patches would pass the lock, design and bench checks                  the lock check
      without the two ring_timeout runs. The release commits
      fail the lock check once the bench is locked
H5    Downsizing checks slack but not slew or the extraction      major     25% slew and load margins, a setup guard band at least the  Sign-off electrical and slack checks in both
      gap. The crossbar drivers that repair once sized up for               extraction gap, hold buffers, delay cells, clock cells and  modes at both corners on 1.2
      1.37 ns slews have slack to spare and would be shrunk                 crossbar repeaters left out, slew and load repair after
      back, sign-off reads about 12% more wire capacitance than             it, judged on sign-off's extraction (Block Specification,
      repair, and a hold buffer swapped for a smaller cell loses            section 14.2)
      its delay at the fast corner (+0.076 ns)
J1    Release 1.1's finding E4 held the ECO to a ring skew        minor     1.1 keeps its listed miss. A new layout is held to every    Skew schedule check on the 1.2 layout
      within 1.0's, which the ECO's own incremental routing                 ring arrival within 120 ps of 2.7 ns (Block Specification,
      disturbed on 1.0's frozen branches. So 1.1 stays listed at            section 12)
      46 ps after four layouts, while every ring arrival lies
      within 120 ps of 2.7 ns and shift hold is met
J2    The ECO script of 1.1 was 1,377 lines with 38 procedures,   minor     Both left the head with 1.1's ECO flow when the time-out    None needed for 1.2; the next ECO
      a netlist comparison written inside the layout script, and            was folded into the RTL. A later ECO is a short script of
      a frozen except list that named about 200 repair cells by             tool commands on spare cells, with an except list by
      instance number                                                       prefix
====  ==========================================================  ========  ==========================================================  ==============================================

7 Review of Release 1.2 and the Release 1.3 Plan
================================================

Release 1.2 was reviewed from its landed README, run records, sign-off
configuration, pending list, spare-cell script, integration notes and
layout picture, without a flow run. The plan of release 1.3, the reserved
request bits as a metal-only ECO, was given with the requirements and the
whole plan to one review pass that hunted failures in carrying out and
signing off the change. Each finding was checked against the sign-off
command's notes and the landed specification and RTL. The findings are
given in the following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
K1    The mutant check leaves two lane sequencer mutants, and     minor     A test that kills each, or a formal proof on a miter of     make mutant-proofs: both proved from reset by
      the comment beside the extra bench argues that neither                the mutated RTL against the original from reset that no     k-induction on the sequencer with all readers of
      changes a port, but no test or proof shows it                         block port differs, cited beside its reason                 the changed signal; make mutant-proofs-catches:
                                                                                                                                        both miters fail on mutant 33, which the bench
                                                                                                                                        catches
K2    The clock tree was aimed at 220 ps leaves for power, and    minor     None for 1.3, whose clock tree is frozen. A later full      Sign-off electrical check of 1.3 (run R18):
      the worst clock pin slew is 141 ps at the typical corner              layout must restore the margin                              141 ps. Release 1.4's tree, aimed at 190 ps
      against the limit of 150 ps                                                                                                       leaves, reads 117 ps at the typical corner
                                                                                                                                        against its goal of 130 ps (run R22). Closed
K3    The ECO runs a patched bench while the lock holds 1.1's,    minor     The lock compares each locked file with the copy at the     Lock check on both configurations (runs R18
      so the lock check was expected to fail on the copy or,                same path, so tb/ stays 1.1's and the patched copy in the   and R19); the patch's six hunks are the request
      with the patched bench locked, on 1.2. The residual fault             build folder is not compared. The patch may change only     builder (two), the model's intake (one), the
      is that the patched bench lies outside the lock                       the request builder, the model's intake and the run list,   run dispatch (two) and the added test (one)
                                                                            and removes no check
K4    The plan's scheduler rules named no drop for a length-0     minor     The plan states the rule: the test step drops N = 0 (Block  The directed cases in test=scheduler and
      request, so forcing the length to 0 might book an empty               Specification, section 4.3), and 1.2's RTL already does     test=ping_reserved: a reserved request whose
      pulse after stage III retries instead of dropping it                                                                              preferred sector is busy is dropped at once;
                                                                                                                                        fails on 1.2's RTL
K5    Every spare input is tied low, so no single spare forms an  minor     The table is written in the spare cells' own functions: a   The spare table (runs/reserved_eco_spares.txt)
      OR2, and a patch table written as an OR tree and AND gates            NOR2 and NAND2 tree for the OR, a MUX2 with an input left   and the new paths' slack on sign-off's
      stops at its first OR2                                                tied low for each AND with an inverted input, a NAND2 and   extraction in run R18
                                                                            inverter pair for each cleared bit
====  ==========================================================  ========  ==========================================================  ==============================================


8 Review of Release 1.3 and the Release 1.4 Plan
================================================

Release 1.3 was reviewed from its landed README, ECO record, patch table,
RTL and bench patches, spare table, sign-off configurations and the picture
of the east end, without a flow run. The plan of release 1.4, a speed grade
with the core clock at 130 MHz (7.692 ns), was given with the requirements,
the whole plan and the locked limits to one review pass, and the testbench
was run at 7.692 ns on a copy of the project, with and without 1.3's
patches. The findings on release 1.3 and on the testbench are given in the
following table. Those on the speed grade's constraints, clock tree and
layout are given in section 9.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
M1    The stricter antenna deck and the kit's density rules ran   minor     Both run once on the next layout's GDS, and the result is   Run once by hand on 1.4's GDS (run R22's
      on 1.2's GDS only, and 1.3 routed 64 nets again                       recorded                                                    layout): the stricter antenna deck found no
                                                                                                                                        violation; the density rules fail only every
                                                                                                                                        minimum density, because the block carries no
                                                                                                                                        fill. Closed
M2    The spare types' masters are written three times and the    minor     One list of spare types and one tile rule serve the spare   flow/spare_rules.tcl, read by the placement
      spare tile rule twice                                                 placement, the floorplan check and any metal-only ECO       hook and the floorplan check, whose bad cases
                                                                            script kept at the head                                     fail on 1.4 (run R22); no metal-only script
                                                                                                                                        stays at the head. Closed
M3    The nine reserved pins' buffers are spare BUF4s beside the  minor     None for 1.3, whose cells are frozen. A new layout buffers  Every port buffer moved to the row nearest its
      intake, about 0.6 mm from the pins, so each pin presents              every pin beside the pin                                    pin and fixed before the clock tree step: each
      that wire to the chip, and the worst setup path of 1.3                                                                            of the 150 signal ports drives or is driven by
      (+0.285 ns) starts at ping_data[23]                                                                                               one buffer within 35 um of its pin but
                                                                                                                                        scan_en's (143 um), the electrical check
                                                                                                                                        passes, and ping_data[23] reads 15.0 fF in the
                                                                                                                                        slow Liberty view against 1.3's 68.8 fF (run
                                                                                                                                        R22). Closed
N6    At 7.692 ns the bench fails test=scheduler and              major     Stimulus that must land in a window of another clock is     The twelve runs at 8.51 and 7.692 ns, tb/ on
      test=scheduler,seed=2, with or without 1.3's patches                  timed from the clock periods, so the bench runs at any      rtl/ and the patched bench on the patched RTL
      (SLOT_LEN window not inside one slot), because its                    core period from 7.0 to 9.0 ns, with no check removed,      (run B2), and make bench-period-sweep from 7.0
      SLOT_LEN write starts 100 core cycles before a tick, a                widened or made to depend on the period                     to 9.0 ns. CI runs the patched bench at 7.692
      lead that suits 8.51 ns only                                                                                                      ns
====  ==========================================================  ========  ==========================================================  ==============================================


9 Review of the Release 1.4 Plan and the Bench at Other Periods
===============================================================

The plan of release 1.4 was given with the requirements, the whole plan and
the locked limits to one review pass, which read the landed documents,
constraints, RTL and run records for figures. Its finding on the testbench,
N6, is given in section 8. The testbench that runs at core periods from 7.0
to 9.0 ns (runs B1, B2, R20 and R21) was then read from its diff and its
record, and its locked copy was tried on a copy of the project with 1.3's RTL
change applied. No check was removed or widened. The findings of both passes
are given in the following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
N1    The plan kept every target of 1.2, and the goals of 1.2     major     The targets of 1.4 replace 1.2's area, power and cell       Sign-off goals of 1.4 in run R22, the
      (590,000 um2, 16.476 mW) fail 1.4's own estimates (about              count, and 1.2's goals stay with releases 1.2 and 1.3 at    release's make signoff
      605,600 um2 and 16.94 mW). The power estimate also left               their commits. The power target is 17.2 mW with the slew
      out the lower slew aim (about 0.10 mW)                                aim counted. The claim at 117.5 MHz covers timing and
                                                                            function only (Block Specification, section 16)
N2    The bank read offset group had no form that this tree has   major     The bank reads are timed first on 1.3's layout at 7.692 ns  The skew schedule check, with the group
      built. Trial E5 of 1.2 gave the top buffer 14 loads                   (+0.050 ns, run T1). The group is a branch of its own, a    scheduled 0.2 ns early as its bad case, and
      against 8, and its second form delayed the whole core tree            tap buffer on the end of the core root delay chain with     the sign-off electrical check on 1.4 (runs L1
      by up to 1 ns. The plan started from 1.0's slack (-0.02               delay buffers ahead of it and one leaf buffer per bank,     to L15 and R22): every B_CLK arrival within 28
      ns), where 1.2's layout gives about +0.05 ns at 7.692 ns              scheduled at 2.200 ns (0.5 ns early), and the core mean is  ps of 2.200 ns, bank reads +0.278 ns
                                                                            read again after the tap (Block Specification, section
                                                                            12.2)
N3    SLOT_LEN counts core cycles, so at 130 MHz the reset value  major     The interface specification (section 5.5) and the           test=scheduler and test=scheduler,seed=2 at
      of 1,175 gives slots of 9.04 us instead of 10.0 us, and               integration notes (section 4) give the slot in core         7.692 ns, which judge the ticks in core cycles
      the longest slot falls from 557.7 us to 504.1 us. The                 periods and firmware's value for 10 us at 130 MHz. The
      drop-in claim said nothing of it                                      reset value stays
N4    Nothing held the clock insertion that the chip balances     minor     Each root delay chain is a stated list of cells, mostly     The insertion items of the skew schedule
      against. A new tree with a tap and a lower slew aim can               delay cells so that the fast mean follows, chosen from      check, with the core tree delayed by about 150
      move the core mean (runs R12 to R15 moved it 34 ps) and               sign-off's means, and each clock's mean must stay within    ps as its bad case, and the sign-off goals on
      deliver outputs late to a chip closed on 1.3's figures                50 ps of 1.3's at the slow and fast corners (Block          the clock_arrival figures (runs L15 and R22:
                                                                            Specification, section 12.1)                                every mean within 23 ps)
N5    Two of the places where the plan allowed a register stage   minor     A fifth return stage brings a sine index stage with it,     The locked bench, which compares every beam
      are not free. A fifth crossbar return stage alone pairs a             and GUARD and DRAIN are derived again from the round trip.  word
      sample with the next stave's phase, and a filter stage                A filter stage goes before the state read or after its
      between the state read and write meets the next entry's               write. None was needed, and no RTL stage was added beyond
      read                                                                  the fold: the first placement (run P2) showed every path
                                                                            class but the bank read with positive slack, and the bank
                                                                            read is met by the offset group
P1    The model takes a snapshot event as seen by the core        minor     None before the lock, because a narrower window can only    The twelve locked runs at 7.692 ns in CI and
      within EVENT_LATENCY = 24 core cycles, while the design               fail a correct design and no locked run fails on it. A      in make signoff
      takes two rx cycles and four to five core cycles, 24.3 to             locked run that fails on it is listed in tb/pending with
      25.3 cycles at 7.692 ns                                               its line, and the next locked bench derives the bound from
                                                                            the two periods
====  ==========================================================  ========  ==========================================================  ==============================================


10 Review of Release 1.4
========================

Release 1.4 (runs T1, P2 to P4, L1 to L15, R22 and R23) was read from its
README, run records, constraints, sign-off settings, pending list and
picture. No flow was run for the review. The findings are given in the
following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
Q1    The fast Liberty views give ping_valid a hold slack 13.5    minor     The layout tool timed two inputs of one a22oi gate that     The view check on release 1.4.1's views (run
      ps below the flat block's, against the check's tolerance              both carry ping_valid as switching together, which          R24): every port of the four views within 2.0
      of 6.6 ps at that pin, in both modes, and the cause was               shortened its early delay by 13.6 ps. The views are now     ps of the flat block, ping_valid's hold 0.190
      not found, so 1.4 is not signed off in full                           written with such inputs timed one by one, as the sign-off  ns in both. The check's bad cases still fail
                                                                            timer does. The check's run of the layout timer now reads
                                                                            the parasitics before the constraints, which took about 12
                                                                            ps off every input's tolerance. No tolerance was widened
Q2    Each root delay chain is a stated list of cells found by a  minor     Release 1.5 trims each chain after routing: the routed      Runs L16 to L18 (Block Specification, section
      search over about 22 routed layouts, because the layout               repair stage swaps delay cells between two of one           17.4): the offsets measured once on L16, and
      tool's estimates lie up to 0.1 ns from sign-off's means,              footprint until each clock's mean on the flow's own         every mean within 21 ps of 2.7 ns at sign-off
      so a new placement needs a new search                                 extraction meets the nominal plus an offset from            on L17 and L18; the skew schedule check and
                                                                            sign-off's, measured once                                   the goals on the clock arrival figures
Q3    The claim that a 1.4 part meets 1.3's timing at 117.5 MHz   minor     Release 1.4's routed layout is timed with core_clk at       make timing-period-8.510 on R24's layout:
      rests on reasoning, and no run timed 1.4's layout at                  8.510 ns in both modes at every corner on the sign-off      every slack item passed, setup +1.096 ns,
      8.510 ns                                                              command's extraction                                        hold +0.063 ns
====  ==========================================================  ========  ==========================================================  ==============================================


11 Review of the Release 1.5 Plan
=================================

The plan of release 1.5, the four-lane derivative, was given with the
requirements and the whole plan to one review pass, which hunted failures in
operation, at limits and mode changes, and against the budgets. The locked
testbench was also run on a copy of the head with the top's LANES default at
4 and ``+lanes=4`` on every run: lock, design and bench passed, all twelve
runs at 7.692 ns, with frame_cycles 4,164. The findings are given in the
following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
S1    The plan claimed every target of the mission for a part of  major     The derivative's size is its own, stated beside the         The placed-cell count on release 1.5 (run
      about 50,500 placed cells against the mission's about                 mission's with its cause (two more lanes), and the README   L18: 48,056 besides spares, bound 50,000); the
      32,000, which LANES 2 came nearest                                    does not call the size met. The ceiling is twice the        README's size row
                                                                            level's estimate, 100,000 (Block Specification, section
                                                                            17.1)
S2    With both parts at the head, the repository would hold two  major     Release 1.5 is the four-lane design at the head, and        make signoff from a clean clone of 1.5, and
      designs of one cell, two outlines and two GDS, and CI                 release 1.4 is built from its release commit, with its      the README's release table
      would carry two flows                                                 views kept in views/1.4
S3    An equivalence proof of the two-lane netlists would not     minor     Removed by S2's fix, since 1.4 is rebuilt from its own      none needed
      keep 1.4's DEF, since a generate branch renames instances             commit
      and moves placement
S4    At LANES 4 a frame fills the 256-word FIFO, so the next     minor     The interface specification gives the bound of 4,230        The workload and backpressure runs at LANES 4
      frame needs it empty, and the plan's "about 4,150 cycles"             cycles, the drain window of 470 core cycles at 117.5 MHz    (run B3), and the drain figure (run B4: 4,164
      promised the bottom detector more drain time than the                 and 970 at 130 MHz, the measured figure beside it, and the  cycles, at least 1,036 left at 7.692 ns)
      signed-off bound of 4,230 leaves                                      skip after a longer stall
====  ==========================================================  ========  ==========================================================  ==============================================


12 Faults Found in Release 1.5
==============================

Two faults of release 1.5 were found at its ports and in its views after
the release. The mended writer rule (Block Specification, section 3.2) was
then given, with the requirements, the RTL and the new specification text, to
one review pass that had no part in it. The pass worked cases through a
testbench of its own at the block's ports, which checked every bank write
against the slots of a running frame and every read against the snapshot
that it should hold, and it found the cases V1 to V4. The findings are
given in the following table.

====  ==========================================================  ========  ==========================================================  ==============================================
ID    Failing case                                                Severity  Fix                                                         Test or run
====  ==========================================================  ========  ==========================================================  ==============================================
T1    With staves back to back and every delay at 28, snapshot    serious   While the writer sees a frame for m running it stores only  test=full_rate at LANES 4 (and 2, 3 in make
      m + 4 overwrites slot m - 28 while the frame for m still              m + 1 to m + 3 and drops later snapshots whole; the window  lanes-check): fails on release 1.5's RTL, from
      reads it, and beams from word 125 on are formed partly                needs 29 stored in a row                                    word 124 of the frame for snapshot 30
      from the wrong snapshot
T2    scan_en is not buffered at its pin: 0.077 pF in the         minor     The scan port script buffers scan_en at the pin; an own     make pin-buffers on the final layout, with its
      Liberty views, where every other pin has at most 0.0072               check holds every pin to one buffer within 40 um            bad case
      pF, because port buffering passes over inputs under case
      analysis
V1    core_clk stopped mid-frame for 36 snapshot periods while    serious   Once the writer drops a snapshot it drops every later one   test=full_rate: core_clk held low for 40
      staves arrive: the 6-bit difference to the store limit                until it sees no frame running                              snapshot periods in a frame; fails without the
      wraps and the writer stores into the frame's slots again                                                                          sticky drop
V2    core_clk stopped within three core cycles after the count   serious   Firmware stops both swaths before it stops core_clk, and a  test=core_stop: the rule kept, core_clk held
      moves, with a swath enabled: at restart the synchronizer              pending stop blocks every frame start (Integration Notes,   low 0 to 6 core cycles after the count moves
      passes the old count and a frame starts for a snapshot                section 4). No RTL change
      whose slots were filled again during the stop
V3    Two one-swath frames one core cycle apart at about 203 rx   minor     A frame starts only after the running level has been low    test=frame_rest: a frame at every second event
      cycles a snapshot: the writer never sees the level low,               for 32 core cycles, so the writer sees every frame end      and no snapshot dropped; fails without the rest
      keeps the older limit and drops a snapshot that it could
      store, and 24 frames form in 180 events
V4    A dropped snapshot restarted and then stored whole still    minor     The window clears with the last stave of a snapshot that    test=window_restart: the next frame is for
      empties the window, and 28 frames are lost                            completes dropped                                           m + 4; fails with the window cleared at the
                                                                                                                                        first stave
====  ==========================================================  ========  ==========================================================  ==============================================

The pass also found the specification text of the first mend unclear in
places (a snapshot "written" where a dropped one completes unwritten, the
limit's wrap, the rule stated in three places), and those sections now give
the rule once, in the Block Specification, section 3.2.
