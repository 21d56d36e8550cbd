// ==========================================================================
// core_regs.sv
// Core-domain register bank and table access
// ==========================================================================

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Ring request channel
  input  logic        request_toggle,
  input  logic [13:0] request_addr,
  input  logic        request_write,
  input  logic [47:0] request_wdata,
  input  logic        ring_running,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [47:0] ack_rdata,

  // Swath commands and sequencer status
  output logic [1:0]  cmd_start,
  output logic [1:0]  cmd_stop,
  input  logic [1:0]  swath_enabled,
  input  logic [1:0]  active_page,
  input  logic [1:0]  start_pending,
  input  logic [1:0]  stop_pending,
  input  logic        frame_running,
  input  logic        rx_running_seen,
  input  logic        window_full_seen,

  // Configuration
  output logic [15:0] nco_inc_a,
  output logic [15:0] nco_inc_b,
  output logic [2:0]  lp_shift_a,
  output logic [2:0]  lp_shift_b,
  output logic [15:0] slot_len,

  // Counter events
  input  logic        frame_start,
  input  logic        snapshot_skipped,
  input  logic        booked,
  input  logic        dropped,
  input  logic [5:0]  last_snapshot,

  // Table ring port
  output logic        tbl_req,
  output logic        tbl_swath,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [47:0] tbl_wdata,
  input  logic        tbl_done,
  input  logic        tbl_error,
  input  logic [47:0] tbl_rdata
);

  localparam logic [13:0] ADDR_SWATH_CMD         = 14'h0000;
  localparam logic [13:0] ADDR_SWATH_STATUS      = 14'h0001;
  localparam logic [13:0] ADDR_NCO_INC_A         = 14'h0002;
  localparam logic [13:0] ADDR_NCO_INC_B         = 14'h0003;
  localparam logic [13:0] ADDR_LP_SHIFT          = 14'h0004;
  localparam logic [13:0] ADDR_SLOT_LEN          = 14'h0005;
  localparam logic [13:0] ADDR_FRAMES_FORMED     = 14'h0010;
  localparam logic [13:0] ADDR_SNAPSHOTS_SKIPPED = 14'h0011;
  localparam logic [13:0] ADDR_PINGS_BOOKED      = 14'h0012;
  localparam logic [13:0] ADDR_PINGS_DROPPED     = 14'h0013;
  localparam logic [13:0] ADDR_LAST_SNAPSHOT     = 14'h0014;

  logic        access;
  logic [13:0] addr;
  logic        write;
  logic [47:0] wdata;
  logic        done;
  logic        error;
  logic [47:0] rdata;

  logic        is_table;
  logic        table_wait;
  logic        register_hit;
  logic        read_only;
  logic [15:0] register_value;
  logic        register_write;

  logic        nco_a_write;
  logic        nco_b_write;
  logic        lp_shift_write;
  logic        slot_len_write;
  logic        nco_a_clk;
  logic        nco_b_clk;
  logic        lp_shift_clk;
  logic        slot_len_clk;

  logic [15:0] frames_formed;
  logic [15:0] snapshots_skipped_count;
  logic [15:0] pings_booked;
  logic [15:0] pings_dropped;
  logic [10:0] swath_status;

  // Handshake port
  reg_port #(
    .ADDR_WIDTH (14),
    .DATA_WIDTH (48)
  ) u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_toggle (request_toggle),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ring_running   (ring_running),
    .ack_toggle     (ack_toggle),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .access         (access),
    .addr           (addr),
    .write          (write),
    .wdata          (wdata),
    .done           (done),
    .error          (error),
    .rdata          (rdata)
  );

  // Address decode
  assign is_table = addr[13] & (addr[11:8] == 4'h0);

  assign swath_status = {window_full_seen,
                         rx_running_seen,
                         frame_running,
                         stop_pending,
                         start_pending,
                         active_page,
                         swath_enabled};

  always_comb begin
    register_hit   = 1'b1;
    read_only      = 1'b0;
    register_value = 16'h0000;
    case (addr)
      ADDR_SWATH_CMD: begin
        register_value = 16'h0000;
      end
      ADDR_SWATH_STATUS: begin
        read_only      = 1'b1;
        register_value = {5'd0, swath_status};
      end
      ADDR_NCO_INC_A: begin
        register_value = nco_inc_a;
      end
      ADDR_NCO_INC_B: begin
        register_value = nco_inc_b;
      end
      ADDR_LP_SHIFT: begin
        register_value = {9'd0, lp_shift_b, 1'b0, lp_shift_a};
      end
      ADDR_SLOT_LEN: begin
        register_value = slot_len;
      end
      ADDR_FRAMES_FORMED: begin
        read_only      = 1'b1;
        register_value = frames_formed;
      end
      ADDR_SNAPSHOTS_SKIPPED: begin
        read_only      = 1'b1;
        register_value = snapshots_skipped_count;
      end
      ADDR_PINGS_BOOKED: begin
        read_only      = 1'b1;
        register_value = pings_booked;
      end
      ADDR_PINGS_DROPPED: begin
        read_only      = 1'b1;
        register_value = pings_dropped;
      end
      ADDR_LAST_SNAPSHOT: begin
        read_only      = 1'b1;
        register_value = {10'd0, last_snapshot};
      end
      default: begin
        register_hit = 1'b0;
      end
    endcase
  end

  // Access completion
  // Registers answer in the access cycle, the tables when tbl_done arrives.
  always_comb begin
    if (access && !is_table) begin
      done  = 1'b1;
      error = !register_hit || (write && read_only);
      rdata = {32'd0, register_value};
    end else begin
      done  = table_wait && tbl_done;
      error = tbl_error;
      rdata = tbl_rdata;
    end
  end

  assign register_write = access && write && register_hit && !read_only && !is_table;

  // Table request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req    <= 1'b0;
      table_wait <= 1'b0;
    end else begin
      tbl_req <= access && is_table;
      if (access && is_table) begin
        table_wait <= 1'b1;
      end else if (tbl_done) begin
        table_wait <= 1'b0;
      end
    end
  end

  assign tbl_swath = addr[12];
  assign tbl_write = write;
  assign tbl_addr  = addr[7:0];
  assign tbl_wdata = wdata;

  // Swath commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 2'b00;
      cmd_stop  <= 2'b00;
    end else if (register_write && (addr == ADDR_SWATH_CMD)) begin
      cmd_start <= wdata[1:0];
      cmd_stop  <= wdata[3:2];
    end else begin
      cmd_start <= 2'b00;
      cmd_stop  <= 2'b00;
    end
  end

  // Configuration registers
  assign nco_a_write    = register_write && (addr == ADDR_NCO_INC_A);
  assign nco_b_write    = register_write && (addr == ADDR_NCO_INC_B);
  assign lp_shift_write = register_write && (addr == ADDR_LP_SHIFT);
  assign slot_len_write = register_write && (addr == ADDR_SLOT_LEN);

  clock_gate u_nco_a_gate (
    .clk         (clk),
    .enable      (nco_a_write),
    .test_enable (scan_en),
    .gated_clk   (nco_a_clk)
  );

  clock_gate u_nco_b_gate (
    .clk         (clk),
    .enable      (nco_b_write),
    .test_enable (scan_en),
    .gated_clk   (nco_b_clk)
  );

  clock_gate u_lp_shift_gate (
    .clk         (clk),
    .enable      (lp_shift_write),
    .test_enable (scan_en),
    .gated_clk   (lp_shift_clk)
  );

  clock_gate u_slot_len_gate (
    .clk         (clk),
    .enable      (slot_len_write),
    .test_enable (scan_en),
    .gated_clk   (slot_len_clk)
  );

  always_ff @(posedge nco_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_inc_a <= 16'h0000;
    end else begin
      nco_inc_a <= wdata[15:0];
    end
  end

  always_ff @(posedge nco_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_inc_b <= 16'h0000;
    end else begin
      nco_inc_b <= wdata[15:0];
    end
  end

  always_ff @(posedge lp_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      lp_shift_a <= 3'd3;
      lp_shift_b <= 3'd3;
    end else begin
      lp_shift_a <= wdata[2:0];
      lp_shift_b <= wdata[6:4];
    end
  end

  always_ff @(posedge slot_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_len <= 16'd1175;
    end else begin
      slot_len <= wdata[15:0];
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_formed           <= 16'd0;
      snapshots_skipped_count <= 16'd0;
      pings_booked            <= 16'd0;
      pings_dropped           <= 16'd0;
    end else begin
      if (frame_start) begin
        frames_formed <= frames_formed + 16'd1;
      end
      if (snapshot_skipped) begin
        snapshots_skipped_count <= snapshots_skipped_count + 16'd1;
      end
      if (booked) begin
        pings_booked <= pings_booked + 16'd1;
      end
      if (dropped) begin
        pings_dropped <= pings_dropped + 16'd1;
      end
    end
  end

endmodule
