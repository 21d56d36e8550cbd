// ==========================================================================
// pushkar_tdb.sv
// Pushkar-TDB beamformer and transmit scheduler, top level
// ==========================================================================

module pushkar_tdb #(
  parameter int LANES = 4
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Stave stream
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        stave_valid,
  input  logic        stave_first,
  input  logic [31:0] stave_data,

  // Beam stream
  output logic        beam_valid,
  output logic        beam_first,
  output logic [31:0] beam_data,
  input  logic        beam_ready,

  // Ping requests
  input  logic        ping_valid,
  input  logic [31:0] ping_data,
  output logic        ping_ready,

  // Sector fires
  output logic [7:0]  sector_fire,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ========================================================================
  // Resets
  // ========================================================================

  logic core_reset_n;
  logic rx_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_pin_n (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_reset_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ========================================================================
  // Signals
  // ========================================================================

  // Stave writer and banks
  logic [1023:0]          shading;
  logic [3:0]             writer_bank_we;
  logic [8:0]             writer_bank_addr;
  logic [31:0]            writer_bank_wdata;
  logic [5:0]             snapshot_gray;
  logic                   window_full;
  logic [5:0]             snapshot_count;
  logic                   writer_armed;
  logic                   stave_dropped;
  logic [3:0]             bank_re;
  logic [3:0][8:0]        bank_addr;
  logic [3:0][31:0]       bank_rdata;

  // Sequencer
  logic [1:0]             cmd_start;
  logic [1:0]             cmd_stop;
  logic [8:0]             fifo_room;
  logic                   frame_running;
  logic                   snapshot_event;
  logic                   frame_start;
  logic [1:0]             start_effect;
  logic [8:0]             frame_len;
  logic [1:0]             swath_enabled;
  logic [1:0]             active_page;
  logic [1:0]             start_pending;
  logic [1:0]             stop_pending;
  logic                   rx_running_seen;
  logic                   window_full_seen;
  logic                   snapshot_skipped;
  logic [5:0]             last_snapshot;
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

  // Lanes
  logic [LANES-1:0]       lane_read_valid;
  logic [LANES-1:0][1:0]  lane_read_bank;
  logic [LANES-1:0][8:0]  lane_read_addr;
  logic [LANES-1:0][31:0] lane_read_data;
  logic [LANES-1:0]       lane_sum_valid;
  logic [LANES-1:0]       lane_sum_swath;
  logic [LANES-1:0][6:0]  lane_sum_beam;
  logic [LANES-1:0][23:0] lane_sum_i;
  logic [LANES-1:0][23:0] lane_sum_q;

  // Merged beam sums and filter output
  logic                   sum_valid;
  logic                   sum_swath;
  logic [6:0]             sum_beam;
  logic signed [23:0]     sum_i;
  logic signed [23:0]     sum_q;
  logic                   word_valid;
  logic [31:0]            word;

  // Configuration and counters
  logic [15:0]            nco_inc_a;
  logic [15:0]            nco_inc_b;
  logic [2:0]             lp_shift_a;
  logic [2:0]             lp_shift_b;
  logic [15:0]            slot_len;
  logic                   ping_booked;
  logic                   ping_dropped;

  // Table ring port
  logic                   tbl_req;
  logic                   tbl_swath;
  logic                   tbl_write;
  logic [7:0]             tbl_addr;
  logic [47:0]            tbl_wdata;
  logic                   tbl_done_a;
  logic                   tbl_done_b;
  logic                   tbl_error_a;
  logic                   tbl_error_b;
  logic [47:0]            tbl_rdata_a;
  logic [47:0]            tbl_rdata_b;

  // Register handshakes
  logic                   core_request_toggle;
  logic [13:0]            core_request_addr;
  logic                   core_request_write;
  logic [47:0]            core_request_wdata;
  logic                   core_ack_toggle;
  logic                   core_ack_error;
  logic [47:0]            core_ack_rdata;
  logic                   rx_request_toggle;
  logic [11:0]            rx_request_addr;
  logic                   rx_request_write;
  logic [15:0]            rx_request_wdata;
  logic                   rx_ack_toggle;
  logic                   rx_ack_error;
  logic [15:0]            rx_ack_rdata;

  // ========================================================================
  // Receive path, rx domain
  // ========================================================================

  stave_writer u_writer (
    .clk            (rx_clk),
    .rst_n          (rx_reset_n),
    .stave_valid    (stave_valid),
    .stave_first    (stave_first),
    .stave_data     (stave_data),
    .shading        (shading),
    .frame_running  (frame_running),
    .bank_we        (writer_bank_we),
    .bank_addr      (writer_bank_addr),
    .bank_wdata     (writer_bank_wdata),
    .snapshot_gray  (snapshot_gray),
    .window_full    (window_full),
    .snapshot_count (snapshot_count),
    .armed          (writer_armed),
    .stave_dropped  (stave_dropped)
  );

  // ========================================================================
  // Stave banks, port A rx and port B core
  // ========================================================================

  stave_bank u_bank_0 (
    .a_clk   (rx_clk),
    .a_we    (writer_bank_we[0]),
    .a_addr  (writer_bank_addr),
    .a_wdata (writer_bank_wdata),
    .b_clk   (core_clk),
    .b_re    (bank_re[0]),
    .b_addr  (bank_addr[0]),
    .b_rdata (bank_rdata[0])
  );

  stave_bank u_bank_1 (
    .a_clk   (rx_clk),
    .a_we    (writer_bank_we[1]),
    .a_addr  (writer_bank_addr),
    .a_wdata (writer_bank_wdata),
    .b_clk   (core_clk),
    .b_re    (bank_re[1]),
    .b_addr  (bank_addr[1]),
    .b_rdata (bank_rdata[1])
  );

  stave_bank u_bank_2 (
    .a_clk   (rx_clk),
    .a_we    (writer_bank_we[2]),
    .a_addr  (writer_bank_addr),
    .a_wdata (writer_bank_wdata),
    .b_clk   (core_clk),
    .b_re    (bank_re[2]),
    .b_addr  (bank_addr[2]),
    .b_rdata (bank_rdata[2])
  );

  stave_bank u_bank_3 (
    .a_clk   (rx_clk),
    .a_we    (writer_bank_we[3]),
    .a_addr  (writer_bank_addr),
    .a_wdata (writer_bank_wdata),
    .b_clk   (core_clk),
    .b_re    (bank_re[3]),
    .b_addr  (bank_addr[3]),
    .b_rdata (bank_rdata[3])
  );

  // ========================================================================
  // Beam forming, core domain
  // ========================================================================

  lane_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .snapshot_gray     (snapshot_gray),
    .window_full       (window_full),
    .rx_running        (rx_reset_n),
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
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .active_page (active_page[0]),
    .read_en     (table_read_en[0]),
    .read_addr   (table_read_addr),
    .read_data   (table_read_data_a),
    .tbl_req     (tbl_req),
    .tbl_swath   (tbl_swath),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done_a),
    .tbl_error   (tbl_error_a),
    .tbl_rdata   (tbl_rdata_a)
  );

  steering_table #(
    .SWATH (1'b1)
  ) u_table_b (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .active_page (active_page[1]),
    .read_en     (table_read_en[1]),
    .read_addr   (table_read_addr),
    .read_data   (table_read_data_b),
    .tbl_req     (tbl_req),
    .tbl_swath   (tbl_swath),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done_b),
    .tbl_error   (tbl_error_b),
    .tbl_rdata   (tbl_rdata_b)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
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

  crossbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .lane_read_valid (lane_read_valid),
    .lane_read_bank  (lane_read_bank),
    .lane_read_addr  (lane_read_addr),
    .lane_read_data  (lane_read_data),
    .bank_re         (bank_re),
    .bank_addr       (bank_addr),
    .bank_rdata      (bank_rdata)
  );

  lane_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .lane_sum_valid (lane_sum_valid),
    .lane_sum_swath (lane_sum_swath),
    .lane_sum_beam  (lane_sum_beam),
    .lane_sum_i     (lane_sum_i),
    .lane_sum_q     (lane_sum_q),
    .sum_valid      (sum_valid),
    .sum_swath      (sum_swath),
    .sum_beam       (sum_beam),
    .sum_i          (sum_i),
    .sum_q          (sum_q)
  );

  // ========================================================================
  // Filter and beam output
  // ========================================================================

  separation_filter u_filter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .snapshot_event (snapshot_event),
    .frame_start    (frame_start),
    .start_effect   (start_effect),
    .nco_inc_a      (nco_inc_a),
    .nco_inc_b      (nco_inc_b),
    .lp_shift_a     (lp_shift_a),
    .lp_shift_b     (lp_shift_b),
    .sum_valid      (sum_valid),
    .sum_swath      (sum_swath),
    .sum_beam       (sum_beam),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .word_valid     (word_valid),
    .word           (word)
  );

  beam_output u_beam_out (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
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

  // ========================================================================
  // Transmit scheduler
  // ========================================================================

  transmit_scheduler u_scheduler (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .ping_valid  (ping_valid),
    .ping_data   (ping_data),
    .slot_len    (slot_len),
    .scan_en     (scan_en),
    .ping_ready  (ping_ready),
    .sector_fire (sector_fire),
    .booked      (ping_booked),
    .dropped     (ping_dropped)
  );

  // ========================================================================
  // Register ring and register banks
  // ========================================================================

  // The running levels are the reset synchronizer outputs. Each receiving
  // side synchronizes them in two stages, one ahead of the toggles.
  ring_node u_ring (
    .clk                 (ring_clk),
    .rst_n               (ring_reset_n),
    .in_valid            (ring_in_valid),
    .in_data             (ring_in_data),
    .out_valid           (ring_out_valid),
    .out_data            (ring_out_data),
    .core_request_toggle (core_request_toggle),
    .core_request_addr   (core_request_addr),
    .core_request_write  (core_request_write),
    .core_request_wdata  (core_request_wdata),
    .core_ack_toggle     (core_ack_toggle),
    .core_ack_error      (core_ack_error),
    .core_ack_rdata      (core_ack_rdata),
    .core_running        (core_reset_n),
    .rx_request_toggle   (rx_request_toggle),
    .rx_request_addr     (rx_request_addr),
    .rx_request_write    (rx_request_write),
    .rx_request_wdata    (rx_request_wdata),
    .rx_ack_toggle       (rx_ack_toggle),
    .rx_ack_error        (rx_ack_error),
    .rx_ack_rdata        (rx_ack_rdata),
    .rx_running          (rx_reset_n)
  );

  core_regs u_core_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .request_toggle   (core_request_toggle),
    .request_addr     (core_request_addr),
    .request_write    (core_request_write),
    .request_wdata    (core_request_wdata),
    .ring_running     (ring_reset_n),
    .ack_toggle       (core_ack_toggle),
    .ack_error        (core_ack_error),
    .ack_rdata        (core_ack_rdata),
    .cmd_start        (cmd_start),
    .cmd_stop         (cmd_stop),
    .swath_enabled    (swath_enabled),
    .active_page      (active_page),
    .start_pending    (start_pending),
    .stop_pending     (stop_pending),
    .frame_running    (frame_running),
    .rx_running_seen  (rx_running_seen),
    .window_full_seen (window_full_seen),
    .nco_inc_a        (nco_inc_a),
    .nco_inc_b        (nco_inc_b),
    .lp_shift_a       (lp_shift_a),
    .lp_shift_b       (lp_shift_b),
    .slot_len         (slot_len),
    .frame_start      (frame_start),
    .snapshot_skipped (snapshot_skipped),
    .booked           (ping_booked),
    .dropped          (ping_dropped),
    .last_snapshot    (last_snapshot),
    .tbl_req          (tbl_req),
    .tbl_swath        (tbl_swath),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (tbl_done_a | tbl_done_b),
    .tbl_error        (tbl_error_a | tbl_error_b),
    .tbl_rdata        (tbl_rdata_a | tbl_rdata_b)
  );

  rx_regs u_rx_regs (
    .clk            (rx_clk),
    .rst_n          (rx_reset_n),
    .scan_en        (scan_en),
    .request_toggle (rx_request_toggle),
    .request_addr   (rx_request_addr),
    .request_write  (rx_request_write),
    .request_wdata  (rx_request_wdata),
    .ring_running   (ring_reset_n),
    .ack_toggle     (rx_ack_toggle),
    .ack_error      (rx_ack_error),
    .ack_rdata      (rx_ack_rdata),
    .shading        (shading),
    .snapshot_count (snapshot_count),
    .window_full    (window_full),
    .armed          (writer_armed),
    .stave_dropped  (stave_dropped)
  );

endmodule
