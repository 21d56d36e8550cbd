// ==========================================================================
// sequencer_lane_cut.sv
// Lane sequencer, steering tables and lanes, cut for mutant proofs
// ==========================================================================

module sequencer_lane_cut #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Sequencer
  input  logic [5:0]             snapshot_gray,
  input  logic                   window_full,
  input  logic                   rx_running,
  input  logic [1:0]             cmd_start,
  input  logic [1:0]             cmd_stop,
  input  logic [8:0]             fifo_room,
  output logic                   frame_running,
  output logic                   snapshot_event,
  output logic                   frame_start,
  output logic [1:0]             start_effect,
  output logic [8:0]             frame_len,
  output logic [1:0]             swath_enabled,
  output logic [1:0]             active_page,
  output logic [1:0]             start_pending,
  output logic [1:0]             stop_pending,
  output logic                   rx_running_seen,
  output logic                   window_full_seen,
  output logic                   snapshot_skipped,
  output logic [5:0]             last_snapshot,

  // Table ring port
  input  logic                   tbl_req,
  input  logic                   tbl_swath,
  input  logic                   tbl_write,
  input  logic [7:0]             tbl_addr,
  input  logic [47:0]            tbl_wdata,
  output logic [1:0]             tbl_done,
  output logic [1:0]             tbl_error,
  output logic [1:0][47:0]       tbl_rdata,

  // Lanes
  output logic [LANES-1:0]       lane_read_valid,
  output logic [LANES-1:0][1:0]  lane_read_bank,
  output logic [LANES-1:0][8:0]  lane_read_addr,
  input  logic [LANES-1:0][31:0] lane_read_data,
  output logic [LANES-1:0]       lane_sum_valid,
  output logic [LANES-1:0]       lane_sum_swath,
  output logic [LANES-1:0][6:0]  lane_sum_beam,
  output logic [LANES-1:0][23:0] lane_sum_i,
  output logic [LANES-1:0][23:0] lane_sum_q,

  // Registers compared under a condition
  output logic                   compared_swath_now,
  output logic [1+LANES:0]       compared_chain_swath,
  output logic [LANES-1:0][31:0] compared_index_pipe
);

  // Reset held in the first cycle, so both copies start from it. After
  // that rst_n is free in every cycle, as asserted by the pin at any time.
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  // Left out of the comparison, since the tables and lanes of this cut are
  // their only readers. Of these, table_read_addr, lane_swath and
  // table_word differ in the mutant after a one-swath frame.
  logic [1:0]             table_read_en;
  logic [7:0]             table_read_addr;
  logic [47:0]            table_read_data_a;
  logic [47:0]            table_read_data_b;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][5:0]  lane_stave;
  logic [LANES-1:0]       lane_swath;
  logic [LANES-1:0][6:0]  lane_beam;
  logic [4:0]             frame_slot;
  logic [47:0]            table_word;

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

  steering_table #(
    .SWATH (1'b0)
  ) u_table_a (
    .clk         (clk),
    .rst_n       (reset_n),
    .active_page (active_page[0]),
    .read_en     (table_read_en[0]),
    .read_addr   (table_read_addr),
    .read_data   (table_read_data_a),
    .tbl_req     (tbl_req),
    .tbl_swath   (tbl_swath),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done[0]),
    .tbl_error   (tbl_error[0]),
    .tbl_rdata   (tbl_rdata[0])
  );

  steering_table #(
    .SWATH (1'b1)
  ) u_table_b (
    .clk         (clk),
    .rst_n       (reset_n),
    .active_page (active_page[1]),
    .read_en     (table_read_en[1]),
    .read_addr   (table_read_addr),
    .read_data   (table_read_data_b),
    .tbl_req     (tbl_req),
    .tbl_swath   (tbl_swath),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done[1]),
    .tbl_error   (tbl_error[1]),
    .tbl_rdata   (tbl_rdata[1])
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk        (clk),
      .rst_n      (reset_n),
      .scan_en    (scan_en),
      .enable     (frame_running),
      .ctl_valid  (lane_valid[lane]),
      .ctl_stave  (lane_stave[lane]),
      .ctl_swath  (lane_swath[lane]),
      .ctl_beam   (lane_beam[lane]),
      .frame_slot (frame_slot),
      .table_word (table_word),
      .read_valid (lane_read_valid[lane]),
      .read_bank  (lane_read_bank[lane]),
      .read_addr  (lane_read_addr[lane]),
      .read_data  (lane_read_data[lane]),
      .sum_valid  (lane_sum_valid[lane]),
      .sum_swath  (lane_sum_swath[lane]),
      .sum_beam   (lane_sum_beam[lane]),
      .sum_i      (lane_sum_i[lane]),
      .sum_q      (lane_sum_q[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Registers compared under a condition
  // --------------------------------------------------------------------------

  // The mutant sets swath_now when a one-swath frame ends. The value moves
  // down chain_swath and, through table_word, into the lanes' index pipes,
  // so these registers are compared only while they are read, and the
  // miter leaves them out of its own comparison of every register. Lane L
  // takes its table word, selected by chain stage 2, when its own stage
  // 2 + L holds stave 0. That use is carried back one stage a cycle, which
  // keeps the comparison inductive.
  localparam int DEPTH = 2 + LANES;

  logic [DEPTH-1:0] stave_zero;
  logic [DEPTH-1:0] swath_used;
  logic             swath_now_used;

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stave_zero
    assign stave_zero[stage] = u_sequencer.chain_valid[stage] && (u_sequencer.chain_stave[stage] == 6'd0);
  end

  always_comb begin
    swath_now_used = u_sequencer.reading;
    for (int ahead = 0; ahead < LANES - 1; ahead++) begin
      swath_now_used = swath_now_used || stave_zero[ahead];
    end
    for (int stage = 0; stage < DEPTH; stage++) begin
      swath_used[stage] = u_sequencer.chain_valid[stage];
      for (int ahead = 1; ahead < LANES; ahead++) begin
        if (stage + ahead < DEPTH) begin
          swath_used[stage] = swath_used[stage] || stave_zero[stage + ahead];
        end
      end
    end
  end

  assign compared_swath_now   = swath_now_used && u_sequencer.swath_now;
  assign compared_chain_swath = swath_used & u_sequencer.chain_swath;

  // A stage of the index pipe is read only when valid
  for (genvar lane = 0; lane < LANES; lane++) begin : g_compared
    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
      assign compared_index_pipe[lane][8*stage +: 8] = g_lane[lane].u_lane.pipe_valid[stage] ? g_lane[lane].u_lane.index_pipe[stage] : 8'd0;
    end
  end

endmodule
