--- a/rtl/transmit_scheduler.sv
+++ b/rtl/transmit_scheduler.sv
@@ -7,10 +7,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        ping_valid,
-  // Bits 31:23 of a request are reserved and not read.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] ping_data,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [15:0] slot_len,
   input  logic        scan_en,
   output logic        ping_ready,
@@ -62,6 +59,7 @@
   logic [5:0] intake_start;
   logic [5:0] intake_length;
   logic       accept;
+  logic       reserved;
   logic       move;
   logic       held;
   logic       stage_three;
@@ -72,6 +70,10 @@
   assign accept = ping_valid & ping_ready;
   assign move = intake_full & ~held & ~tick;
 
+  // A request with a reserved bit set loads an empty pulse, which the test
+  // step drops and counts as it does a request of length 0.
+  assign reserved = |ping_data[31:23];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       intake_full <= 1'b0;
@@ -92,7 +94,7 @@
       intake_pref <= ping_data[2:0];
       intake_mask <= ping_data[10:3];
       intake_start <= ping_data[16:11];
-      intake_length <= ping_data[22:17];
+      intake_length <= reserved ? 6'd0 : ping_data[22:17];
     end
   end
 
