// ============================================================================
// transmit_scheduler.sv
// Ping request scheduling into sector occupancy vectors
// ============================================================================

module transmit_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ping_valid,
  input  logic [31:0] ping_data,
  input  logic [15:0] slot_len,
  input  logic        scan_en,
  output logic        ping_ready,
  output logic [7:0]  sector_fire,
  output logic        booked,
  output logic        dropped
);

  // ==========================================================================
  // Slot tick
  // ==========================================================================

  // The slot length is registered here because its register sits far away
  // in the strip. A change therefore reaches the tick one cycle later. The
  // reset value only has to differ from the first count.
  logic [15:0] slot_count;
  logic [15:0] slot_last;
  logic        tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last <= 16'd3;
    end else if (slot_len < 16'd4) begin
      slot_last <= 16'd3;
    end else begin
      slot_last <= slot_len - 16'd1;
    end
  end

  assign tick = (slot_count >= slot_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (tick) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 16'd1;
    end
  end

  // ==========================================================================
  // Intake register
  // ==========================================================================

  logic       intake_full;
  logic [2:0] intake_pref;
  logic [7:0] intake_mask;
  logic [5:0] intake_start;
  logic [5:0] intake_length;
  logic       accept;
  logic       reserved;
  logic       move;
  logic       held;
  logic       stage_three;

  // Released reset is part of the term because the registers alone would
  // show ready while the block is still in reset.
  assign ping_ready = rst_n & ~intake_full & ~stage_three;
  assign accept = ping_valid & ping_ready;
  assign move = intake_full & ~held & ~tick;

  // A request with a reserved bit set loads an empty pulse, which the test
  // step drops and counts as it does a request of length 0.
  assign reserved = |ping_data[31:23];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_full <= 1'b0;
    end else if (accept) begin
      intake_full <= 1'b1;
    end else if (move) begin
      intake_full <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_pref <= '0;
      intake_mask <= '0;
      intake_start <= '0;
      intake_length <= '0;
    end else if (accept) begin
      intake_pref <= ping_data[2:0];
      intake_mask <= ping_data[10:3];
      intake_start <= ping_data[16:11];
      intake_length <= reserved ? 6'd0 : ping_data[22:17];
    end
  end

  // Pulse and test vector of the waiting request
  logic [6:0]  intake_end;
  logic [63:0] intake_pulse;
  logic [63:0] intake_widened;

  assign intake_end = {1'b0, intake_start} + {1'b0, intake_length};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      intake_pulse[i] = (7'(i) >= {1'b0, intake_start}) & (7'(i) < intake_end);
    end
  end

  assign intake_widened = intake_pulse | (intake_pulse << 1) | (intake_pulse >> 1);

  // ==========================================================================
  // Scheduling register
  // ==========================================================================

  // held_end is the slot after the pulse (start + length), so an empty pulse
  // has held_end equal to held_start.
  logic        shift_step;
  logic [2:0]  held_pref;
  logic [7:0]  held_pref_select;
  logic [7:0]  held_mask;
  logic [5:0]  held_start;
  logic [6:0]  held_end;
  logic [63:0] pulse;
  logic [63:0] widened;

  logic [7:0][63:0] occupancy;

  // Occupancy test
  logic [7:0] free;
  logic [7:0] allowed;
  logic [7:0] select;
  logic [7:0] book;
  logic       search_drop;
  logic       book_enable;
  logic       any_book;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      free[k] = ~|(widened & occupancy[k]) & ~pulse[0];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      allowed[k] = held_pref_select[k] | (held_mask[k] & ~stage_three);
    end
  end

  sector_select u_select (
    .preferred (held_pref),
    .allowed   (allowed),
    .free      (free),
    .select    (select)
  );

  assign search_drop = (held_end == {1'b0, held_start}) | (held_end > 7'd64);
  assign book_enable = held & ~tick & (stage_three ? ~shift_step : ~search_drop);
  assign book = select & {8{book_enable}};
  assign any_book = |book;

  // Conflict count
  // The count is registered one cycle ahead of the shift step that uses it,
  // in two halves that the shift step adds. Nothing is booked while a
  // request is held, and a tick moves out only a conflict at slot 0, which
  // drops the request, so the count still holds.
  logic [63:0] preferred_occupancy;
  logic [63:0] conflict;
  logic [5:0]  conflict_low_total;
  logic [5:0]  conflict_high_total;
  logic [5:0]  conflict_low;
  logic [5:0]  conflict_high;

  // The preferred sector is also held one-hot, so its vector is picked by
  // one AND-OR level ahead of the count.
  always_comb begin
    preferred_occupancy = '0;
    for (int k = 0; k < 8; k++) begin
      preferred_occupancy |= occupancy[k] & {64{held_pref_select[k]}};
    end
  end

  assign conflict = (widened & preferred_occupancy) | {63'd0, pulse[0]};

  popcount #(
    .WIDTH (32)
  ) u_low_count (
    .bits  (conflict[31:0]),
    .count (conflict_low_total)
  );

  popcount #(
    .WIDTH (32)
  ) u_high_count (
    .bits  (conflict[63:32]),
    .count (conflict_high_total)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_low <= '0;
      conflict_high <= '0;
    end else begin
      conflict_low <= conflict_low_total;
      conflict_high <= conflict_high_total;
    end
  end

  // Stage III shift step
  // A shift of 64 always passes slot 63, so only the low six bits steer the
  // shifter.
  logic [6:0]  shift;
  logic [7:0]  shift_end;
  logic        shift_drop;
  logic [63:0] shifted_pulse;
  logic [63:0] shifted_widened;

  assign shift = {1'b0, conflict_low} + {1'b0, conflict_high};
  assign shift_end = {1'b0, held_end} + {1'b0, shift};
  assign shift_drop = (shift_end > 8'd64);
  assign shifted_pulse = pulse << shift[5:0];
  assign shifted_widened = shifted_pulse | (shifted_pulse << 1) | (shifted_pulse >> 1);

  // Tick step
  logic tick_drop;

  assign tick_drop = (held_start[5:1] == 5'd0);

  // Outcome
  logic drop;

  always_comb begin
    if (!held) begin
      drop = 1'b0;
    end else if (tick) begin
      drop = tick_drop;
    end else if (!stage_three) begin
      drop = search_drop;
    end else begin
      drop = shift_step & shift_drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      stage_three <= 1'b0;
      shift_step <= 1'b0;
    end else if (!held) begin
      held <= move;
      stage_three <= 1'b0;
      shift_step <= 1'b0;
    end else if (drop | any_book) begin
      held <= 1'b0;
      stage_three <= 1'b0;
      shift_step <= 1'b0;
    end else if (!tick) begin
      stage_three <= 1'b1;
      shift_step <= ~(stage_three & shift_step);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pref <= '0;
      held_pref_select <= '0;
      held_mask <= '0;
    end else if (move) begin
      held_pref <= intake_pref;
      held_pref_select <= 8'd1 << intake_pref;
      held_mask <= intake_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_start <= '0;
      held_end <= '0;
      pulse <= '0;
      widened <= '0;
    end else if (!held) begin
      if (move) begin
        held_start <= intake_start;
        held_end <= intake_end;
        pulse <= intake_pulse;
        widened <= intake_widened;
      end
    end else if (tick) begin
      // A pulse that reached past slot 63 refills slot 63 as it moves down.
      // The test vector needs no refill, because slot 63 of every vector is
      // clear from the tick until the held request leaves.
      held_start <= held_start - 6'd1;
      held_end <= held_end - 7'd1;
      pulse <= {held_end > 7'd64, pulse[63:1]};
      widened <= {1'b0, widened[63:1]};
    end else if (stage_three & shift_step) begin
      held_start <= held_start + shift[5:0];
      held_end <= shift_end[6:0];
      pulse <= shifted_pulse;
      widened <= shifted_widened;
    end
  end

  // ==========================================================================
  // Occupancy vectors
  // ==========================================================================

  // A vector's clock runs only at a tick or at its own booking, so its data
  // input needs no booking term and the select ends at the gate enable.
  for (genvar k = 0; k < 8; k++) begin : g_sector
    logic        vector_enable;
    logic        vector_clk;
    logic [63:0] slots;

    assign vector_enable = tick | book[k];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (vector_enable),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    always_ff @(posedge vector_clk or negedge rst_n) begin
      if (!rst_n) begin
        slots <= '0;
      end else if (tick) begin
        slots <= {1'b0, slots[63:1]};
      end else begin
        slots <= slots | pulse;
      end
    end

    assign occupancy[k] = slots;
    assign sector_fire[k] = slots[0];
  end

  // ==========================================================================
  // Outcome pulses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      booked <= 1'b0;
      dropped <= 1'b0;
    end else begin
      booked <= any_book;
      dropped <= drop;
    end
  end

endmodule
