// =============================================================================
// occ.sv
// On-chip clock controller for at-speed capture
// =============================================================================

module occ (
  input  logic clk_pll,
  input  logic clk_test,
  input  logic test_mode,
  input  logic scan_en,
  input  logic double_pulse,
  output logic clk_out
);

  // ---------------------------------------------------------------------------
  // Capture sequencer on the ungated PLL clock
  // ---------------------------------------------------------------------------

  // The registers below are not scan registers: a chain would load them at
  // the PLL rate in shift. Only trigger_meta samples scan_en and test_mode.
  // The others are cleared from trigger_sync, so all of them stay clear while
  // scan_en is high or test_mode is low. test_mode changes only while scan_en
  // is high, so a capture starts only at a fall of scan_en.

  logic       trigger_meta;
  logic       trigger_sync;
  logic [1:0] pulse_count;
  logic [1:0] pulse_target;
  logic       pulse_enable;

  assign pulse_target = double_pulse ? 2'd2 : 2'd1;

  // Capture trigger synchronizer
  always_ff @(posedge clk_pll) begin
    trigger_meta <= test_mode & ~scan_en;
    trigger_sync <= trigger_meta;
  end

  // Pulse counter and gate enable
  always_ff @(posedge clk_pll) begin
    if (!trigger_sync) begin
      pulse_count  <= 2'd0;
      pulse_enable <= 1'b0;
    end else if (pulse_count != pulse_target) begin
      pulse_count  <= pulse_count + 2'd1;
      pulse_enable <= 1'b1;
    end else begin
      pulse_enable <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Gate and test clock select
  // ---------------------------------------------------------------------------

  logic gate_open;
  logic clk_gated;
  logic select_test;

  // scan_en closes the gate in every mode, so test_mode can change while
  // scan_en is high without a pulse reaching clk_out.
  assign gate_open = ~scan_en & (~test_mode | pulse_enable);

  assign select_test = test_mode & scan_en;

  clock_gate #(
    .FANOUT (1)
  ) u_gate (
    .clk         (clk_pll),
    .enable      (gate_open),
    .test_enable (1'b0),
    .clk_gated   (clk_gated)
  );

  clock_mux u_mux (
    .clk_a   (clk_gated),
    .clk_b   (clk_test),
    .select  (select_test),
    .clk_out (clk_out)
  );

endmodule
