// ==========================================================================
// lane_merge.sv
// Merge of lane beam sums into one stream
// ==========================================================================

module lane_merge #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_sum_valid,
  input  logic [LANES-1:0]       lane_sum_swath,
  input  logic [LANES-1:0][6:0]  lane_sum_beam,
  input  logic [LANES-1:0][23:0] lane_sum_i,
  input  logic [LANES-1:0][23:0] lane_sum_q,
  output logic                   sum_valid,
  output logic                   sum_swath,
  output logic [6:0]             sum_beam,
  output logic signed [23:0]     sum_i,
  output logic signed [23:0]     sum_q
);

  // The lanes finish their beams on successive cycles, in beam order, so at
  // most one sum is offered in any cycle and no queue is needed.
  logic        merged_swath;
  logic [6:0]  merged_beam;
  logic [23:0] merged_i;
  logic [23:0] merged_q;

  always_comb begin
    merged_swath = 1'b0;
    merged_beam  = 7'd0;
    merged_i     = 24'd0;
    merged_q     = 24'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sum_valid[lane]) begin
        merged_swath = merged_swath | lane_sum_swath[lane];
        merged_beam  = merged_beam | lane_sum_beam[lane];
        merged_i     = merged_i | lane_sum_i[lane];
        merged_q     = merged_q | lane_sum_q[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= |lane_sum_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_swath <= 1'b0;
      sum_beam  <= 7'd0;
      sum_i     <= 24'sd0;
      sum_q     <= 24'sd0;
    end else if (|lane_sum_valid) begin
      sum_swath <= merged_swath;
      sum_beam  <= merged_beam;
      sum_i     <= merged_i;
      sum_q     <= merged_q;
    end
  end

  single_sum : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (lane_sum_valid & (lane_sum_valid - 1'b1)) == '0)
    else $error("two lanes offered a beam sum in one cycle");

endmodule
