// ==========================================================================
// steering_table.sv
// Steering table macro with lane and ring ports
// ==========================================================================

module steering_table #(
  parameter bit SWATH = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active_page,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [47:0] read_data,
  input  logic        tbl_req,
  input  logic        tbl_swath,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [47:0] tbl_wdata,
  output logic        tbl_done,
  output logic        tbl_error,
  output logic [47:0] tbl_rdata
);

  // --------------------------------------------------------------------------
  // Ring request
  // --------------------------------------------------------------------------

  logic        ring_pending;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [47:0] ring_data;
  logic        ring_grant;
  logic        ring_refused;

  // Lane reads take the port, so a ring access waits for a free cycle
  assign ring_grant   = ring_pending && !read_en;
  assign ring_refused = ring_write && (ring_addr[7] == active_page);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
    end else if (tbl_req && tbl_swath == SWATH && !ring_pending) begin
      ring_pending <= 1'b1;
    end else if (ring_grant) begin
      ring_pending <= 1'b0;
    end
  end

  // ring_data also drives the macro's data input, which only a write samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write <= 1'b0;
      ring_addr  <= 8'd0;
      ring_data  <= 48'd0;
    end else if (tbl_req && tbl_swath == SWATH && !ring_pending) begin
      ring_write <= tbl_write;
      ring_addr  <= tbl_addr;
      ring_data  <= tbl_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  logic       sram_men;
  logic       sram_wen;
  logic       sram_ren;
  logic [7:0] sram_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men  <= 1'b0;
      sram_wen  <= 1'b0;
      sram_ren  <= 1'b0;
      sram_addr <= 8'd0;
    end else if (read_en) begin
      sram_men  <= 1'b1;
      sram_wen  <= 1'b0;
      sram_ren  <= 1'b1;
      sram_addr <= read_addr;
    end else if (ring_grant && !ring_refused) begin
      sram_men  <= 1'b1;
      sram_wen  <= ring_write;
      sram_ren  <= !ring_write;
      sram_addr <= ring_addr;
    end else begin
      sram_men  <= 1'b0;
      sram_wen  <= 1'b0;
      sram_ren  <= 1'b0;
    end
  end

  logic [47:0] sram_dout;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_men),
    .A_WEN       (sram_wen),
    .A_REN       (sram_ren),
    .A_ADDR      (sram_addr),
    .A_DIN       (ring_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic read_in_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_macro <= 1'b0;
    end else begin
      read_in_macro <= sram_men && sram_ren;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 48'd0;
    end else if (read_in_macro) begin
      read_data <= sram_dout;
    end
  end

  // --------------------------------------------------------------------------
  // Ring completion
  // --------------------------------------------------------------------------

  logic issue_valid;
  logic issue_error;
  logic access_valid;
  logic access_error;

  // A refused write makes no access but completes with the same latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_error  <= 1'b0;
      access_valid <= 1'b0;
      access_error <= 1'b0;
      tbl_done     <= 1'b0;
      tbl_error    <= 1'b0;
    end else begin
      issue_valid  <= ring_grant;
      issue_error  <= ring_grant && ring_refused;
      access_valid <= issue_valid;
      access_error <= issue_error;
      tbl_done     <= access_valid;
      tbl_error    <= access_error;
    end
  end

  // Zero unless this table answers, so the two tables' outputs can be ORed
  assign tbl_rdata = (tbl_done && !tbl_error) ? read_data : 48'd0;

endmodule
