// =============================================================================
// link_reset_tb.sv
// Order of stop, clear and release in link_reset
// =============================================================================

// One clock pair with its own stimulus and checks
module link_reset_case #(
  parameter realtime LEAD_HALF   = 500.0,
  parameter realtime FOLLOW_HALF = 1017.25,
  parameter int      SETTLE      = 16,
  parameter int      ROUNDS      = 80,
  parameter string   NAME        = "core-cnv"
) (
  output bit done,
  output int errors
);

  logic lead_clk     = 1'b0;
  logic follow_clk   = 1'b0;
  logic lead_raw_n   = 1'b0;
  logic follow_raw_n = 1'b0;
  logic test_mode    = 1'b0;
  logic lead_stop_n;
  logic lead_rst_n;
  logic follow_stop_n;
  logic follow_rst_n;

  link_reset #(
    .SETTLE (SETTLE)
  ) u_dut (
    .lead_clk      (lead_clk),
    .follow_clk    (follow_clk),
    .lead_raw_n    (lead_raw_n),
    .follow_raw_n  (follow_raw_n),
    .test_mode     (test_mode),
    .lead_stop_n   (lead_stop_n),
    .lead_rst_n    (lead_rst_n),
    .follow_stop_n (follow_stop_n),
    .follow_rst_n  (follow_rst_n)
  );

  // The follow clock starts at an odd phase
  always #(LEAD_HALF) lead_clk = ~lead_clk;

  initial begin
    #(0.37 * FOLLOW_HALF);
    forever #(FOLLOW_HALF) follow_clk = ~follow_clk;
  end

  localparam realtime LEAD_PERIOD   = 2.0 * LEAD_HALF;
  localparam realtime FOLLOW_PERIOD = 2.0 * FOLLOW_HALF;
  localparam realtime BOUND         = 12.0 * (LEAD_PERIOD + FOLLOW_PERIOD) + SETTLE * LEAD_PERIOD;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("%s: %s at %0.3f ns", NAME, text, $realtime / 1000.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Order checks
  // ---------------------------------------------------------------------------

  // Cleared flags, each taken at an edge of the side's own clock and restarted
  // when the side named first stops
  bit lead_by_lead;
  bit follow_by_lead;
  bit lead_by_follow;
  bit follow_by_follow;

  always @(negedge lead_stop_n) begin
    lead_by_lead   = 1'b0;
    follow_by_lead = 1'b0;
  end

  always @(negedge follow_stop_n) begin
    lead_by_follow   = 1'b0;
    follow_by_follow = 1'b0;
  end

  always @(posedge lead_clk) begin
    if (lead_rst_n === 1'b0) begin
      lead_by_lead   = 1'b1;
      lead_by_follow = 1'b1;
    end
  end

  always @(posedge follow_clk) begin
    if (follow_rst_n === 1'b0) begin
      follow_by_lead   = 1'b1;
      follow_by_follow = 1'b1;
    end
  end

  bit checking = 1'b0;

  always @(negedge lead_rst_n) begin
    if (checking && (lead_stop_n !== 1'b0 || follow_stop_n !== 1'b0)) begin
      fail("lead side cleared before both sides stopped");
    end
  end

  always @(negedge follow_rst_n) begin
    if (checking && (lead_stop_n !== 1'b0 || follow_stop_n !== 1'b0)) begin
      fail("follow side cleared before both sides stopped");
    end
  end

  always @(posedge lead_stop_n or posedge lead_rst_n) begin
    #0;
    if (checking && !(lead_by_lead && follow_by_lead)) begin
      fail($sformatf("lead side runs before both sides cleared (%b%b)", lead_by_lead, follow_by_lead));
    end
  end

  always @(posedge follow_stop_n or posedge follow_rst_n) begin
    #0;
    if (checking && !(lead_by_follow && follow_by_follow)) begin
      fail($sformatf("follow side runs before both sides cleared (%b%b)", lead_by_follow, follow_by_follow));
    end
  end

  // Rounds that start while the last acknowledge is still high
  int stale_waits = 0;

  always @(posedge lead_clk) begin
    if (checking && !u_dut.lead_run && !u_dut.request && u_dut.follow_done) begin
      stale_waits++;
    end
  end

  // The settle count must never run out while a stale acknowledge is high.
  // Sampled between edges, where low_run holds the cycles counted so far.
  int stale_longest = 0;

  always @(negedge lead_clk) begin
    if (checking && !u_dut.lead_run && !u_dut.request && u_dut.follow_done) begin
      if ($countones(u_dut.low_run) > stale_longest) begin
        stale_longest = $countones(u_dut.low_run);
      end
      if (u_dut.settled) begin
        fail("settle count ran out with a stale acknowledge high");
      end
    end
  end

  // Completion once both ports have been high for BOUND
  realtime high_since = 0.0;

  always @(posedge follow_clk) begin
    if (checking && lead_raw_n && follow_raw_n && ($realtime - high_since > BOUND)
        && ({lead_stop_n, lead_rst_n, follow_stop_n, follow_rst_n} !== 4'b1111
            || {u_dut.request, u_dut.acknowledge} !== 2'b00)) begin
      fail("handshake not complete");
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic pulse(bit lead_port, bit follow_port, realtime length);
    if (lead_port) lead_raw_n = 1'b0;
    if (follow_port) follow_raw_n = 1'b0;
    #(length);
    lead_raw_n   = 1'b1;
    follow_raw_n = 1'b1;
    high_since   = $realtime;
  endtask

  // Edges of one clock from now until a signal takes a value
  task automatic count_edges(input bit use_lead, ref logic signal, input logic value, output int edges);
    edges = 0;
    while (signal !== value) begin
      if (use_lead) @(posedge lead_clk); else @(posedge follow_clk);
      edges++;
      #1;
    end
  endtask

  int lead_stop;
  int lead_clear;
  int follow_stop;
  int follow_clear;
  int lead_release;
  int follow_release;

  initial begin
    // Power-up from unknown registers with both ports low
    #(8.0 * FOLLOW_PERIOD + (SETTLE + 8) * LEAD_PERIOD);
    if ({lead_stop_n, lead_rst_n, follow_stop_n, follow_rst_n} !== 4'b0000
        || {u_dut.request, u_dut.acknowledge} !== 2'b11) begin
      fail($sformatf("unknown after power-up: outputs %b, request %b, acknowledge %b",
                     {lead_stop_n, lead_rst_n, follow_stop_n, follow_rst_n}, u_dut.request, u_dut.acknowledge));
    end
    checking       = 1'b1;
    lead_by_lead   = 1'b1;
    follow_by_lead = 1'b1;
    lead_by_follow = 1'b1;
    follow_by_follow = 1'b1;
    lead_raw_n   = 1'b1;
    follow_raw_n = 1'b1;
    high_since   = $realtime;
    #(BOUND + FOLLOW_PERIOD);

    // Directed long pulse on the lead port, counted in each side's edges
    @(posedge lead_clk);
    #(0.3 * LEAD_PERIOD);
    lead_raw_n = 1'b0;
    fork
      count_edges(1'b1, lead_stop_n, 1'b0, lead_stop);
      count_edges(1'b1, lead_rst_n, 1'b0, lead_clear);
      count_edges(1'b0, follow_stop_n, 1'b0, follow_stop);
      count_edges(1'b0, follow_rst_n, 1'b0, follow_clear);
    join
    #(4.0 * FOLLOW_PERIOD);
    lead_raw_n = 1'b1;
    high_since = $realtime;
    fork
      count_edges(1'b1, lead_stop_n, 1'b1, lead_release);
      count_edges(1'b0, follow_stop_n, 1'b1, follow_release);
    join
    $display("%s: after the port falls, lead stop %0d and clear %0d lead edges, follow stop %0d and clear %0d follow edges",
             NAME, lead_stop, lead_clear, follow_stop, follow_clear);
    $display("%s: after the port rises, lead release %0d lead edges, then follow release %0d follow edges",
             NAME, lead_release, follow_release);
    #(BOUND);

    // Stale acknowledge at its latest: once the lead has cleared, the lead
    // port is high for one lead edge alone, so the lead releases and stops
    // again while the follow side has not yet seen the request fall. The
    // release steps one lead edge at a time over a whole follow period.
    lead_raw_n = 1'b0;
    for (int step = 0; step <= $ceil(FOLLOW_PERIOD / LEAD_PERIOD); step++) begin
      wait (lead_rst_n === 1'b0);
      @(posedge follow_clk);
      repeat (step + 1) @(posedge lead_clk);
      #(0.1 * LEAD_PERIOD);
      lead_raw_n = 1'b1;
      high_since = $realtime;
      @(posedge lead_clk);
      #(0.1 * LEAD_PERIOD);
      lead_raw_n = 1'b0;
      wait (lead_rst_n === 1'b1);
    end
    wait (lead_rst_n === 1'b0);
    lead_raw_n = 1'b1;
    high_since = $realtime;
    #(BOUND);

    // Random pulses, short and long, on either port or both, some of them
    // inside the fall of the last acknowledge
    for (int round = 0; round < ROUNDS; round++) begin
      bit      lead_port;
      bit      follow_port;
      realtime length;
      realtime gap;
      lead_port   = $urandom_range(0, 2) != 1;
      follow_port = !lead_port || ($urandom_range(0, 1) == 1);
      case ($urandom_range(0, 2))
        0: length = LEAD_PERIOD * (0.2 + 2.0 * $urandom_range(0, 1000) / 1000.0);
        1: length = FOLLOW_PERIOD * (1.0 + 2.0 * $urandom_range(0, 1000) / 1000.0);
        default: length = FOLLOW_PERIOD * (4.0 + 30.0 * $urandom_range(0, 1000) / 1000.0);
      endcase
      case ($urandom_range(0, 2))
        0: gap = LEAD_PERIOD * (1.0 + 8.0 * $urandom_range(0, 1000) / 1000.0);
        1: gap = FOLLOW_PERIOD * (1.0 + 6.0 * $urandom_range(0, 1000) / 1000.0);
        default: gap = BOUND + FOLLOW_PERIOD * $urandom_range(0, 1000) / 1000.0;
      endcase
      pulse(lead_port, follow_port, length);
      #(gap);
    end
    #(BOUND + FOLLOW_PERIOD);

    $display("%s: %0d lead cycles waited for a stale acknowledge to fall, at most %0d of the %0d settle cycles counted",
             NAME, stale_waits, stale_longest, SETTLE);

    // Test mode passes the ports
    checking   = 1'b0;
    test_mode  = 1'b1;
    follow_raw_n = 1'b0;
    #1;
    if ({lead_stop_n, lead_rst_n, follow_stop_n, follow_rst_n} !== 4'b0000) fail("test mode does not pass the port");
    follow_raw_n = 1'b1;
    #1;
    if ({lead_stop_n, lead_rst_n, follow_stop_n, follow_rst_n} !== 4'b1111) fail("test mode does not pass the port");
    done = 1'b1;
  end

endmodule

// =============================================================================
// Clock pairs of both orders
// =============================================================================

module link_reset_tb #(
  parameter realtime CORE_PERIOD = 1000.0
);

  bit done   [3];
  int errors [3];

  // Core and converter, core and ring, and a slow lead with a fast follow.
  // The converter and ring clocks are at their longest periods, which the
  // settle counts must cover in core cycles.
  link_reset_case #(.LEAD_HALF(CORE_PERIOD / 2.0), .FOLLOW_HALF(1017.25), .SETTLE(16), .NAME("core-cnv"))
    u_core_cnv (.done(done[0]), .errors(errors[0]));
  link_reset_case #(.LEAD_HALF(CORE_PERIOD / 2.0), .FOLLOW_HALF(5000.0), .SETTLE(48), .NAME("core-ring"))
    u_core_ring (.done(done[1]), .errors(errors[1]));
  link_reset_case #(.LEAD_HALF(5000.0), .FOLLOW_HALF(500.0), .SETTLE(16), .NAME("slow-lead"))
    u_slow_lead (.done(done[2]), .errors(errors[2]));

  initial begin
    $display("link_reset_tb: clk_core %0.1f ps", CORE_PERIOD);
    wait (done[0] && done[1] && done[2]);
    if (errors[0] + errors[1] + errors[2] == 0) begin
      $display("LINK RESET PASS");
    end else begin
      $display("LINK RESET FAIL %0d errors", errors[0] + errors[1] + errors[2]);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100.0 * 1000.0 * 1000.0);
    $display("LINK RESET FAIL watchdog");
    $finish;
  end

endmodule
