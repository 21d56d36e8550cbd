// ==========================================================================
// stave_writer.sv
// Stave intake, shading and stave bank writes
// ==========================================================================

module stave_writer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          stave_valid,
  input  logic          stave_first,
  input  logic [31:0]   stave_data,
  input  logic [1023:0] shading,
  input  logic          frame_running,
  output logic [3:0]    bank_we,
  output logic [8:0]    bank_addr,
  output logic [31:0]   bank_wdata,
  output logic [5:0]    snapshot_gray,
  output logic          window_full,
  output logic [5:0]    snapshot_count,
  output logic          armed,
  output logic          stave_dropped
);

  // Shading of one component
  function automatic logic [15:0] shade(input logic [15:0] sample, input logic [15:0] coefficient);
    logic signed [15:0] value;
    logic signed [16:0] gain;
    logic signed [31:0] product;
    logic signed [31:0] scaled;
    value   = sample;
    gain    = {1'b0, coefficient};
    product = value * gain;
    scaled  = product >>> 15;
    if (scaled > 32'sd32767) begin
      return 16'h7fff;
    end
    if (scaled < -32'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Frame-running level from the core
  // --------------------------------------------------------------------------

  logic       frame_running_sync;
  logic [1:0] settle;

  sync_bit #(.STAGES(2)) u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_running),
    .q     (frame_running_sync)
  );

  // The synchronizer shows its reset value for two cycles after the reset
  // ends, so the level is trusted only once settle is full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (settle[1] && !frame_running_sync) begin
      armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic        input_first;
  logic [31:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_data  <= 32'd0;
    end else begin
      input_valid <= stave_valid;
      input_first <= stave_first;
      input_data  <= stave_data;
    end
  end

  // --------------------------------------------------------------------------
  // Stave numbering
  // --------------------------------------------------------------------------

  logic       in_snapshot;
  logic       storing;
  logic [5:0] next_stave;
  logic [5:0] stave;
  logic       take_first;
  logic       take_next;
  logic       take;
  logic       beyond;
  logic       store;
  logic       complete;
  logic [5:0] written;
  logic [5:0] store_limit;
  logic [5:0] past_limit;

  assign take_first = input_valid && input_first && armed;
  assign take_next  = input_valid && !input_first && in_snapshot;
  assign take       = take_first || take_next;
  assign stave      = input_first ? 6'd0 : next_stave;
  assign complete   = take && (stave == 6'd63);

  // Snapshots left to a running frame
  //
  // A frame for snapshot m reads slots m - 28 to m, so the writer may
  // store m + 1 to m + 3 while it runs and drops every later snapshot
  // whole. The frame starts within a few core cycles of m's count, and
  // its level arrives here through two stages, long before m + 1 can
  // complete, so m + 3 is the count before the level rose plus two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_limit <= 6'd0;
    end else if (!frame_running_sync) begin
      store_limit <= written + 6'd2;
    end
  end

  // Once a snapshot is dropped, every later one is dropped until the
  // frame ends, so a core clock stopped mid-frame never lets the 6-bit
  // difference wrap back into the frame's slots.
  logic dropping;

  assign past_limit = written - store_limit;
  assign beyond     = frame_running_sync && (dropping || (!past_limit[5] && (past_limit != 6'd0)));
  assign store      = take && (input_first ? !beyond : storing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (!frame_running_sync) begin
      dropping <= 1'b0;
    end else if (take_first && beyond) begin
      dropping <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_snapshot <= 1'b0;
      storing     <= 1'b0;
      next_stave  <= 6'd0;
    end else if (take) begin
      in_snapshot <= !complete;
      storing     <= store;
      next_stave  <= stave + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stave_dropped <= 1'b0;
    end else begin
      stave_dropped <= input_valid && !store;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot count and window
  // --------------------------------------------------------------------------

  // Dropped snapshots count too, so that the events and the NCOs keep
  // sample time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 6'd0;
    end else if (complete) begin
      written <= written + 6'd1;
    end
  end

  // The window needs 29 stored snapshots in a row. It is set with the
  // last stave of the 29th and cleared with the last stave of a dropped
  // snapshot, each one cycle ahead of the count, so the core never sees
  // the count move before the window level that goes with it.
  logic [4:0] stored_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_run  <= 5'd0;
      window_full <= 1'b0;
    end else if (complete && !storing) begin
      stored_run  <= 5'd0;
      window_full <= 1'b0;
    end else if (complete && storing && !window_full) begin
      stored_run  <= stored_run + 5'd1;
      window_full <= (stored_run == 5'd28);
    end
  end

  // The count moves at the edge that writes the last stave into the bank.
  // Only the Gray form is registered, because its top bit equals the
  // binary one and synthesis would merge the two registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_gray <= 6'd0;
    end else begin
      snapshot_gray <= written ^ (written >> 1);
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      snapshot_count[bit_index] = ^(snapshot_gray >> bit_index);
    end
  end

  // --------------------------------------------------------------------------
  // Shading and bank port A registers
  // --------------------------------------------------------------------------

  logic [15:0] coefficient;

  assign coefficient = shading[16 * stave +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we <= 4'd0;
    end else if (store) begin
      bank_we <= 4'd1 << stave[1:0];
    end else begin
      bank_we <= 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr  <= 9'd0;
      bank_wdata <= 32'd0;
    end else if (store) begin
      bank_addr  <= {stave[5:2], written[4:0]};
      bank_wdata <= {shade(input_data[31:16], coefficient), shade(input_data[15:0], coefficient)};
    end
  end

endmodule
