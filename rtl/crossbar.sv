// ==========================================================================
// crossbar.sv
// Lane to stave bank read crossbar
// ==========================================================================

module crossbar #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_read_valid,
  input  logic [LANES-1:0][1:0]  lane_read_bank,
  input  logic [LANES-1:0][8:0]  lane_read_addr,
  output logic [LANES-1:0][31:0] lane_read_data,
  output logic [3:0]             bank_re,
  output logic [3:0][8:0]        bank_addr,
  input  logic [3:0][31:0]       bank_rdata
);

  // --------------------------------------------------------------------------
  // Address paths out
  // --------------------------------------------------------------------------

  logic [3:0][LANES-1:0] request;
  logic [3:0][8:0]       request_addr;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      request_addr[bank] = 9'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = lane_read_valid[lane] && (lane_read_bank[lane] == 2'(bank));
        if (request[bank][lane]) begin
          request_addr[bank] = request_addr[bank] | lane_read_addr[lane];
        end
      end
    end
  end

  // Bank-side registers, placed along each bank's pin edge
  logic [3:0][LANES-1:0] bank_owner;
  logic [3:0][LANES-1:0] macro_owner;
  logic [3:0][LANES-1:0] capture_owner;
  logic [3:0][31:0]      capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_re    <= 4'd0;
      bank_owner <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_re[bank]    <= |request[bank];
        bank_owner[bank] <= request[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (|request[bank]) begin
          bank_addr[bank] <= request_addr[bank];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data paths back
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_owner   <= '0;
      capture_owner <= '0;
    end else begin
      macro_owner   <= bank_owner;
      capture_owner <= macro_owner;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (|macro_owner[bank]) begin
          capture_data[bank] <= bank_rdata[bank];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_data[lane] = 32'd0;
      for (int bank = 0; bank < 4; bank++) begin
        if (capture_owner[bank][lane]) begin
          lane_read_data[lane] = lane_read_data[lane] | capture_data[bank];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    bank_shared : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (request[bank] & (request[bank] - 1'b1)) == '0)
      else $error("two lanes read bank %0d in one cycle", bank);
  end

  // Lane L reads stave (c - L) mod 64, so neighbouring lanes read neighbouring banks
  for (genvar lane = 1; lane < LANES; lane++) begin : g_rotation_check
    bank_rotation : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(lane_read_valid[lane] && lane_read_valid[lane - 1]) || (lane_read_bank[lane - 1] == lane_read_bank[lane] + 2'd1))
      else $error("lane %0d does not read the bank after lane %0d", lane - 1, lane);
  end

endmodule
