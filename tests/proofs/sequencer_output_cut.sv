// ==========================================================================
// sequencer_output_cut.sv
// Lane sequencer and beam output, cut for mutant proofs
// ==========================================================================

module sequencer_output_cut #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Sequencer
  input  logic [5:0]             snapshot_gray,
  input  logic                   window_full,
  input  logic                   rx_running,
  input  logic [1:0]             cmd_start,
  input  logic [1:0]             cmd_stop,
  output logic                   frame_running,
  output logic                   snapshot_event,
  output logic                   frame_start,
  output logic [1:0]             start_effect,
  output logic [1:0]             swath_enabled,
  output logic [1:0]             active_page,
  output logic [1:0]             start_pending,
  output logic [1:0]             stop_pending,
  output logic                   rx_running_seen,
  output logic                   window_full_seen,
  output logic                   snapshot_skipped,
  output logic [5:0]             last_snapshot,
  output logic [1:0]             table_read_en,
  output logic [7:0]             table_read_addr,
  input  logic [47:0]            table_read_data_a,
  input  logic [47:0]            table_read_data_b,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][5:0]  lane_stave,
  output logic [LANES-1:0]       lane_swath,
  output logic [LANES-1:0][6:0]  lane_beam,
  output logic [4:0]             frame_slot,
  output logic [47:0]            table_word,

  // Beam output
  input  logic                   word_valid,
  input  logic [31:0]            word,
  output logic                   beam_valid,
  output logic                   beam_first,
  output logic [31:0]            beam_data,
  input  logic                   beam_ready
);

  // Reset held in the first cycle, so both copies start from it. After
  // that rst_n is free in every cycle, as asserted by the pin at any time.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  // Left out of the comparison. frame_len differs in the mutant while no
  // swath is enabled, and only u_beam_out reads it. fifo_room is read only
  // by u_sequencer, and it is a register, which the miter compares anyway.
  logic [8:0] fifo_room;
  logic [8:0] frame_len;

  lane_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (reset_n),
    .snapshot_gray     (snapshot_gray),
    .window_full       (window_full),
    .rx_running        (rx_running),
    .cmd_start         (cmd_start),
    .cmd_stop          (cmd_stop),
    .fifo_room         (fifo_room),
    .frame_running     (frame_running),
    .snapshot_event    (snapshot_event),
    .frame_start       (frame_start),
    .start_effect      (start_effect),
    .frame_len         (frame_len),
    .swath_enabled     (swath_enabled),
    .active_page       (active_page),
    .start_pending     (start_pending),
    .stop_pending      (stop_pending),
    .rx_running_seen   (rx_running_seen),
    .window_full_seen  (window_full_seen),
    .snapshot_skipped  (snapshot_skipped),
    .last_snapshot     (last_snapshot),
    .table_read_en     (table_read_en),
    .table_read_addr   (table_read_addr),
    .table_read_data_a (table_read_data_a),
    .table_read_data_b (table_read_data_b),
    .lane_valid        (lane_valid),
    .lane_stave        (lane_stave),
    .lane_swath        (lane_swath),
    .lane_beam         (lane_beam),
    .frame_slot        (frame_slot),
    .table_word        (table_word)
  );

  beam_output u_beam_out (
    .clk         (clk),
    .rst_n       (reset_n),
    .frame_start (frame_start),
    .frame_len   (frame_len),
    .word_valid  (word_valid),
    .word        (word),
    .fifo_room   (fifo_room),
    .beam_valid  (beam_valid),
    .beam_first  (beam_first),
    .beam_data   (beam_data),
    .beam_ready  (beam_ready)
  );

endmodule
