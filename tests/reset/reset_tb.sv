// =============================================================================
// reset_tb.sv
// Control outputs known after the resets of chem
// =============================================================================

module reset_tb;

  localparam realtime CORE_HALF = 500.0;
  localparam realtime CNV_HALF  = 1017.25;
  localparam realtime RING_HALF = 5000.0;
  localparam realtime TEST_HALF = 5000.0;

  // Power-up reset length of the specification
  localparam realtime POWER_UP = 200000.0;

  localparam realtime RUN = 2000000.0;

  logic        clk_core          = 1'b0;
  logic        clk_cnv           = 1'b0;
  logic        clk_ring          = 1'b0;
  logic        clk_test          = 1'b0;
  logic        rst_core_n        = 1'b0;
  logic        rst_cnv_n         = 1'b0;
  logic        rst_ring_n        = 1'b0;
  logic        test_mode         = 1'b0;
  logic        scan_en           = 1'b0;
  logic        test_double_pulse = 1'b0;
  logic [15:0] scan_in           = '0;
  logic [15:0] scan_out;
  logic [31:0] cnv_tx_iq;
  logic        cnv_tx_probe;
  logic        cnv_tx_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  chem u_chem (
    .clk_core          (clk_core),
    .clk_cnv           (clk_cnv),
    .clk_ring          (clk_ring),
    .clk_test          (clk_test),
    .rst_core_n        (rst_core_n),
    .rst_cnv_n         (rst_cnv_n),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_double_pulse (test_double_pulse),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cnv_rx_iq         (24'd0),
    .cnv_rx_port       (2'd0),
    .cnv_rx_valid      (1'b0),
    .cnv_rx_pilot      (1'b0),
    .cnv_tx_iq         (cnv_tx_iq),
    .cnv_tx_probe      (cnv_tx_probe),
    .cnv_tx_valid      (cnv_tx_valid),
    .ring_in_data      (8'd0),
    .ring_in_frame     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame)
  );

  // ---------------------------------------------------------------------------
  // Clocks, running from the start
  // ---------------------------------------------------------------------------

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CNV_HALF)  clk_cnv  = ~clk_cnv;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  bit    check_control = 1'b0;
  bit    check_scan    = 1'b0;
  string phase         = "func";
  int    errors        = 0;

  task automatic judge();
    if (check_control && $isunknown({cnv_tx_valid, ring_out_frame})) begin
      errors++;
      if (errors <= 20) begin
        $display("%s: cnv_tx_valid %b, ring_out_frame %b at %0.1f ns", phase, cnv_tx_valid, ring_out_frame,
                 $realtime / 1000.0);
      end
    end
    if (check_scan && $isunknown(scan_out)) begin
      errors++;
      if (errors <= 20) begin
        $display("%s: scan_out %b at %0.1f ns", phase, scan_out, $realtime / 1000.0);
      end
    end
  endtask

  always @(cnv_tx_valid or ring_out_frame or scan_out or check_control or check_scan) begin
    judge();
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int shift_cycles;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 1000;
    end

    // Functional mode: every reset at the power-up length, from an unknown state
    #(POWER_UP);
    rst_core_n = 1'b1;
    rst_cnv_n  = 1'b1;
    rst_ring_n = 1'b1;
    check_control = 1'b1;
    #(RUN);

    // Test mode, entered and left with scan_en high; the resets pass the
    // synchronizers there, and the chains are filled from scan_in = 0
    phase         = "test";
    check_control = 1'b0;
    scan_en       = 1'b1;
    #(8.0 * 2.0 * TEST_HALF);
    test_mode  = 1'b1;
    rst_core_n = 1'b0;
    rst_cnv_n  = 1'b0;
    rst_ring_n = 1'b0;
    repeat (3) begin
      #(TEST_HALF) clk_test = 1'b1;
      #(TEST_HALF) clk_test = 1'b0;
    end
    rst_core_n = 1'b1;
    rst_cnv_n  = 1'b1;
    rst_ring_n = 1'b1;
    repeat (shift_cycles) begin
      #(TEST_HALF) clk_test = 1'b1;
      #(TEST_HALF) clk_test = 1'b0;
    end
    check_control = 1'b1;
    check_scan    = 1'b1;
    repeat (64) begin
      #(TEST_HALF) clk_test = 1'b1;
      #(TEST_HALF) clk_test = 1'b0;
    end

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RUN + 100.0 * 1000.0 * 1000.0);
    $display("RESET X FAIL watchdog");
    $finish;
  end

endmodule
