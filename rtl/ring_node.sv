// ==========================================================================
// ring_node.sv
// Register ring node, forwarding and register access
// ==========================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring bytes
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // Core request channel
  output logic        core_request_toggle,
  output logic [13:0] core_request_addr,
  output logic        core_request_write,
  output logic [47:0] core_request_wdata,
  input  logic        core_ack_toggle,
  input  logic        core_ack_error,
  input  logic [47:0] core_ack_rdata,
  input  logic        core_running,

  // Rx request channel
  output logic        rx_request_toggle,
  output logic [11:0] rx_request_addr,
  output logic        rx_request_write,
  output logic [15:0] rx_request_wdata,
  input  logic        rx_ack_toggle,
  input  logic        rx_ack_error,
  input  logic [15:0] rx_ack_rdata,
  input  logic        rx_running
);

  localparam logic [7:0] NODE_ID   = 8'h01;
  localparam logic [7:0] CMD_READ  = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam int         TIMEOUT   = 64;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT_ACK,
    CONFIRM,
    RESPOND
  } state_t;

  state_t      state;

  logic        in_valid_q;
  logic [7:0]  in_data_q;
  logic        in_valid_last;
  logic        in_first;
  logic        run_end;
  logic        run_forward;
  logic        run_own;
  logic [3:0]  byte_count;
  logic        block_run;
  logic        first_forward;
  logic        first_own;
  logic        forward_now;
  logic        own_now;

  logic [71:0] packet;
  logic [7:0]  command;
  logic [15:0] address;
  logic [47:0] data;
  logic        execute;
  logic        command_ok;
  logic        region_core;
  logic        region_rx;
  logic        target_running;
  logic        target_outstanding;
  logic        local_error;
  logic        decode;
  logic        send_core;
  logic        send_rx;

  logic [13:0] core_held_addr;
  logic        core_held_write;
  logic [47:0] core_held_wdata;
  logic [11:0] rx_held_addr;
  logic        rx_held_write;
  logic [15:0] rx_held_wdata;

  logic        target_rx;
  logic        is_read;
  logic        response_error;
  logic        response_timeout;
  logic [47:0] read_data;
  logic [1:0]  confirm_count;
  logic [5:0]  access_timer;
  logic        expired;

  logic        core_ack_sync;
  logic        core_ack_last;
  logic        core_seen_running;
  logic        rx_ack_sync;
  logic        rx_ack_last;
  logic        rx_seen_running;
  logic        core_ack_event;
  logic        rx_ack_event;
  logic        ack_event;
  logic        far_running;
  logic        core_outstanding;
  logic        rx_outstanding;

  logic        tx_start;
  logic        tx_busy;
  logic        out_response;
  logic [3:0]  tx_index;
  logic [7:0]  tx_byte;
  logic [47:0] tx_data;

  // Synchronizers
  sync_bit #(.STAGES(3)) u_core_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack_toggle),
    .q     (core_ack_sync)
  );

  sync_bit #(.STAGES(2)) u_core_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running),
    .q     (core_seen_running)
  );

  sync_bit #(.STAGES(3)) u_rx_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_ack_toggle),
    .q     (rx_ack_sync)
  );

  sync_bit #(.STAGES(2)) u_rx_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_running),
    .q     (rx_seen_running)
  );

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q    <= 1'b0;
      in_data_q     <= 8'h00;
      in_valid_last <= 1'b0;
    end else begin
      in_valid_q    <= in_valid;
      in_data_q     <= in_data;
      in_valid_last <= in_valid_q;
    end
  end

  assign in_first = in_valid_q & ~in_valid_last;
  assign run_end  = ~in_valid_q & in_valid_last;

  // Run classification
  // A run that starts while a response is on its way out is dropped whole,
  // because the output cannot carry both.
  assign block_run     = tx_start | tx_busy | out_response;
  assign first_forward = in_first & ~block_run & (in_data_q != NODE_ID);
  assign first_own     = in_first & ~block_run & (state == IDLE) & (in_data_q == NODE_ID);
  assign forward_now   = first_forward | (in_valid_q & ~in_first & run_forward);
  assign own_now       = first_own | (in_valid_q & ~in_first & run_own);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_forward <= 1'b0;
      run_own     <= 1'b0;
      byte_count  <= 4'd0;
    end else if (in_first) begin
      run_forward <= first_forward;
      run_own     <= first_own;
      byte_count  <= 4'd1;
    end else if (in_valid_q && (byte_count != 4'd15)) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  // Packet assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
    end else if (own_now && !in_first) begin
      packet <= {packet[63:0], in_data_q};
    end
  end

  assign command = packet[71:64];
  assign address = packet[63:48];
  assign data    = packet[47:0];

  // Decode
  assign execute     = run_end & run_own & (byte_count == 4'd10);
  assign command_ok  = (command == CMD_READ) | (command == CMD_WRITE);
  assign region_rx   = (address[15:12] == 4'h1);
  assign region_core = (address[15:14] == 2'b00) & ~region_rx;

  assign target_running     = region_rx ? rx_seen_running : core_seen_running;
  assign target_outstanding = region_rx ? rx_outstanding : core_outstanding;
  assign local_error        = ~command_ok | ~(region_core | region_rx) | ~target_running;

  assign decode    = (state == IDLE) & execute;
  assign send_core = decode & ~local_error & ~target_outstanding & ~region_rx;
  assign send_rx   = decode & ~local_error & ~target_outstanding & region_rx;

  // Held requests
  // Each domain keeps its own request until the next one is sent to it,
  // because a timed-out request can still be taken when its clock runs again.
  // The fields load in the decode cycle, one cycle ahead of the toggle, so
  // they are stable when the far side sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_held_addr  <= 14'd0;
      core_held_write <= 1'b0;
      core_held_wdata <= 48'd0;
    end else if (send_core) begin
      core_held_addr  <= address[13:0];
      core_held_write <= (command == CMD_WRITE);
      core_held_wdata <= data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_held_addr  <= 12'd0;
      rx_held_write <= 1'b0;
      rx_held_wdata <= 16'd0;
    end else if (send_rx) begin
      rx_held_addr  <= address[11:0];
      rx_held_write <= (command == CMD_WRITE);
      rx_held_wdata <= data[15:0];
    end
  end

  assign core_request_addr  = core_held_addr;
  assign core_request_write = core_held_write;
  assign core_request_wdata = core_held_wdata;
  assign rx_request_addr    = rx_held_addr;
  assign rx_request_write   = rx_held_write;
  assign rx_request_wdata   = rx_held_wdata;

  // Acknowledge detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack_last <= 1'b0;
      rx_ack_last   <= 1'b0;
    end else begin
      core_ack_last <= core_ack_sync;
      rx_ack_last   <= rx_ack_sync;
    end
  end

  assign core_ack_event = core_ack_sync ^ core_ack_last;
  assign rx_ack_event   = rx_ack_sync ^ rx_ack_last;
  assign ack_event      = target_rx ? rx_ack_event : core_ack_event;
  assign far_running    = target_rx ? rx_seen_running : core_seen_running;

  // Access timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_timer <= 6'd0;
    end else if (state == ISSUE) begin
      access_timer <= 6'd0;
    end else if (state == WAIT_ACK) begin
      access_timer <= access_timer + 6'd1;
    end
  end

  // Expiry
  // An acknowledge in the last wait cycle wins over the time-out, because a
  // flag set while that edge is consumed would never clear again.
  assign expired = (state == WAIT_ACK) & far_running & ~ack_event & (access_timer == 6'(TIMEOUT - 1));

  // Outstanding flags
  // A late acknowledge or a reset of the domain clears the flag, and the
  // late acknowledge is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_outstanding <= 1'b0;
      rx_outstanding   <= 1'b0;
    end else begin
      if (core_ack_event || !core_seen_running) begin
        core_outstanding <= 1'b0;
      end else if (expired && !target_rx) begin
        core_outstanding <= 1'b1;
      end
      if (rx_ack_event || !rx_seen_running) begin
        rx_outstanding <= 1'b0;
      end else if (expired && target_rx) begin
        rx_outstanding <= 1'b1;
      end
    end
  end

  // Access sequence
  // Held read data and status are cleared if the far domain is reset just
  // before they are captured. Its running level needs up to three edges to
  // show that, so the response waits three cycles and turns into an error
  // if the far side is seen in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      core_request_toggle <= 1'b0;
      rx_request_toggle   <= 1'b0;
      target_rx           <= 1'b0;
      is_read             <= 1'b0;
      response_error      <= 1'b0;
      response_timeout    <= 1'b0;
      read_data           <= '0;
      confirm_count       <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          confirm_count <= 2'd0;
          if (execute) begin
            target_rx        <= region_rx;
            is_read          <= (command == CMD_READ);
            response_error   <= local_error | target_outstanding;
            response_timeout <= ~local_error & target_outstanding;
            if (local_error || target_outstanding) begin
              state <= RESPOND;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          state <= WAIT_ACK;
          if (target_rx) begin
            rx_request_toggle <= ~rx_request_toggle;
          end else begin
            core_request_toggle <= ~core_request_toggle;
          end
        end
        WAIT_ACK: begin
          if (!far_running) begin
            response_error <= 1'b1;
            state          <= RESPOND;
          end else if (ack_event) begin
            response_error <= target_rx ? rx_ack_error : core_ack_error;
            read_data      <= target_rx ? {32'd0, rx_ack_rdata} : core_ack_rdata;
            state          <= CONFIRM;
          end else if (expired) begin
            response_error   <= 1'b1;
            response_timeout <= 1'b1;
            state            <= RESPOND;
          end
        end
        CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (!far_running) begin
            response_error <= 1'b1;
            state          <= RESPOND;
          end else if (confirm_count == 2'd2) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (tx_index == 4'd9) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response bytes
  // Byte 0 leaves at tx_start, and tx_index counts the bytes already sent.
  assign tx_start = (state == RESPOND) & (tx_index == 4'd0) & ~out_valid;
  assign tx_busy  = (state == RESPOND) & (tx_index != 4'd0);
  assign tx_data  = (is_read && !response_error) ? read_data : data;

  always_comb begin
    case (tx_index)
      4'd1:    tx_byte = {1'b1, response_error, response_timeout, command[4:0]};
      4'd2:    tx_byte = address[15:8];
      4'd3:    tx_byte = address[7:0];
      4'd4:    tx_byte = tx_data[47:40];
      4'd5:    tx_byte = tx_data[39:32];
      4'd6:    tx_byte = tx_data[31:24];
      4'd7:    tx_byte = tx_data[23:16];
      4'd8:    tx_byte = tx_data[15:8];
      4'd9:    tx_byte = tx_data[7:0];
      default: tx_byte = NODE_ID;
    endcase
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_data     <= 8'h00;
      out_response <= 1'b0;
      tx_index     <= 4'd0;
    end else if (tx_start || tx_busy) begin
      out_valid    <= 1'b1;
      out_data     <= tx_byte;
      out_response <= 1'b1;
      tx_index     <= tx_index + 4'd1;
    end else begin
      out_valid    <= forward_now;
      out_data     <= forward_now ? in_data_q : 8'h00;
      out_response <= 1'b0;
      tx_index     <= 4'd0;
    end
  end

endmodule
