// =============================================================================
// reset_sync.sv
// Domain reset generator, stop then synchronous clear
// =============================================================================

module reset_sync (
  input  logic raw_n,
  input  logic clk,
  input  logic test_mode,
  output logic stop_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic stop_stage;
  logic clear_stage;

  // Plain flip-flops without any reset, so the port is sampled only as data
  always_ff @(posedge clk) begin
    first_stage  <= raw_n;
    second_stage <= first_stage;
    stop_stage   <= second_stage;
    clear_stage  <= stop_stage;
  end

  // Stop is held until the clear has been applied, so both release together
  // and a one-cycle clear is always covered by the stop.
  assign stop_n = test_mode ? raw_n : stop_stage & clear_stage;
  assign rst_n  = test_mode ? raw_n : clear_stage;

endmodule
