// =============================================================================
// ring_clock_select.sv
// Ring clock or test clock by test mode
// =============================================================================

module ring_clock_select (
  input  logic clk_ring,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  clock_mux u_mux (
    .clk_a   (clk_ring),
    .clk_b   (clk_test),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
