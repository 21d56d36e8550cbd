// ==========================================================================
// drain_monitor.sv
// Snapshot event to last beam word, seen at the ports
// ==========================================================================

`timescale 1ns/1ps

module drain_monitor (
  input logic core_clk,
  input logic rx_clk,
  input logic rx_rst_n,
  input logic stave_valid,
  input logic stave_first,
  input logic beam_valid,
  input logic beam_first,
  input logic beam_ready
);

  // ------------------------------------------------------------------------
  // Snapshot events
  // ------------------------------------------------------------------------

  // A snapshot is complete at the rx edge that takes stave 63. The event is
  // dated at the first core edge after it; the bench staggers the clocks,
  // so the two edges never coincide.
  int     staves;
  int     completed;
  int     seen;
  longint rx_cycle;
  longint completed_rx;
  longint core_cycle;
  longint event_cycle;
  longint event_rx;
  bit     event_now;

  always @(posedge rx_clk) begin
    rx_cycle <= rx_cycle + 1;
    if (!rx_rst_n) begin
      staves <= 0;
    end else if (stave_valid) begin
      if (stave_first)
        staves <= 1;
      else if (staves > 0 && staves < 64)
        staves <= staves + 1;
      if (!stave_first && staves == 63) begin
        completed    <= completed + 1;
        completed_rx <= rx_cycle;
      end
    end
  end

  assign event_now = (seen != completed);

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (event_now) begin
      seen        <= completed;
      event_cycle <= core_cycle;
      event_rx    <= completed_rx;
    end
  end

  // ------------------------------------------------------------------------
  // Frames on the beam port
  // ------------------------------------------------------------------------

  // A frame is measured only when it holds both swaths, starts after a
  // snapshot event and sees beam_ready high in each of its cycles. The
  // window is counted from its last word to the next snapshot event, and
  // the least one is taken over sample periods of the nominal 512 rx
  // cycles, since the workload pauses the staves around its ring writes.
  localparam int SAMPLE_RX_CYCLES = 512;

  int     frame_words;
  int     words;
  longint frame_event;
  longint frame_event_rx;
  bit     frame_ready;
  int     frames;
  longint worst;
  longint least_window;
  longint last_accept;
  bit     window_open;

  initial begin
    // Two swaths of 32 x LANES beams, from the bench's own +lanes
    if (!$value$plusargs("lanes=%d", frame_words))
      frame_words = 2;
    frame_words   = 64 * frame_words;

    staves        = 0;
    completed     = 0;
    seen          = 0;
    rx_cycle      = 0;
    completed_rx  = 0;
    core_cycle    = 0;
    event_cycle   = -1;
    event_rx      = 0;
    words         = 0;
    frames        = 0;
    worst         = 0;
    least_window  = -1;
    window_open   = 1'b0;
  end

  always @(posedge core_clk) begin
    if (words > 0 && !beam_ready)
      frame_ready <= 1'b0;

    if (event_now && window_open) begin
      window_open <= 1'b0;
      if (completed_rx - frame_event_rx == SAMPLE_RX_CYCLES &&
          (least_window < 0 || core_cycle - last_accept < least_window))
        least_window <= core_cycle - last_accept;
      $display("%0.1f ns DRAIN window %0d core cycles to the next snapshot event, %0d rx cycles after the last",
               $realtime, core_cycle - last_accept, completed_rx - frame_event_rx);
    end

    if (beam_valid && beam_ready) begin
      if (beam_first) begin
        words          <= 1;
        frame_event    <= event_cycle;
        frame_event_rx <= event_rx;
        frame_ready    <= 1'b1;
        window_open    <= 1'b0;
      end else if (words > 0) begin
        words <= words + 1;
      end

      if (!beam_first && words == frame_words - 1 && frame_ready && frame_event >= 0) begin
        frames      <= frames + 1;
        last_accept <= core_cycle;
        window_open <= 1'b1;
        if (core_cycle - frame_event > worst)
          worst <= core_cycle - frame_event;
        $display("%0.1f ns DRAIN frame %0d: last word accepted %0d core cycles after its snapshot event",
                 $realtime, frames, core_cycle - frame_event);
      end
    end
  end

  final
    $display("DRAIN events %0d, frames %0d, worst %0d core cycles, least window %0d core cycles in a sample period of %0d rx cycles",
             seen, frames, worst, least_window, SAMPLE_RX_CYCLES);

endmodule

bind pushkar_tdb_tb drain_monitor u_drain_monitor (.*);
