// =============================================================================
// clock_mux.sv
// Two-input clock multiplexer from an AO22 cell
// =============================================================================

module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Select inverter
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // Clocks on A1 and B1, selects on A2 and B2
  AO22x1_ASAP7_75t_L u_cell (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
