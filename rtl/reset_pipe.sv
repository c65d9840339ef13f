// =============================================================================
// reset_pipe.sv
// Registered copy of reset controls for one unit
// =============================================================================

module reset_pipe #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] copy;

  always_ff @(posedge clk) begin
    copy <= d;
  end

  // The raw ports reach every register at once in test mode, as they do
  // through the generators
  assign q = test_mode ? d : copy;

endmodule
