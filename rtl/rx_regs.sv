// ==========================================================================
// rx_regs.sv
// Rx-domain shading coefficients and stave status
// ==========================================================================

module rx_regs (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Ring request channel
  input  logic          request_toggle,
  input  logic [11:0]   request_addr,
  input  logic          request_write,
  input  logic [15:0]   request_wdata,
  input  logic          ring_running,
  output logic          ack_toggle,
  output logic          ack_error,
  output logic [15:0]   ack_rdata,

  // Stave writer
  output logic [1023:0] shading,
  input  logic [5:0]    snapshot_count,
  input  logic          window_full,
  input  logic          armed,
  input  logic          stave_dropped
);

  localparam logic [11:0] ADDR_STAVE_STATUS   = 12'h040;
  localparam logic [11:0] ADDR_STAVES_DROPPED = 12'h041;

  logic        access;
  logic [11:0] addr;
  logic        write;
  logic [15:0] wdata;
  logic        done;
  logic        error;
  logic [15:0] rdata;

  logic        is_shading;
  logic        register_hit;
  logic        read_only;
  logic [15:0] shading_value;
  logic [15:0] staves_dropped;
  logic [63:0] shading_write;
  logic [63:0] shading_clk;

  // Handshake port
  reg_port #(
    .ADDR_WIDTH (12),
    .DATA_WIDTH (16)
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
  assign is_shading    = (addr[11:6] == 6'd0);
  assign shading_value = shading[addr[5:0]*16 +: 16];

  always_comb begin
    register_hit = 1'b1;
    read_only    = 1'b0;
    rdata        = 16'h0000;
    if (is_shading) begin
      rdata = shading_value;
    end else if (addr == ADDR_STAVE_STATUS) begin
      read_only = 1'b1;
      rdata     = {8'd0, armed, window_full, snapshot_count};
    end else if (addr == ADDR_STAVES_DROPPED) begin
      read_only = 1'b1;
      rdata     = staves_dropped;
    end else begin
      register_hit = 1'b0;
    end
  end

  assign done  = access;
  assign error = !register_hit || (write && read_only);

  // Shading coefficients, one gated bank each
  for (genvar s = 0; s < 64; s++) begin : g_shading
    assign shading_write[s] = access && write && is_shading && (addr[5:0] == s);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shading_write[s]),
      .test_enable (scan_en),
      .gated_clk   (shading_clk[s])
    );

    logic [15:0] coefficient;

    always_ff @(posedge shading_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= 16'h8000;
      end else begin
        coefficient <= wdata;
      end
    end

    assign shading[16*s +: 16] = coefficient;
  end

  // Dropped stave counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staves_dropped <= 16'd0;
    end else if (stave_dropped) begin
      staves_dropped <= staves_dropped + 16'd1;
    end
  end

endmodule
