// ==========================================================================
// mac_lane.sv
// Phase accumulator and complex MAC of one lane
// ==========================================================================

module mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               ctl_valid,
  input  logic [5:0]         ctl_stave,
  input  logic               ctl_swath,
  input  logic [6:0]         ctl_beam,
  input  logic [4:0]         frame_slot,
  input  logic [47:0]        table_word,
  output logic               read_valid,
  output logic [1:0]         read_bank,
  output logic [8:0]         read_addr,
  input  logic [31:0]        read_data,
  output logic               sum_valid,
  output logic               sum_swath,
  output logic [6:0]         sum_beam,
  output logic signed [23:0] sum_i,
  output logic signed [23:0] sum_q
);

  logic lane_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Phase accumulator
  // --------------------------------------------------------------------------

  logic        first;
  logic        last;
  logic [11:0] delay;
  logic [11:0] delay_step;
  logic [11:0] phase;
  logic [11:0] phase_step;
  logic [11:0] delay_now;
  logic [11:0] delay_step_now;
  logic [11:0] phase_now;
  logic [11:0] phase_step_now;

  // The table word arrives in the cycle of the beam's stave 0
  assign first          = (ctl_stave == 6'd0);
  assign last           = (ctl_stave == 6'd63);
  assign delay_now      = first ? table_word[47:36] : delay;
  assign delay_step_now = first ? table_word[35:24] : delay_step;
  assign phase_now      = first ? table_word[23:12] : phase;
  assign phase_step_now = first ? table_word[11:0]  : phase_step;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay      <= 12'd0;
      delay_step <= 12'd0;
      phase      <= 12'd0;
      phase_step <= 12'd0;
    end else if (ctl_valid) begin
      delay      <= delay_now + delay_step_now;
      delay_step <= delay_step_now;
      phase      <= phase_now + phase_step_now;
      phase_step <= phase_step_now;
    end
  end

  // --------------------------------------------------------------------------
  // Bank address
  // --------------------------------------------------------------------------

  logic [4:0] whole_delay;
  logic [4:0] sample_delay;
  logic [4:0] slot;

  assign whole_delay  = delay_now[11:7];
  assign sample_delay = (whole_delay > 5'd28) ? 5'd28 : whole_delay;
  assign slot         = frame_slot - sample_delay;

  logic [5:0] pipe_valid;
  logic [5:0] pipe_first;
  logic [5:0] pipe_last;

  assign read_valid = pipe_valid[0];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 6'd0;
      pipe_first <= 6'd0;
      pipe_last  <= 6'd0;
    end else begin
      pipe_valid <= {pipe_valid[4:0], ctl_valid};
      pipe_first <= {pipe_first[4:0], first};
      pipe_last  <= {pipe_last[4:0], last};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 2'd0;
      read_addr <= 9'd0;
    end else if (ctl_valid) begin
      read_bank <= ctl_stave[1:0];
      read_addr <= {ctl_stave[5:2], slot};
    end
  end

  // --------------------------------------------------------------------------
  // Sine lookup, timed to meet the returning sample
  // --------------------------------------------------------------------------

  logic [3:0][7:0]    index_pipe;
  logic signed [11:0] sin_value;
  logic signed [11:0] cos_value;
  logic signed [11:0] sin_held;
  logic signed [11:0] cos_held;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_pipe <= '0;
    end else begin
      index_pipe <= {index_pipe[2:0], phase_now[11:4]};
    end
  end

  sine_table u_sine (
    .index     (index_pipe[3]),
    .sin_value (sin_value),
    .cos_value (cos_value)
  );

  // --------------------------------------------------------------------------
  // Complex MAC
  // --------------------------------------------------------------------------

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 16'sd0;
      sample_q <= 16'sd0;
      sin_held <= 12'sd0;
      cos_held <= 12'sd0;
    end else if (pipe_valid[3]) begin
      sample_i <= read_data[31:16];
      sample_q <= read_data[15:0];
      sin_held <= sin_value;
      cos_held <= cos_value;
    end
  end

  logic signed [27:0] product_ic;
  logic signed [27:0] product_qs;
  logic signed [27:0] product_is;
  logic signed [27:0] product_qc;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= 28'sd0;
      product_qs <= 28'sd0;
      product_is <= 28'sd0;
      product_qc <= 28'sd0;
    end else if (pipe_valid[4]) begin
      product_ic <= sample_i * cos_held;
      product_qs <= sample_q * sin_held;
      product_is <= sample_i * sin_held;
      product_qc <= sample_q * cos_held;
    end
  end

  // 64 terms of at most 2^27 each stay below 2^33
  logic signed [33:0] acc_i;
  logic signed [33:0] acc_q;
  logic signed [33:0] base_i;
  logic signed [33:0] base_q;

  assign base_i = pipe_first[5] ? 34'sd0 : acc_i;
  assign base_q = pipe_first[5] ? 34'sd0 : acc_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= 34'sd0;
      acc_q <= 34'sd0;
    end else if (pipe_valid[5]) begin
      acc_i <= base_i + 34'(product_ic) - 34'(product_qs);
      acc_q <= base_q + 34'(product_is) + 34'(product_qc);
    end
  end

  // --------------------------------------------------------------------------
  // Beam sum
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pipe_valid[5] && pipe_last[5];
    end
  end

  // The tag is taken with stave 63, because the next beam's control arrives
  // before this beam's sum leaves
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_swath <= 1'b0;
      sum_beam  <= 7'd0;
    end else if (ctl_valid && last) begin
      sum_swath <= ctl_swath;
      sum_beam  <= ctl_beam;
    end
  end

  assign sum_i = acc_i[33:10];
  assign sum_q = acc_q[33:10];

endmodule
