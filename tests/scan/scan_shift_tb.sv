// ==========================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the final netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS       = 8;
  localparam realtime HALF_PERIOD  = 20.0;
  localparam int      SHOWN_ERRORS = 5;

  // ------------------------------------------------------------------------
  // Block in shift mode
  // ------------------------------------------------------------------------

  logic               clock   = 1'b0;
  logic               reset_n = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  // The tester drives all three clock pins in phase from one source.
  always #(HALF_PERIOD) clock = ~clock;

  pushkar_tdb dut (
    .core_clk       (clock),
    .rx_clk         (clock),
    .ring_clk       (clock),
    .core_rst_n     (reset_n),
    .rx_rst_n       (reset_n),
    .ring_rst_n     (reset_n),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .stave_valid    (1'b0),
    .stave_first    (1'b0),
    .stave_data     (32'd0),
    .beam_ready     (1'b0),
    .beam_valid     (),
    .beam_first     (),
    .beam_data      (),
    .ping_valid     (1'b0),
    .ping_data      (32'd0),
    .ping_ready     (),
    .sector_fire    (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  // ------------------------------------------------------------------------
  // Chains of the netlist
  // ------------------------------------------------------------------------

  int                length   [CHAINS];
  logic [CHAINS-1:0] inverted;
  int                scan_flops;
  int                longest;
  int                cycles;
  int                longest_chain;
  int                failures = 0;

  task automatic fail(input string message);
    $display("FAIL  %s", message);
    failures++;
  endtask

  task automatic read_chains();
    int value;
    longest = 0;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      fail("no scan flop count given");
      scan_flops = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        fail($sformatf("no length given for chain %0d", chain));
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        fail($sformatf("no polarity given for chain %0d", chain));
        value = 0;
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // One shift
  // ------------------------------------------------------------------------

  // Outputs are read and inputs changed at the falling edge, half a
  // period away from the rising edge that shifts. The value read is
  // given with the chain's inversion taken out.
  task automatic shift(input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] seen);
    @(negedge clock);
    seen    = scan_out ^ inverted;
    scan_in = data;
  endtask

  // ------------------------------------------------------------------------
  // Test
  // ------------------------------------------------------------------------

  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] expected;
  logic [CHAINS-1:0] stray;
  logic [CHAINS-1:0] stimulus [$];
  int                measured [CHAINS];
  int                errors   [CHAINS];
  int                limit;
  int                total;
  int                shifts = 0;

  always @(posedge clock) begin
    if (reset_n) begin
      shifts++;
    end
  end

  initial begin
    read_chains();

    // Reset pulse, then released for the rest of the run
    repeat (2) @(negedge clock);
    reset_n = 1'b1;

    // Flush with zeros
    repeat (2 * longest + 16) shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        fail($sformatf("chain %0d: scan_out[%0d] at %b after %0d shifts of zeros", chain, chain, seen[chain],
                       2 * longest + 16));
      end
    end

    // Length of each chain, one at a time, from a single 1. A 1 at
    // another output is a fault of that output's chain.
    limit = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stray           = '0;
      measured[chain] = 0;
      shift(CHAINS'(1) << chain, seen);
      for (int step = 1; step <= limit; step++) begin
        shift('0, seen);
        stray |= seen & ~(CHAINS'(1) << chain);
        if (seen[chain] !== 1'b0) begin
          measured[chain] = step;
          break;
        end
      end
      for (int other = 0; other < CHAINS; other++) begin
        if (stray[other]) begin
          fail($sformatf("chain %0d: scan_out[%0d] gave a 1 while only scan_in[%0d] carried one", other, other,
                         chain));
        end
      end
      if (measured[chain] == 0) begin
        fail($sformatf("chain %0d: the 1 from scan_in[%0d] left no scan output within %0d shifts",
                       chain, chain, limit));
      end else if (measured[chain] != length[chain]) begin
        fail($sformatf("chain %0d: %0d flops measured, %0d in the netlist", chain, measured[chain], length[chain]));
      end

      // Anything that follows the 1 is a fault of the chain it comes from.
      stray = '0;
      repeat (limit) begin
        shift('0, seen);
        stray |= seen;
      end
      for (int other = 0; other < CHAINS; other++) begin
        if (stray[other]) begin
          fail($sformatf("chain %0d: scan_out[%0d] gave a 1 after the single 1 of chain %0d had left", other, other,
                         chain));
        end
      end
    end

    total = 0;
    foreach (measured[chain]) begin
      total += measured[chain];
    end
    if (total != scan_flops) begin
      fail($sformatf("the chains shift through %0d flops, the netlist holds %0d scan flops", total, scan_flops));
    end

    // Random pattern of twice each chain's length through every chain
    // at once, every output bit checked
    foreach (errors[chain]) begin
      errors[chain] = 0;
    end
    for (int step = 0; step <= 3 * longest; step++) begin
      logic [CHAINS-1:0] data;
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = (step < 2 * length[chain]) ? 1'($urandom) : 1'b0;
        expected[chain] = (step >= length[chain]) ? stimulus[step - length[chain]][chain] : 1'b0;
      end
      stimulus.push_back(data);
      shift(data, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] !== expected[chain]) begin
          if (errors[chain] < SHOWN_ERRORS) begin
            $display("chain %0d: shift %0d gave %b, expected %b", chain, step, seen[chain], expected[chain]);
          end
          errors[chain]++;
        end
      end
    end
    foreach (errors[chain]) begin
      if (errors[chain] > 0) begin
        fail($sformatf("chain %0d: %0d of %0d output bits wrong in the random pass", chain, errors[chain],
                       3 * longest + 1));
      end
    end

    // Summary
    $display("");
    $display("chain  netlist  measured  pattern bits  wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%-5d  %7d  %8d  %12d  %5d", chain, length[chain], measured[chain], 2 * length[chain], errors[chain]);
    end
    $display("");
    cycles        = 0;
    longest_chain = 0;
    foreach (measured[chain]) begin
      if (measured[chain] > cycles) begin
        cycles        = measured[chain];
        longest_chain = chain;
      end
    end
    $display("Shift cycles per pattern: %0d, the longest chain measured (chain %0d)", cycles, longest_chain);
    $display("");
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d scan flops, %0d shifts", CHAINS, total, shifts);
    end else begin
      $display("SCAN SHIFT FAIL: %0d faults", failures);
    end
    $finish;
  end

endmodule
