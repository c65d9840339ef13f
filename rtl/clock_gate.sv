// =============================================================================
// clock_gate.sv
// Integrated clock gate sized by register fanout
// =============================================================================

module clock_gate #(
  parameter int FANOUT = 8
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  // Cell by fanout
  generate
    if (FANOUT <= 8) begin : size_x1
      ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
      );
    end else if (FANOUT <= 32) begin : size_x2
      ICGx2_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
      );
    end else if (FANOUT <= 64) begin : size_x3
      ICGx3_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
      );
    end else begin : size_x4
      ICGx4_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
      );
    end
  endgenerate

endmodule
