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
