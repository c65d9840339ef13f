// =============================================================================
// link_reset.sv
// Stop and clear handshake for a two-clock pair
// =============================================================================

module link_reset #(
  parameter int SETTLE = 16
) (
  input  logic lead_clk,
  input  logic follow_clk,
  input  logic lead_raw_n,
  input  logic follow_raw_n,
  input  logic test_mode,
  output logic lead_stop_n,
  output logic lead_rst_n,
  output logic follow_stop_n,
  output logic follow_rst_n
);

  // ---------------------------------------------------------------------------
  // Lead side
  // ---------------------------------------------------------------------------

  logic [1:0]        first_stage;
  logic [1:0]        second_stage;
  logic [SETTLE-1:0] low_run;
  logic              ports_high;
  logic              settled;
  logic              follow_done;
  logic              request;
  logic              lead_run;
  logic              lead_clear_n;
  logic              release_now;
  logic              acknowledge;

  // Plain flip-flops without any reset, one pair per port
  always_ff @(posedge lead_clk) begin
    first_stage  <= {follow_raw_n, lead_raw_n};
    second_stage <= first_stage;
  end

  // No round starts in test mode, where the outputs follow the ports and the
  // clocks only pulse. The link then leaves test mode in the state it had.
  assign ports_high = (&second_stage) | test_mode;

  // low_run[k] is 1 after k+1 cycles with a port low. It is only there to
  // leave an unknown power-up state: SETTLE cycles are longer than an
  // acknowledge can take to fall, so a stale acknowledge is never taken.
  always_ff @(posedge lead_clk) begin
    low_run <= {low_run[SETTLE-2:0] & {(SETTLE-1){!ports_high}}, !ports_high};
  end

  assign settled = low_run[SETTLE-1];

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (lead_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (follow_done)
  );

  // Stop at once, request once the last round's acknowledge has fallen, clear
  // on the acknowledge, release when both ports are high again
  assign release_now = request && !lead_clear_n && ports_high;

  always_ff @(posedge lead_clk) begin
    if (!ports_high) begin
      lead_run <= 1'b0;
    end else if (release_now) begin
      lead_run <= 1'b1;
    end

    if (release_now) begin
      request <= 1'b0;
    end else if (!lead_run && (!follow_done || settled)) begin
      request <= 1'b1;
    end

    if (release_now) begin
      lead_clear_n <= 1'b1;
    end else if (request && follow_done) begin
      lead_clear_n <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Follow side
  // ---------------------------------------------------------------------------

  logic lead_asks;
  logic follow_run;
  logic follow_clear_n;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (follow_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (lead_asks)
  );

  // The acknowledge rises at the edge that applies the clear
  always_ff @(posedge follow_clk) begin
    follow_run     <= !lead_asks;
    follow_clear_n <= !lead_asks || follow_run;
    acknowledge    <= lead_asks && !follow_clear_n;
  end

  // ---------------------------------------------------------------------------
  // Outputs, raw ports in test mode
  // ---------------------------------------------------------------------------

  logic raw_n;

  assign raw_n = lead_raw_n & follow_raw_n;

  assign lead_stop_n   = test_mode ? raw_n : lead_run;
  assign lead_rst_n    = test_mode ? raw_n : lead_clear_n;
  assign follow_stop_n = test_mode ? raw_n : follow_run;
  assign follow_rst_n  = test_mode ? raw_n : follow_clear_n;

endmodule
