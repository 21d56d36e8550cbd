// ==========================================================================
// mutants_tb.sv
// Register handshake with far clocks given counted edges
// ==========================================================================

`timescale 1ns/1ps

module pushkar_tdb_far_edges_tb;

  localparam realtime RX_HALF_HIGH = 39.063;
  localparam realtime RX_HALF_LOW  = 39.062;
  localparam realtime RING_HALF    = 50.0;
  localparam realtime RESET_MIN    = 500.0;
  localparam realtime SETTLE       = 2000.0;
  localparam realtime WATCHDOG     = 400000.0;

  localparam bit [7:0] NODE      = 8'h01;
  localparam bit [7:0] CMD_READ  = 8'h01;
  localparam bit [7:0] CMD_WRITE = 8'h02;

  localparam bit [15:0] REG_NCO_INC_A = 16'h0002;
  localparam bit [15:0] REG_SHADING   = 16'h1000;

  // Response cycles, counted from the request's last byte
  localparam int ANSWER_AFTER_ACK  = 8;
  localparam int ANSWER_AT_TIMEOUT = 69;
  localparam int ANSWER_LATEST     = 72;
  localparam int RESPONSE_WAIT     = 120;

  // A far side needs three to four edges to synchronize the request
  // toggle, one cycle to detect it, three to check the ring and the access
  // cycle, whose end toggles the acknowledge: eight edges at the least and
  // nine at the most.
  localparam int EDGES_LEAST = 8;
  localparam int EDGES_MOST  = 9;

  typedef enum int {DOMAIN_CORE, DOMAIN_RX} domain_t;

  // ------------------------------------------------------------------------
  // Run control and reporting
  // ------------------------------------------------------------------------

  realtime     core_period;
  int unsigned random_state;
  int          error_count;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("%0.1f ns ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns %s", $realtime, text);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ------------------------------------------------------------------------
  // Ports and design
  // ------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        rx_clk;
  logic        rx_rst_n;
  logic        stave_valid;
  logic        stave_first;
  logic [31:0] stave_data;
  logic        beam_valid;
  logic        beam_first;
  logic [31:0] beam_data;
  logic        beam_ready;
  logic        ping_valid;
  logic [31:0] ping_data;
  logic        ping_ready;
  logic [7:0]  sector_fire;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pushkar_tdb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .stave_valid    (stave_valid),
    .stave_first    (stave_first),
    .stave_data     (stave_data),
    .beam_valid     (beam_valid),
    .beam_first     (beam_first),
    .beam_data      (beam_data),
    .beam_ready     (beam_ready),
    .ping_valid     (ping_valid),
    .ping_data      (ping_data),
    .ping_ready     (ping_ready),
    .sector_fire    (sector_fire),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // A held clock stays low. A burst gives it a number of rising edges on
  // its own grid and then holds it again.
  bit core_held;
  int core_burst;
  bit rx_held;
  int rx_burst;

  initial begin
    core_clk = 0;
    #1.3;
    forever begin
      if (!core_held) begin
        core_clk = 1;
      end else if (core_burst > 0) begin
        core_clk = 1;
        core_burst--;
      end
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    rx_clk = 0;
    #3.7;
    forever begin
      if (!rx_held) begin
        rx_clk = 1;
      end else if (rx_burst > 0) begin
        rx_clk = 1;
        rx_burst--;
      end
      #(RX_HALF_HIGH);
      rx_clk = 0;
      #(RX_HALF_LOW);
    end
  end

  initial begin
    ring_clk = 0;
    #11.1;
    forever begin
      ring_clk = 1;
      #(RING_HALF);
      ring_clk = 0;
      #(RING_HALF);
    end
  end

  // Rising edges since each far reset pin rose
  int core_pin_edges;
  int rx_pin_edges;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_pin_edges = 0;
    else
      core_pin_edges++;

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n)
      rx_pin_edges = 0;
    else
      rx_pin_edges++;

  function automatic string domain_name(domain_t domain);
    return (domain == DOMAIN_CORE) ? "core" : "rx";
  endfunction

  // A far clock may stop only after six rising edges since its reset pin rose
  task automatic hold_clock(input domain_t domain);
    int edges;
    edges = (domain == DOMAIN_CORE) ? core_pin_edges : rx_pin_edges;
    if (edges < 6)
      fail($sformatf("bench: %s clock held %0d edges after its reset pin rose", domain_name(domain), edges));
    if (domain == DOMAIN_CORE)
      core_held = 1;
    else
      rx_held = 1;
  endtask

  task automatic release_clock(input domain_t domain);
    if (domain == DOMAIN_CORE)
      core_held = 0;
    else
      rx_held = 0;
  endtask

  task automatic burst(input domain_t domain, input int edges);
    if (domain == DOMAIN_CORE) begin
      core_burst = edges;
      wait (core_burst == 0);
      @(negedge core_clk);
    end else begin
      rx_burst = edges;
      wait (rx_burst == 0);
      @(negedge rx_clk);
    end
  endtask

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------

  // Bytes are driven and ring_out is read at the falling edge, so the
  // cycle of a byte is the count at the edge that drives or reads it.
  typedef struct packed {
    bit       last;
    bit       valid;
    bit [7:0] data;
  } ring_byte_t;

  typedef struct {
    bit [79:0] bytes;
    longint    cycle;
  } response_t;

  bit         ring_watched;
  longint     ring_cycle;
  longint     last_byte_cycle;
  int         packets_sent;
  ring_byte_t send_queue [$];
  bit [7:0]   run_bytes [$];
  longint     run_cycle;
  response_t  responses [$];

  function automatic void close_run();
    response_t response;
    if (run_bytes.size() == 10 && run_bytes[0] == NODE) begin
      for (int i = 0; i < 10; i++)
        response.bytes[79 - 8 * i -: 8] = run_bytes[i];
      response.cycle = run_cycle;
      responses.push_back(response);
    end else begin
      fail($sformatf("ring output run of %0d bytes starting %02h", run_bytes.size(), run_bytes[0]));
    end
    run_bytes.delete();
  endfunction

  always @(negedge ring_clk) begin
    ring_byte_t entry;
    ring_cycle++;

    // output of this cycle
    if (ring_watched) begin
      if ($isunknown(ring_out_valid)) begin
        fail("unknown ring_out_valid");
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data))
          fail("unknown ring_out_data");
        if (run_bytes.size() == 0)
          run_cycle = ring_cycle;
        run_bytes.push_back(ring_out_data);
      end else if (run_bytes.size() != 0) begin
        close_run();
      end
    end

    // input of this cycle
    entry = '0;
    if (send_queue.size() != 0)
      entry = send_queue.pop_front();
    if (entry.last) begin
      last_byte_cycle = ring_cycle;
      packets_sent++;
    end
    ring_in_valid = entry.valid;
    ring_in_data  = entry.data;
  end

  function automatic void queue_packet(bit [7:0] command, bit [15:0] address, bit [47:0] data);
    bit [7:0] bytes [10];
    bytes[0] = NODE;
    bytes[1] = command;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (int i = 0; i < 6; i++)
      bytes[4 + i] = data[47 - 8 * i -: 8];
    for (int i = 0; i < 10; i++)
      send_queue.push_back('{last: (i == 9), valid: 1'b1, data: bytes[i]});
    send_queue.push_back('0);
  endfunction

  // One access. answer is 0 when no response came; cycle counts from the
  // request's last byte to the response's byte 0.
  task automatic access(input bit [7:0] command, input bit [15:0] address, input bit [47:0] data,
                        output bit [7:0] answer, output bit [47:0] value, output int cycle);
    response_t response;
    int        waited;
    if (responses.size() != 0) begin
      fail($sformatf("%0d ring responses to no request", responses.size()));
      responses.delete();
    end
    queue_packet(command, address, data);
    wait (send_queue.size() == 0);
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_WAIT) begin
      @(negedge ring_clk);
      waited++;
    end
    answer = 8'h00;
    value  = '0;
    cycle  = -1;
    if (responses.size() == 0)
      return;
    response = responses.pop_front();
    answer   = response.bytes[71:64];
    value    = response.bytes[47:0];
    cycle    = int'(response.cycle - last_byte_cycle);
    if (response.bytes[63:48] != address)
      fail($sformatf("response address %04h to a request for %04h", response.bytes[63:48], address));
    if (command == CMD_WRITE && value != data)
      fail($sformatf("response to a write of %012h to %04h carries %012h", data, address, value));
  endtask

  task automatic write_ok(input bit [15:0] address, input bit [15:0] value);
    bit [7:0]  answer;
    bit [47:0] echoed;
    int        cycle;
    access(CMD_WRITE, address, 48'(value), answer, echoed, cycle);
    if (answer != 8'h82)
      fail($sformatf("write of %04h to %04h answered %02h in cycle %0d, expected 82", value, address, answer, cycle));
  endtask

  task automatic read_expect(input bit [15:0] address, input bit [15:0] expected, input string why);
    bit [7:0]  answer;
    bit [47:0] value;
    int        cycle;
    access(CMD_READ, address, 48'(random32()), answer, value, cycle);
    if (answer != 8'h81)
      fail($sformatf("%s: read of %04h answered %02h in cycle %0d, expected 81", why, address, answer, cycle));
    else if (value != 48'(expected))
      fail($sformatf("%s: %04h reads %012h, expected %012h", why, address, value, 48'(expected)));
  endtask

  task automatic no_responses(input int cycles, input string why);
    repeat (cycles) @(negedge ring_clk);
    if (responses.size() != 0 || run_bytes.size() != 0) begin
      fail($sformatf("%s: a response with no request", why));
      responses.delete();
    end
  endtask

  // ------------------------------------------------------------------------
  // Counted far edges
  // ------------------------------------------------------------------------

  // A write is sent with the far clock held, and once its request toggle
  // has settled the clock gets a burst of edges and is held again. Two
  // edges fewer than the least leave the access untaken, so the node times
  // out; the most complete it. The restart then executes a timed-out write
  // once.
  task automatic edges_trial(input domain_t domain, input int edges);
    bit [15:0] target;
    bit [15:0] previous;
    bit [15:0] value;
    bit [7:0]  answer;
    bit [47:0] echoed;
    int        cycle;
    int        sent;
    string     why;

    target   = (domain == DOMAIN_CORE) ? REG_NCO_INC_A + 16'(random32() % 2)
                                       : REG_SHADING + 16'(random32() % 64);
    previous = 16'(random32());
    value    = previous ^ 16'(random32() | 1);
    why      = $sformatf("%s clock given %0d edges", domain_name(domain), edges);
    write_ok(target, previous);

    hold_clock(domain);
    sent = packets_sent;
    fork
      access(CMD_WRITE, target, 48'(value), answer, echoed, cycle);
      begin
        wait (packets_sent != sent);
        repeat (5) @(negedge ring_clk);
        #(realtime'(random32() % 100));
        burst(domain, edges);
      end
    join

    if (edges < EDGES_LEAST) begin
      if (answer != 8'he2 || cycle != ANSWER_AT_TIMEOUT)
        fail($sformatf("%s: write answered %02h in cycle %0d, expected a time-out e2 in cycle %0d",
                       why, answer, cycle, ANSWER_AT_TIMEOUT));
    end else begin
      if (answer != 8'h82 || cycle <= ANSWER_AFTER_ACK || cycle > ANSWER_LATEST)
        fail($sformatf("%s: write answered %02h in cycle %0d, expected a completion 82", why, answer, cycle));
    end
    note($sformatf("%s: write to %04h answered %02h in cycle %0d", why, target, answer, cycle));

    release_clock(domain);
    no_responses(30, why);
    read_expect(target, value, why);
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    real     period;
    int      seed;
    domain_t first;

    if (!$value$plusargs("period_ns=%f", period))
      period = 8.51;
    core_period = period;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;

    error_count   = 0;
    ring_watched  = 0;
    ring_cycle    = 0;
    packets_sent  = 0;
    core_held     = 0;
    core_burst    = 0;
    rx_held       = 0;
    rx_burst      = 0;
    core_rst_n    = 1;
    rx_rst_n      = 1;
    ring_rst_n    = 1;
    stave_valid   = 0;
    stave_first   = 0;
    stave_data    = 0;
    beam_ready    = 1;
    ping_valid    = 0;
    ping_data     = 0;
    ring_in_valid = 0;
    ring_in_data  = 0;
    scan_en       = 0;
    scan_in       = 0;

    // scan_mode lets the first reset reach every register past the
    // synchronizers, from whatever state the simulator starts in
    scan_mode = 1;

    fork
      begin
        #(WATCHDOG);
        fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG));
        finish_run();
      end
    join_none

    note($sformatf("core period %0.3f ns, seed %0d", core_period, seed));

    // Power-on reset
    #0.3;
    core_rst_n = 0;
    rx_rst_n   = 0;
    ring_rst_n = 0;
    #0.3;
    scan_mode = 0;
    #(RESET_MIN);
    core_rst_n = 1;
    rx_rst_n   = 1;
    ring_rst_n = 1;

    ring_watched = 1;
    #(SETTLE);

    first = (random32() % 2 == 0) ? DOMAIN_CORE : DOMAIN_RX;
    for (int i = 0; i < 2; i++) begin
      domain_t domain;
      domain = (i == 0) ? first : ((first == DOMAIN_CORE) ? DOMAIN_RX : DOMAIN_CORE);
      edges_trial(domain, EDGES_LEAST - 2);
      edges_trial(domain, EDGES_MOST);
    end
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
