// ============================================================================
// sector_select.sv
// First free allowed sector in rotation from preferred
// ============================================================================

module sector_select (
  input  logic [2:0] preferred,
  input  logic [7:0] allowed,
  input  logic [7:0] free,
  output logic [7:0] select
);

  // Place of each sector in the order preferred, preferred + 1, ...
  logic [2:0] distance [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      distance[k] = 3'(k) - preferred;
    end
  end

  // ahead[k] marks the allowed sectors that come before sector k. It depends
  // on registers only, so it settles while the occupancy test is still
  // running and leaves one AND-OR level on the loop.
  logic [7:0] ahead [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        ahead[k][j] = allowed[j] & (distance[j] < distance[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      select[k] = allowed[k] & free[k] & ~|(ahead[k] & free);
    end
  end

endmodule
