// ==========================================================================
// separation_filter.sv
// Per-swath carrier mixer and beam low-pass filter
// ==========================================================================

module separation_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               snapshot_event,
  input  logic               frame_start,
  input  logic [1:0]         start_effect,
  input  logic [15:0]        nco_inc_a,
  input  logic [15:0]        nco_inc_b,
  input  logic [2:0]         lp_shift_a,
  input  logic [2:0]         lp_shift_b,
  input  logic               sum_valid,
  input  logic               sum_swath,
  input  logic [6:0]         sum_beam,
  input  logic signed [23:0] sum_i,
  input  logic signed [23:0] sum_q,
  output logic               word_valid,
  output logic [31:0]        word
);

  // ------------------------------------------------------------------------
  // Pipeline control
  // ------------------------------------------------------------------------

  // stage_valid[n] is high in the cycle after edge n of a sample. One
  // multiplier and one state port serve every stage, so a new sample
  // enters at most every fourth cycle.
  logic [5:0] stage_valid;
  logic       core_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], core_start};
    end
  end

  // ------------------------------------------------------------------------
  // NCO phases
  // ------------------------------------------------------------------------

  logic        nco_clk;
  logic [15:0] phase_a;
  logic [15:0] phase_b;
  logic [15:0] phase_a_next;
  logic [15:0] phase_b_next;

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (snapshot_event),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  always_comb begin
    phase_a_next = phase_a;
    phase_b_next = phase_b;
    if (snapshot_event) begin
      phase_a_next = start_effect[0] ? 16'd0 : phase_a + nco_inc_a;
      phase_b_next = start_effect[1] ? 16'd0 : phase_b + nco_inc_b;
    end
  end

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= '0;
      phase_b <= '0;
    end else begin
      phase_a <= phase_a_next;
      phase_b <= phase_b_next;
    end
  end

  // ------------------------------------------------------------------------
  // Frame latches
  // ------------------------------------------------------------------------

  // A frame keeps the phase of its own snapshot event, because later events
  // advance the NCO while the frame is still being formed. The latches of
  // the frame before are kept for sums that still wait in the queue.
  logic       frame_clk;
  logic       generation;
  logic [7:0] frame_index_a;
  logic [7:0] frame_index_b;
  logic [1:0] first_frame;
  logic [7:0] previous_index_a;
  logic [7:0] previous_index_b;
  logic [1:0] previous_first;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      generation       <= 1'b0;
      frame_index_a    <= '0;
      frame_index_b    <= '0;
      first_frame      <= '0;
      previous_index_a <= '0;
      previous_index_b <= '0;
      previous_first   <= '0;
    end else begin
      generation       <= ~generation;
      frame_index_a    <= phase_a_next[15:8];
      frame_index_b    <= phase_b_next[15:8];
      first_frame      <= start_effect;
      previous_index_a <= frame_index_a;
      previous_index_b <= frame_index_b;
      previous_first   <= first_frame;
    end
  end

  // ------------------------------------------------------------------------
  // Input queue
  // ------------------------------------------------------------------------

  // The lanes finish their beams on successive cycles, so up to four sums
  // arrive back to back. Three entries hold them until the pipeline is
  // free. An entry keeps its frame generation and shift K from arrival, so
  // a sum that waits across a frame start or a register write is filtered
  // as if it had entered at once.
  logic [59:0] queue_entry [0:2];
  logic [59:0] queue_head;
  logic [1:0]  queue_write_slot;
  logic [1:0]  queue_read_slot;
  logic [1:0]  queue_count;
  logic [2:0]  arrival_shift;

  assign arrival_shift = sum_swath ? lp_shift_b : lp_shift_a;
  assign core_start    = (queue_count != 2'd0) & (stage_valid[2:0] == 3'b000);
  // Slot 3 never holds an entry; it reads slot 0 so the select stays defined
  assign queue_head    = (queue_read_slot == 2'd2) ? queue_entry[2] : (queue_read_slot == 2'd1) ? queue_entry[1] : queue_entry[0];

  for (genvar slot = 0; slot < 3; slot++) begin : g_queue
    logic        entry_clk;
    logic [59:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (sum_valid & (queue_write_slot == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {generation, arrival_shift, sum_swath, sum_beam, sum_i, sum_q};
      end
    end

    assign queue_entry[slot] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_slot <= '0;
    end else if (sum_valid) begin
      queue_write_slot <= (queue_write_slot == 2'd2) ? 2'd0 : queue_write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_slot <= '0;
    end else if (core_start) begin
      queue_read_slot <= (queue_read_slot == 2'd2) ? 2'd0 : queue_read_slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (sum_valid && !core_start) begin
      queue_count <= queue_count + 2'd1;
    end else if (!sum_valid && core_start) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------------

  logic               input_clk;
  logic               head_current;
  logic               head_swath;
  logic [7:0]         table_index;
  logic               table_first;
  logic signed [11:0] table_sin;
  logic signed [11:0] table_cos;
  logic               input_swath;
  logic [6:0]         input_beam;
  logic signed [23:0] input_i;
  logic signed [23:0] input_q;
  logic signed [11:0] input_cos;
  logic signed [11:0] input_sin;
  logic signed [11:0] input_sin_negated;
  logic [2:0]         input_shift;
  logic               input_first;

  assign head_current = queue_head[59] == generation;
  assign head_swath   = queue_head[55];

  always_comb begin
    case ({head_current, head_swath})
      2'b11:   table_index = frame_index_b;
      2'b10:   table_index = frame_index_a;
      2'b01:   table_index = previous_index_b;
      default: table_index = previous_index_a;
    endcase
  end

  always_comb begin
    if (head_current) begin
      table_first = first_frame[head_swath];
    end else begin
      table_first = previous_first[head_swath];
    end
  end

  sine_table u_sine (
    .index     (table_index),
    .sin_value (table_sin),
    .cos_value (table_cos)
  );

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (core_start),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_swath       <= 1'b0;
      input_beam        <= '0;
      input_i           <= '0;
      input_q           <= '0;
      input_cos         <= '0;
      input_sin         <= '0;
      input_sin_negated <= '0;
      input_shift       <= '0;
      input_first       <= 1'b0;
    end else begin
      input_swath       <= head_swath;
      input_beam        <= queue_head[54:48];
      input_i           <= queue_head[47:24];
      input_q           <= queue_head[23:0];
      input_cos         <= table_cos;
      input_sin         <= table_sin;
      input_sin_negated <= -table_sin;
      input_shift       <= queue_head[58:56];
      input_first       <= table_first;
    end
  end

  // ------------------------------------------------------------------------
  // Mixer
  // ------------------------------------------------------------------------

  // The accumulator takes I * cos + Q * sin over edges 1 and 2, then
  // Q * cos - I * sin over edges 3 and 4.
  logic               multiply_clk;
  logic signed [23:0] multiplicand;
  logic signed [11:0] coefficient;
  logic signed [35:0] addend;
  logic signed [35:0] accumulator;

  assign multiplicand = (stage_valid[1] | stage_valid[2]) ? input_q : input_i;

  always_comb begin
    if (stage_valid[1]) begin
      coefficient = input_sin;
    end else if (stage_valid[3]) begin
      coefficient = input_sin_negated;
    end else begin
      coefficient = input_cos;
    end
  end

  assign addend = (stage_valid[1] | stage_valid[3]) ? accumulator : '0;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (|stage_valid[3:0]),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= addend + multiplicand * coefficient;
    end
  end

  // ------------------------------------------------------------------------
  // Mixer shift and saturation
  // ------------------------------------------------------------------------

  // Edge 3 gives m_I and edge 5 gives m_Q, which pushes m_I into mixed_i.
  logic               mix_clk;
  logic signed [24:0] mix_shifted;
  logic signed [23:0] mix_saturated;
  logic signed [23:0] mixed_i;
  logic signed [23:0] mixed_q;

  assign mix_shifted = 25'(accumulator >>> 11);

  always_comb begin
    if (mix_shifted[24] != mix_shifted[23]) begin
      mix_saturated = {mix_shifted[24], {23{~mix_shifted[24]}}};
    end else begin
      mix_saturated = mix_shifted[23:0];
    end
  end

  clock_gate u_mix_gate (
    .clk         (clk),
    .enable      (stage_valid[2] | stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (mix_clk)
  );

  always_ff @(posedge mix_clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= mixed_q;
      mixed_q <= mix_saturated;
    end
  end

  // ------------------------------------------------------------------------
  // Late context
  // ------------------------------------------------------------------------

  // The next sample can overwrite the input stage at edge 4, so the fields
  // that the update and the write still need are copied there.
  logic       late_clk;
  logic       late_swath;
  logic [6:0] late_beam;
  logic [2:0] late_shift;
  logic       late_first;

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_swath <= 1'b0;
      late_beam  <= '0;
      late_shift <= '0;
      late_first <= 1'b0;
    end else begin
      late_swath <= input_swath;
      late_beam  <= input_beam;
      late_shift <= input_shift;
      late_first <= input_first;
    end
  end

  // ------------------------------------------------------------------------
  // State SRAM port
  // ------------------------------------------------------------------------

  // Read at edge 4 and write at edge 7 of a sample. With samples entering
  // four or more cycles apart the two never fall on one edge, and a read always
  // follows the write of the sample before. The first frame of a swath
  // reads nothing, because its state words have not been written.
  logic        state_enable;
  logic        state_write;
  logic        state_read;
  logic [7:0]  state_address;
  logic [47:0] state_read_data;
  logic [47:0] result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable  <= 1'b0;
      state_write   <= 1'b0;
      state_read    <= 1'b0;
      state_address <= '0;
    end else begin
      state_enable  <= (stage_valid[2] & ~input_first) | stage_valid[5];
      state_write   <= stage_valid[5];
      state_read    <= stage_valid[2] & ~input_first;
      if (stage_valid[5]) begin
        state_address <= {late_swath, late_beam};
      end else begin
        state_address <= {input_swath, input_beam};
      end
    end
  end

  filter_state u_state (
    .clk          (clk),
    .enable       (state_enable),
    .write_enable (state_write),
    .read_enable  (state_read),
    .address      (state_address),
    .write_data   (result),
    .read_data    (state_read_data)
  );

  // ------------------------------------------------------------------------
  // State capture
  // ------------------------------------------------------------------------

  logic               state_clk;
  logic signed [23:0] state_i;
  logic signed [23:0] state_q;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_i <= '0;
      state_q <= '0;
    end else begin
      state_i <= state_read_data[47:24];
      state_q <= state_read_data[23:0];
    end
  end

  // ------------------------------------------------------------------------
  // Low-pass update
  // ------------------------------------------------------------------------

  // The new state lies between the old state and the mixed sample, so the
  // step and the sum are taken modulo 2^24 without loss.
  logic               result_clk;
  logic signed [23:0] step_i;
  logic signed [23:0] step_q;
  logic signed [23:0] filtered_i;
  logic signed [23:0] filtered_q;

  assign step_i = 24'((25'(mixed_i) - 25'(state_i)) >>> late_shift);
  assign step_q = 24'((25'(mixed_q) - 25'(state_q)) >>> late_shift);
  assign filtered_i = state_i + step_i;
  assign filtered_q = state_q + step_q;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (late_first) begin
      result <= {mixed_i, mixed_q};
    end else begin
      result <= {filtered_i, filtered_q};
    end
  end

  // ------------------------------------------------------------------------
  // Beam word
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage_valid[5];
    end
  end

  assign word = {result[47:32], result[23:8]};

endmodule
