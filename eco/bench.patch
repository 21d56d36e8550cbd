--- a/tb/pushkar_tdb_model.sv
+++ b/tb/pushkar_tdb_model.sv
@@ -962,7 +962,7 @@
         preferred    = int'(intake[2:0]);
         alternatives = intake[10:3];
         start        = int'(intake[16:11]);
-        length       = int'(intake[22:17]);
+        length       = (intake[31:23] != 0) ? 0 : int'(intake[22:17]);
         intake_full  = 0;
       end
 
--- a/tb/pushkar_tdb_tb.sv
+++ b/tb/pushkar_tdb_tb.sv
@@ -288,12 +288,15 @@
     word[10:3]  = alternatives;
     word[16:11] = 6'(start);
     word[22:17] = 6'(length);
+    word[31:23] = 9'h000;
     return word;
   endfunction
 
+  // One random request in twenty sets reserved bits, so it is dropped
   function automatic bit [31:0] random_ping();
-    int length;
-    int roll;
+    bit [31:0] word;
+    int        length;
+    int        roll;
     roll = random_range(0, 99);
     if (roll < 3)
       length = 0;
@@ -301,7 +304,10 @@
       length = random_range(20, 63);
     else
       length = random_range(1, ping_max_length);
-    return ping_word(random_range(0, 7), 8'(random32()), random_range(0, 63), length);
+    word = ping_word(random_range(0, 7), 8'(random32()), random_range(0, 63), length);
+    if (roll >= 95)
+      word[31:23] = 9'(random_range(1, 511));
+    return word;
   endfunction
 
   // ------------------------------------------------------------------------
@@ -2795,6 +2801,195 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // test=ping_reserved
+  // ------------------------------------------------------------------------
+
+  int reserved_accepted;
+  int booked_before;
+  int dropped_before;
+
+  always @(posedge core_clk)
+    if (ping_transfer && ping_data[31:23] != 0)
+      reserved_accepted++;
+
+  function automatic bit [31:0] reserved_word(bit [8:0] reserved, int preferred, bit [7:0] alternatives,
+                                              int start, int length);
+    bit [31:0] word;
+    word        = ping_word(preferred, alternatives, start, length);
+    word[31:23] = reserved;
+    return word;
+  endfunction
+
+  function automatic bit [8:0] random_reserved();
+    return 9'(random_range(1, 511));
+  endfunction
+
+  task automatic ping_reserved_now(input bit [8:0] reserved, input int preferred, input bit [7:0] alternatives,
+                                   input int start, input int length);
+    ping_queue.push_back(reserved_word(reserved, preferred, alternatives, start, length));
+    wait_scheduler_idle();
+  endtask
+
+  task automatic expect_counts(input int booked, input int dropped, input string why);
+    wait_scheduler_idle();
+    if (sched.booked != booked_before + booked || sched.dropped != dropped_before + dropped)
+      fail($sformatf("model check (%s): %0d booked and %0d dropped, expected %0d and %0d", why,
+                     sched.booked - booked_before, sched.dropped - dropped_before, booked, dropped));
+    booked_before  = sched.booked;
+    dropped_before = sched.dropped;
+  endtask
+
+  // Far enough from a tick that a short group of requests sees no shift
+  task automatic wait_early_in_slot();
+    while (sched.cycles_to_tick() < sched.effective_len() - 20)
+      @(negedge core_clk);
+  endtask
+
+  // The first request is taken in the cycle before a tick and waits in the
+  // intake through the tick, while the second is offered behind it. The
+  // queue is filled between a rising and a falling edge, after the model
+  // has stepped, so the offer starts at the next falling edge.
+  task automatic pings_before_tick(input bit [31:0] first, input bit [31:0] second, input string why);
+    do begin
+      @(posedge core_clk);
+      #1.0;
+    end while (!(core_active && ping_queue.size() == 0 && sched.ready() && !sched.held &&
+                 sched.cycles_to_tick() == 1));
+    ping_queue.push_back(first);
+    ping_queue.push_back(second);
+    repeat (2) begin
+      @(posedge core_clk);
+      #1.0;
+    end
+    if (!(sched.intake_full && sched.intake == first && sched.counter == 0))
+      fail($sformatf("bench: request not held in the intake across a tick (%s)", why));
+    wait_scheduler_idle();
+  endtask
+
+  task automatic run_ping_reserved();
+    power_on();
+    reserved_requests();
+  endtask
+
+  // Also run at the end of test=scheduler, whose last ticks leave every
+  // vector empty
+  task automatic reserved_requests();
+    int accepted;
+    int burst_reserved;
+    int stage_three;
+    set_slot_len(250);
+    booked_before  = sched.booked;
+    dropped_before = sched.dropped;
+    reserved_accepted = 0;
+
+    // plain request as in release 1.2
+    ping_now(1, 8'h00, 4, 3);
+    expect_counts(1, 0, "plain request");
+
+    // A plain request for the same sector and slots follows each dropped
+    // one. It books at once only if the first was dropped, so a wrong
+    // booking shows at ping_ready within a few cycles.
+    for (int bit_index = 0; bit_index < 9; bit_index++) begin
+      ping_reserved_now(9'h001 << bit_index, bit_index % 8, 8'h00, 4 + 5 * bit_index, 2);
+      ping_now(bit_index % 8, 8'h00, 4 + 5 * bit_index, 2);
+      expect_counts(1, 1, $sformatf("bit %0d alone", 23 + bit_index));
+    end
+    ping_reserved_now(9'h1ff, 2, 8'hff, 50, 2);
+    ping_now(2, 8'h00, 50, 2);
+    expect_counts(1, 1, "every reserved bit");
+
+    // reserved bit and length 0
+    ping_reserved_now(random_reserved(), 3, 8'hff, 12, 0);
+    expect_counts(0, 1, "reserved bit and length 0");
+
+    // Preferred sector busy and no alternative. The request must be dropped
+    // at the test step, and a stage III retry would show as ping_ready low
+    // in a cycle where the model holds it high.
+    wait_early_in_slot();
+    ping_now(3, 8'h00, 30, 4);
+    ping_reserved_now(random_reserved(), 3, 8'h00, 30, 4);
+    expect_counts(1, 1, "reserved bit with the preferred sector busy");
+
+    // between two booked requests, back to back
+    wait_early_in_slot();
+    ping_queue.push_back(ping_word(4, 8'h00, 20, 2));
+    ping_queue.push_back(reserved_word(random_reserved(), 5, 8'h00, 20, 2));
+    ping_queue.push_back(ping_word(5, 8'h00, 20, 2));
+    expect_counts(2, 1, "between two booked requests");
+    if ((sched.vector[5] & slots(16, 25)) != slots(20, 21))
+      fail($sformatf("model check: sector 5 holds %016h, the request behind a dropped one not at slots 20 and 21",
+                     sched.vector[5]));
+
+    // Held in the intake across a tick, either way round. A plain request
+    // in the intake must keep its length while reserved bits are on the
+    // port, so the same slots are asked for again after it.
+    pings_before_tick(ping_word(6, 8'h00, 24, 2), reserved_word(random_reserved(), 6, 8'h00, 50, 2),
+                      "plain request with a reserved one behind it");
+    expect_counts(1, 1, "plain request held across a tick");
+    stage_three = sched.stage3_bookings;
+    ping_now(6, 8'h00, 24, 2);
+    if (sched.stage3_bookings != stage_three + 1)
+      fail("model check: request after the held one not booked in stage III");
+    expect_counts(1, 0, "request after the held one");
+    pings_before_tick(reserved_word(random_reserved(), 7, 8'h00, 24, 2), ping_word(7, 8'h00, 24, 2),
+                      "reserved request with a plain one behind it");
+    expect_counts(1, 1, "reserved request held across a tick");
+    ping_before_tick(1, 0, 8'h00, 54, 2);
+    ping_now(0, 8'h00, 54, 2);
+    expect_counts(2, 0, "plain request held across a tick with the port idle");
+
+    // in the scheduling register at a tick, which moves it to slot 40
+    ping_timed_request = reserved_word(random_reserved(), 1, 8'h00, 41, 2);
+    ping_timed_offset  = 2;
+    ping_timed         = 1;
+    wait_scheduler_idle();
+    ping_now(1, 8'h00, 40, 2);
+    expect_counts(1, 1, "reserved request in the scheduling register at a tick");
+
+    // random traffic
+    burst_reserved  = reserved_accepted;
+    ping_rate       = 1000;
+    ping_max_length = 8;
+    ping_auto       = 1;
+    wait_ticks(20);
+    ping_auto = 0;
+    wait_scheduler_idle();
+    burst_reserved = reserved_accepted - burst_reserved;
+    booked_before  = sched.booked;
+    dropped_before = sched.dropped;
+
+    // counters over the ring
+    check_read(REG_PINGS_BOOKED);
+    check_read(REG_PINGS_DROPPED);
+
+    // in the first core cycle after a core reset
+    accepted = ping_first_cycle_accepts;
+    assert_resets(1, 0, 0);
+    ping_queue.push_back(reserved_word(random_reserved(), 6, 8'hff, 12, 3));
+    #(RESET_MIN);
+    release_resets(1, 0, 0);
+    wait_core(4);
+    if (ping_first_cycle_accepts != accepted + 1)
+      fail("ping request in the first core cycle after reset not taken");
+    wait_scheduler_idle();
+    if (sched.booked != 0 || sched.dropped != 1)
+      fail($sformatf("model check (first cycle after a core reset): %0d booked and %0d dropped, expected 0 and 1",
+                     sched.booked, sched.dropped));
+    booked_before  = sched.booked;
+    dropped_before = sched.dropped;
+    ping_now(6, 8'h00, 12, 3);
+    expect_counts(1, 0, "plain request after the core reset");
+    #(SETTLE);
+    check_read(REG_PINGS_BOOKED);
+    check_read(REG_PINGS_DROPPED);
+
+    if (burst_reserved == 0 || reserved_accepted < burst_reserved + 17)
+      fail($sformatf("bench: reserved requests not reached (%0d in all, %0d in random traffic)",
+                     reserved_accepted, burst_reserved));
+    note($sformatf("reserved requests %0d, of them %0d in random traffic", reserved_accepted, burst_reserved));
+  endtask
+
+  // ------------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------------
 
@@ -2875,7 +3070,10 @@
                    test_name, core_period, lanes, seed));
     case (test_name)
       "workload":    run_workload();
-      "scheduler":   run_scheduler();
+      "scheduler": begin
+        run_scheduler();
+        reserved_requests();
+      end
       "resets":      run_resets();
       "rx_resets":   run_rx_resets();
       "ring_resets": run_ring_resets();
@@ -2883,6 +3081,7 @@
       "swaths":      run_swaths();
       "ring":        run_ring();
       "ring_timeout": run_ring_timeout();
+      "ping_reserved": run_ping_reserved();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
