// ==========================================================================
// reg_port.sv
// Far side of the ring register handshake
// ==========================================================================

module reg_port #(
  parameter int ADDR_WIDTH = 14,
  parameter int DATA_WIDTH = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Request from the ring node
  input  logic                  request_toggle,
  input  logic [ADDR_WIDTH-1:0] request_addr,
  input  logic                  request_write,
  input  logic [DATA_WIDTH-1:0] request_wdata,
  input  logic                  ring_running,

  // Acknowledge to the ring node
  output logic                  ack_toggle,
  output logic                  ack_error,
  output logic [DATA_WIDTH-1:0] ack_rdata,

  // Register bank side
  output logic                  access,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic                  write,
  output logic [DATA_WIDTH-1:0] wdata,
  input  logic                  done,
  input  logic                  error,
  input  logic [DATA_WIDTH-1:0] rdata
);

  typedef enum logic [1:0] {
    IDLE,
    CONFIRM,
    ACCESS,
    WAIT
  } state_t;

  state_t     state;
  logic [1:0] confirm_count;
  logic [1:0] warm_count;
  logic       armed;
  logic       request_sync;
  logic       ring_seen_running;
  logic       request_seen;
  logic       listening;
  logic       request_new;
  logic       finish;
  logic       capture_clk;
  logic       ack_clk;

  // Synchronizers
  sync_bit #(.STAGES(3)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  sync_bit #(.STAGES(2)) u_ring_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_running),
    .q     (ring_seen_running)
  );

  // Warm-up after own reset
  // The request synchronizer is cleared with this domain, so its output is
  // not the ring's toggle until three edges after release. The last-seen
  // toggle follows it until then, and the first request is taken after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count <= 2'd0;
      armed      <= 1'b0;
    end else begin
      if (warm_count != 2'd3) begin
        warm_count <= warm_count + 2'd1;
      end
      armed <= armed | (warm_count == 2'd3);
    end
  end

  // Request detection
  assign listening   = armed & ring_seen_running;
  assign request_new = listening & (state == IDLE) & (request_sync != request_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else if (!listening || request_new) begin
      request_seen <= request_sync;
    end
  end

  // Request capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr  <= '0;
      write <= 1'b0;
      wdata <= '0;
    end else begin
      addr  <= request_addr;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // Access sequence
  // A ring reset just before the capture edge can clear the held request
  // while it is sampled. The ring's running level needs up to three edges to
  // show that, so the access waits three cycles and is dropped if it does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      confirm_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          confirm_count <= 2'd0;
          if (request_new) begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (!ring_seen_running) begin
            state <= IDLE;
          end else if (confirm_count == 2'd2) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= done ? IDLE : WAIT;
        end
        WAIT: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign access = (state == ACCESS);
  assign finish = ((state == ACCESS) || (state == WAIT)) && done;

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (finish) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_error <= 1'b0;
      ack_rdata <= '0;
    end else begin
      ack_error <= error;
      ack_rdata <= rdata;
    end
  end

endmodule
