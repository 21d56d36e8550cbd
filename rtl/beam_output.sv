// ==========================================================================
// beam_output.sv
// Beam FIFO, frame marking and beam stream port
// ==========================================================================

module beam_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [8:0]  frame_len,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic [8:0]  fifo_room,
  output logic        beam_valid,
  output logic        beam_first,
  output logic [31:0] beam_data,
  input  logic        beam_ready
);

  // beam_ready arrives late, so every register that depends on it selects
  // between values prepared from registers alone.
  logic accept;
  logic output_load;
  logic read_issue;

  assign accept = beam_valid & beam_ready;

  // ------------------------------------------------------------------------
  // Room accounting
  // ------------------------------------------------------------------------

  logic [8:0] room_started;
  logic [8:0] room_accepted;

  assign room_started  = frame_start ? fifo_room - frame_len : fifo_room;
  assign room_accepted = room_started + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_room <= 9'd256;
    end else if (accept) begin
      fifo_room <= room_accepted;
    end else begin
      fifo_room <= room_started;
    end
  end

  // ------------------------------------------------------------------------
  // Frame-length queue
  // ------------------------------------------------------------------------

  // Lengths are kept minus one. The head is taken when the first word of its
  // frame is read from the SRAM. Four entries cover the 64-word frames of a
  // single swath at LANES = 2, of which at most three wait behind the head.
  logic [7:0] queue_length [4];
  logic [1:0] queue_push_index;
  logic [1:0] queue_pop_index;
  logic [7:0] queue_head;
  logic [7:0] words_left;
  logic       frame_head;
  logic       queue_pop;
  logic [7:0] pushed_length;

  assign frame_head    = words_left == 8'd0;
  assign queue_pop     = read_issue & frame_head;
  assign pushed_length = 8'(frame_len - 9'd1);
  assign queue_head    = queue_length[queue_pop_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_length[0] <= '0;
      queue_length[1] <= '0;
      queue_length[2] <= '0;
      queue_length[3] <= '0;
    end else if (frame_start) begin
      queue_length[queue_push_index] <= pushed_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_push_index <= '0;
    end else if (frame_start) begin
      queue_push_index <= queue_push_index + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pop_index <= '0;
    end else if (queue_pop) begin
      queue_pop_index <= queue_pop_index + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (queue_pop) begin
      words_left <= queue_head;
    end else if (read_issue) begin
      words_left <= words_left - 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Write port
  // ------------------------------------------------------------------------

  // The address registers hold the last slot used and start at 255, so the
  // first word goes to slot 0.
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= 8'hff;
      write_data    <= '0;
    end else begin
      write_enable <= word_valid;
      write_data   <= word;
      if (word_valid) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------------

  // stored counts words written and not yet read. in_flight counts words
  // read and not yet accepted, at most four, which covers the four cycles
  // from a read to its acceptance at full rate.
  logic [8:0]  stored;
  logic [2:0]  in_flight;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_first;
  logic [31:0] read_data;

  assign read_issue = (stored != 9'd0) & ((in_flight != 3'd4) | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (word_valid && !read_issue) begin
      stored <= stored + 9'd1;
    end else if (!word_valid && read_issue) begin
      stored <= stored - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (read_issue && !accept) begin
      in_flight <= in_flight + 3'd1;
    end else if (!read_issue && accept) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      read_address <= 8'hff;
      read_first   <= 1'b0;
    end else begin
      read_enable <= read_issue;
      read_first  <= frame_head;
      if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  beam_fifo u_fifo (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ------------------------------------------------------------------------
  // Prefetch buffer
  // ------------------------------------------------------------------------

  // Three entries hold the words still in flight when beam_ready falls.
  logic        read_returned;
  logic        returned_first;
  logic [32:0] prefetch [0:2];
  logic [1:0]  prefetch_write_slot;
  logic [1:0]  prefetch_read_slot;
  logic [1:0]  prefetch_count;
  logic        prefetch_pop;

  assign output_load  = ~beam_valid | beam_ready;
  assign prefetch_pop = output_load & (prefetch_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returned  <= 1'b0;
      returned_first <= 1'b0;
    end else begin
      read_returned  <= read_enable;
      returned_first <= read_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch[0] <= '0;
      prefetch[1] <= '0;
      prefetch[2] <= '0;
    end else if (read_returned) begin
      prefetch[prefetch_write_slot] <= {returned_first, read_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_write_slot <= '0;
    end else if (read_returned) begin
      prefetch_write_slot <= (prefetch_write_slot == 2'd2) ? 2'd0 : prefetch_write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_read_slot <= '0;
    end else if (prefetch_pop) begin
      prefetch_read_slot <= (prefetch_read_slot == 2'd2) ? 2'd0 : prefetch_read_slot + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (read_returned && !prefetch_pop) begin
      prefetch_count <= prefetch_count + 2'd1;
    end else if (!read_returned && prefetch_pop) begin
      prefetch_count <= prefetch_count - 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Beam stream registers
  // ------------------------------------------------------------------------

  logic [32:0] prefetch_head;

  // Slot 3 never holds a word; it reads slot 0 so the select stays defined
  assign prefetch_head = (prefetch_read_slot == 2'd2) ? prefetch[2] : (prefetch_read_slot == 2'd1) ? prefetch[1] : prefetch[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_first <= 1'b0;
      beam_data  <= '0;
    end else if (prefetch_pop) begin
      beam_valid <= 1'b1;
      beam_first <= prefetch_head[32];
      beam_data  <= prefetch_head[31:0];
    end else if (output_load) begin
      beam_valid <= 1'b0;
      beam_first <= 1'b0;
    end
  end

endmodule
