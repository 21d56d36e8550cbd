diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 9387608..e2dd92e 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -37,9 +37,11 @@ module ring_node (
   localparam logic [7:0] NODE_ID   = 8'h01;
   localparam logic [7:0] CMD_READ  = 8'h01;
   localparam logic [7:0] CMD_WRITE = 8'h02;
+  localparam int         TIMEOUT   = 64;
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     IDLE,
+    ISSUE,
     WAIT_ACK,
     CONFIRM,
     RESPOND
@@ -70,13 +72,27 @@ module ring_node (
   logic        region_core;
   logic        region_rx;
   logic        target_running;
+  logic        target_outstanding;
   logic        local_error;
+  logic        decode;
+  logic        send_core;
+  logic        send_rx;
+
+  logic [13:0] core_held_addr;
+  logic        core_held_write;
+  logic [47:0] core_held_wdata;
+  logic [11:0] rx_held_addr;
+  logic        rx_held_write;
+  logic [15:0] rx_held_wdata;
 
   logic        target_rx;
   logic        is_read;
   logic        response_error;
+  logic        response_timeout;
   logic [47:0] read_data;
   logic [1:0]  confirm_count;
+  logic [5:0]  access_timer;
+  logic        expired;
 
   logic        core_ack_sync;
   logic        core_ack_last;
@@ -84,8 +100,12 @@ module ring_node (
   logic        rx_ack_sync;
   logic        rx_ack_last;
   logic        rx_seen_running;
+  logic        core_ack_event;
+  logic        rx_ack_event;
   logic        ack_event;
   logic        far_running;
+  logic        core_outstanding;
+  logic        rx_outstanding;
 
   logic        tx_start;
   logic        tx_busy;
@@ -181,14 +201,49 @@ module ring_node (
   assign region_rx   = (address[15:12] == 4'h1);
   assign region_core = (address[15:14] == 2'b00) & ~region_rx;
 
-  assign target_running = region_rx ? rx_seen_running : core_seen_running;
-  assign local_error    = ~command_ok | ~(region_core | region_rx) | ~target_running;
+  assign target_running     = region_rx ? rx_seen_running : core_seen_running;
+  assign target_outstanding = region_rx ? rx_outstanding : core_outstanding;
+  assign local_error        = ~command_ok | ~(region_core | region_rx) | ~target_running;
+
+  assign decode    = (state == IDLE) & execute;
+  assign send_core = decode & ~local_error & ~target_outstanding & ~region_rx;
+  assign send_rx   = decode & ~local_error & ~target_outstanding & region_rx;
+
+  // Held requests
+  // Each domain keeps its own request until the next one is sent to it,
+  // because a timed-out request can still be taken when its clock runs again.
+  // The fields load in the decode cycle, one cycle ahead of the toggle, so
+  // they are stable when the far side sees it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_held_addr  <= 14'd0;
+      core_held_write <= 1'b0;
+      core_held_wdata <= 48'd0;
+    end else if (send_core) begin
+      core_held_addr  <= address[13:0];
+      core_held_write <= (command == CMD_WRITE);
+      core_held_wdata <= data;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rx_held_addr  <= 12'd0;
+      rx_held_write <= 1'b0;
+      rx_held_wdata <= 16'd0;
+    end else if (send_rx) begin
+      rx_held_addr  <= address[11:0];
+      rx_held_write <= (command == CMD_WRITE);
+      rx_held_wdata <= data[15:0];
+    end
+  end
 
-  // Held request fields
-  assign core_request_addr  = address[13:0];
-  assign core_request_wdata = data;
-  assign rx_request_addr    = address[11:0];
-  assign rx_request_wdata   = data[15:0];
+  assign core_request_addr  = core_held_addr;
+  assign core_request_write = core_held_write;
+  assign core_request_wdata = core_held_wdata;
+  assign rx_request_addr    = rx_held_addr;
+  assign rx_request_write   = rx_held_write;
+  assign rx_request_wdata   = rx_held_wdata;
 
   // Acknowledge detection
   always_ff @(posedge clk or negedge rst_n) begin
@@ -201,8 +256,47 @@ module ring_node (
     end
   end
 
-  assign ack_event   = target_rx ? (rx_ack_sync ^ rx_ack_last) : (core_ack_sync ^ core_ack_last);
-  assign far_running = target_rx ? rx_seen_running : core_seen_running;
+  assign core_ack_event = core_ack_sync ^ core_ack_last;
+  assign rx_ack_event   = rx_ack_sync ^ rx_ack_last;
+  assign ack_event      = target_rx ? rx_ack_event : core_ack_event;
+  assign far_running    = target_rx ? rx_seen_running : core_seen_running;
+
+  // Access timer
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_timer <= 6'd0;
+    end else if (state == ISSUE) begin
+      access_timer <= 6'd0;
+    end else if (state == WAIT_ACK) begin
+      access_timer <= access_timer + 6'd1;
+    end
+  end
+
+  // Expiry
+  // An acknowledge in the last wait cycle wins over the time-out, because a
+  // flag set while that edge is consumed would never clear again.
+  assign expired = (state == WAIT_ACK) & far_running & ~ack_event & (access_timer == 6'(TIMEOUT - 1));
+
+  // Outstanding flags
+  // A late acknowledge or a reset of the domain clears the flag, and the
+  // late acknowledge is dropped.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_outstanding <= 1'b0;
+      rx_outstanding   <= 1'b0;
+    end else begin
+      if (core_ack_event || !core_seen_running) begin
+        core_outstanding <= 1'b0;
+      end else if (expired && !target_rx) begin
+        core_outstanding <= 1'b1;
+      end
+      if (rx_ack_event || !rx_seen_running) begin
+        rx_outstanding <= 1'b0;
+      end else if (expired && target_rx) begin
+        rx_outstanding <= 1'b1;
+      end
+    end
+  end
 
   // Access sequence
   // Held read data and status are cleared if the far domain is reset just
@@ -214,11 +308,10 @@ module ring_node (
       state               <= IDLE;
       core_request_toggle <= 1'b0;
       rx_request_toggle   <= 1'b0;
-      core_request_write  <= 1'b0;
-      rx_request_write    <= 1'b0;
       target_rx           <= 1'b0;
       is_read             <= 1'b0;
       response_error      <= 1'b0;
+      response_timeout    <= 1'b0;
       read_data           <= '0;
       confirm_count       <= 2'd0;
     end else begin
@@ -226,22 +319,25 @@ module ring_node (
         IDLE: begin
           confirm_count <= 2'd0;
           if (execute) begin
-            target_rx      <= region_rx;
-            is_read        <= (command == CMD_READ);
-            response_error <= local_error;
-            if (local_error) begin
+            target_rx        <= region_rx;
+            is_read          <= (command == CMD_READ);
+            response_error   <= local_error | target_outstanding;
+            response_timeout <= ~local_error & target_outstanding;
+            if (local_error || target_outstanding) begin
               state <= RESPOND;
-            end else if (region_rx) begin
-              state             <= WAIT_ACK;
-              rx_request_write  <= (command == CMD_WRITE);
-              rx_request_toggle <= ~rx_request_toggle;
             end else begin
-              state               <= WAIT_ACK;
-              core_request_write  <= (command == CMD_WRITE);
-              core_request_toggle <= ~core_request_toggle;
+              state <= ISSUE;
             end
           end
         end
+        ISSUE: begin
+          state <= WAIT_ACK;
+          if (target_rx) begin
+            rx_request_toggle <= ~rx_request_toggle;
+          end else begin
+            core_request_toggle <= ~core_request_toggle;
+          end
+        end
         WAIT_ACK: begin
           if (!far_running) begin
             response_error <= 1'b1;
@@ -250,6 +346,10 @@ module ring_node (
             response_error <= target_rx ? rx_ack_error : core_ack_error;
             read_data      <= target_rx ? {32'd0, rx_ack_rdata} : core_ack_rdata;
             state          <= CONFIRM;
+          end else if (expired) begin
+            response_error   <= 1'b1;
+            response_timeout <= 1'b1;
+            state            <= RESPOND;
           end
         end
         CONFIRM: begin
@@ -266,6 +366,9 @@ module ring_node (
             state <= IDLE;
           end
         end
+        default: begin
+          state <= IDLE;
+        end
       endcase
     end
   end
@@ -278,7 +381,7 @@ module ring_node (
 
   always_comb begin
     case (tx_index)
-      4'd1:    tx_byte = command | {1'b1, response_error, 6'd0};
+      4'd1:    tx_byte = {1'b1, response_error, response_timeout, command[4:0]};
       4'd2:    tx_byte = address[15:8];
       4'd3:    tx_byte = address[7:0];
       4'd4:    tx_byte = tx_data[47:40];
