// ==========================================================================
// lane_sequencer.sv
// Frame admission, swath control and lane schedule
// ==========================================================================

module lane_sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [5:0]            snapshot_gray,
  input  logic                  window_full,
  input  logic                  rx_running,
  input  logic [1:0]            cmd_start,
  input  logic [1:0]            cmd_stop,
  input  logic [8:0]            fifo_room,
  output logic                  frame_running,
  output logic                  snapshot_event,
  output logic                  frame_start,
  output logic [1:0]            start_effect,
  output logic [8:0]            frame_len,
  output logic [1:0]            swath_enabled,
  output logic [1:0]            active_page,
  output logic [1:0]            start_pending,
  output logic [1:0]            stop_pending,
  output logic                  rx_running_seen,
  output logic                  window_full_seen,
  output logic                  snapshot_skipped,
  output logic [5:0]            last_snapshot,
  output logic [1:0]            table_read_en,
  output logic [7:0]            table_read_addr,
  input  logic [47:0]           table_read_data_a,
  input  logic [47:0]           table_read_data_b,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0][5:0] lane_stave,
  output logic [LANES-1:0]      lane_swath,
  output logic [LANES-1:0][6:0] lane_beam,
  output logic [4:0]            frame_slot,
  output logic [47:0]           table_word
);

  // The frame ends DRAIN cycles after the counter's last stave. That is the
  // guard, the three cycles from the counter to lane 0, and the two MAC
  // stages behind the lane input register, so the lane clocks stop only
  // once every lane pipeline is empty.
  localparam int BEAMS = 32 * LANES;
  localparam int GUARD = 5 + LANES - 1;
  localparam int DRAIN = GUARD + 5;
  localparam int DEPTH = 2 + LANES;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic [5:0] gray_sync;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_gray_sync
    sync_bit #(.STAGES(3)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (snapshot_gray[bit_index]),
      .q     (gray_sync[bit_index])
    );
  end

  sync_bit #(.STAGES(3)) u_window_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (window_full),
    .q     (window_full_seen)
  );

  sync_bit #(.STAGES(2)) u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_running),
    .q     (rx_running_seen)
  );

  // --------------------------------------------------------------------------
  // Snapshot events
  // --------------------------------------------------------------------------

  logic [3:0] settle;
  logic [5:0] gray_seen;
  logic [5:0] count;
  logic       event_now;

  // The count synchronizers and gray_seen leave a core reset at zero, so
  // the first four cycles after it are not read as a change of the count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'b0000;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_seen <= 6'd0;
    end else begin
      gray_seen <= gray_sync;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      count[bit_index] = ^(gray_sync >> bit_index);
    end
  end

  assign event_now = settle[3] && rx_running_seen && (gray_sync != gray_seen);

  // --------------------------------------------------------------------------
  // Frame admission
  // --------------------------------------------------------------------------

  logic [1:0] enabled_next;
  logic [8:0] length_next;
  logic       admit;

  for (genvar swath = 0; swath < 2; swath++) begin : g_enabled
    assign enabled_next[swath] = start_pending[swath] || (swath_enabled[swath] && !stop_pending[swath]);
  end

  // The length follows from the swaths and is not registered, because its
  // low bits are constant and synthesis would remove them from a register
  function automatic logic [8:0] frame_length(input logic [1:0] swaths);
    case (swaths)
      2'b11:   return 9'(2 * BEAMS);
      2'b00:   return 9'd0;
      default: return 9'(BEAMS);
    endcase
  endfunction

  assign length_next = frame_length(enabled_next);
  assign frame_len   = frame_length(swath_enabled);

  // A frame starts only once the running level has been low for REST
  // cycles, over two rx periods, so that the stave writer sees every
  // frame end and loads its store limit afresh for the next frame.
  localparam int REST = 32;

  logic [5:0] rest_count;
  logic       rested;

  assign rested = (rest_count == 6'(REST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_count <= 6'd0;
    end else if (frame_running) begin
      rest_count <= 6'd0;
    end else if (!rested) begin
      rest_count <= rest_count + 6'd1;
    end
  end

  assign admit = event_now && !frame_running && rested && window_full_seen && (|enabled_next) &&
                 (fifo_room >= length_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_event   <= 1'b0;
      frame_start      <= 1'b0;
      snapshot_skipped <= 1'b0;
      start_effect     <= 2'b00;
    end else begin
      snapshot_event   <= event_now;
      frame_start      <= admit;
      snapshot_skipped <= event_now && !admit;
      start_effect     <= admit ? start_pending : 2'b00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swath_enabled <= 2'b00;
      active_page   <= 2'b00;
      last_snapshot <= 6'd0;
      frame_slot    <= 5'd0;
    end else if (admit) begin
      swath_enabled <= enabled_next;
      active_page   <= active_page ^ start_pending;
      last_snapshot <= count;
      frame_slot    <= count[4:0] - 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Swath commands
  // --------------------------------------------------------------------------

  // A later command replaces a pending one. A stop and a start written
  // together leave the stop pending.
  for (genvar swath = 0; swath < 2; swath++) begin : g_command
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_pending[swath] <= 1'b0;
        stop_pending[swath]  <= 1'b0;
      end else if (cmd_stop[swath]) begin
        start_pending[swath] <= 1'b0;
        stop_pending[swath]  <= 1'b1;
      end else if (cmd_start[swath]) begin
        start_pending[swath] <= 1'b1;
        stop_pending[swath]  <= 1'b0;
      end else if (admit) begin
        start_pending[swath] <= 1'b0;
        stop_pending[swath]  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stave counter and guard
  // --------------------------------------------------------------------------

  logic        reading;
  logic        swath_now;
  logic        second_swath;
  logic [10:0] stave_count;
  logic [6:0]  beam_base;
  logic [3:0]  wait_count;
  logic        swath_end;

  assign swath_end = reading && (stave_count == 11'h7ff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_running <= 1'b0;
      reading       <= 1'b0;
      swath_now     <= 1'b0;
      second_swath  <= 1'b0;
      wait_count    <= 4'd0;
    end else if (admit) begin
      frame_running <= 1'b1;
      reading       <= 1'b1;
      swath_now     <= !enabled_next[0];
      second_swath  <= &enabled_next;
    end else if (swath_end) begin
      reading       <= 1'b0;
      wait_count    <= second_swath ? 4'(GUARD - 1) : 4'(DRAIN - 1);
    end else if (frame_running && !reading) begin
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end else if (second_swath) begin
        reading       <= 1'b1;
        swath_now     <= 1'b1;
        second_swath  <= 1'b0;
      end else begin
        frame_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stave_count <= 11'd0;
    end else if (admit) begin
      stave_count <= 11'd0;
    end else if (reading) begin
      stave_count <= stave_count + 11'd1;
    end
  end

  // First beam of the group
  assign beam_base = 7'(stave_count[10:6] * LANES);

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------

  // Lane L's word is read at stave L of the counter, three cycles before the
  // lane takes its stave 0, so the word meets the lane straight from the
  // table's capture register.
  logic table_read;

  assign table_read      = reading && (stave_count[5:0] < 6'(LANES));
  assign table_read_en   = {table_read && swath_now, table_read && !swath_now};
  assign table_read_addr = {active_page[swath_now], beam_base + {5'd0, stave_count[1:0]}};

  // --------------------------------------------------------------------------
  // Lane schedule
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]      chain_valid;
  logic [DEPTH-1:0][5:0] chain_stave;
  logic [DEPTH-1:0]      chain_swath;
  logic [DEPTH-1:0][4:0] chain_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= '0;
      chain_stave <= '0;
      chain_swath <= '0;
      chain_group <= '0;
    end else begin
      chain_valid <= {chain_valid[DEPTH-2:0], reading};
      chain_stave <= {chain_stave[DEPTH-2:0], stave_count[5:0]};
      chain_swath <= {chain_swath[DEPTH-2:0], swath_now};
      chain_group <= {chain_group[DEPTH-2:0], stave_count[10:6]};
    end
  end

  // Lane L runs L cycles behind lane 0, so it works on stave (c - L) mod 64
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_valid[lane] = chain_valid[2 + lane];
    assign lane_stave[lane] = chain_stave[2 + lane];
    assign lane_swath[lane] = chain_swath[2 + lane];
    assign lane_beam[lane]  = 7'(chain_group[2 + lane] * LANES + lane);
  end

  assign table_word = chain_swath[2] ? table_read_data_b : table_read_data_a;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lockstep
    lockstep : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(lane_valid[lane] && lane_valid[lane - 1]) || (lane_stave[lane - 1] == lane_stave[lane] + 6'd1))
      else $error("lane %0d out of step with lane %0d", lane, lane - 1);
  end

endmodule
