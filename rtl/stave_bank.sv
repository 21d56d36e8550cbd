// ==========================================================================
// stave_bank.sv
// Two-port 512x32 stave bank macro wrapper
// ==========================================================================

module stave_bank (
  input  logic        a_clk,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_re,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] port_a_unused;

  // Port A writes only and port B reads only. Both ports are driven from
  // registers that sit beside the macro, in the writer and the crossbar.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (a_clk),
    .A_MEN       (a_we),
    .A_WEN       (a_we),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_re),
    .B_WEN       (1'b0),
    .B_REN       (b_re),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
