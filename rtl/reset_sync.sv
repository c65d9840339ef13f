// =============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assertion, two-stage release
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic test_mode,
  output logic rst_n
);

  logic raw_n;
  logic first_stage;
  logic second_stage;

  // Either raw reset asserts
  assign raw_n = rst_a_n & rst_b_n;

  // These two registers are the only ones with an asynchronous clear, and they
  // stay off the scan chains.
  always_ff @(posedge clk or negedge raw_n) begin
    if (!raw_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Raw reset in test mode
  assign rst_n = test_mode ? raw_n : second_stage;

endmodule
