// ============================================================================
// popcount.sv
// Count of set bits, balanced adder tree
// ============================================================================

module popcount #(
  parameter  int WIDTH       = 64,
  localparam int LEVELS      = $clog2(WIDTH),
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  // Pairs are added level by level, so the depth grows with the log of the
  // width. Missing leaves of a width that is not a power of two count as 0.
  always_comb begin
    logic [COUNT_WIDTH-1:0] partial [LEVELS+1][2**LEVELS];

    for (int i = 0; i < 2**LEVELS; i++) begin
      partial[0][i] = (i < WIDTH) ? COUNT_WIDTH'(bits[i % WIDTH]) : '0;
    end

    for (int l = 1; l <= LEVELS; l++) begin
      for (int i = 0; i < (2**LEVELS >> l); i++) begin
        partial[l][i] = partial[l-1][2*i] + partial[l-1][2*i+1];
      end
    end

    count = partial[LEVELS][0];
  end

endmodule
