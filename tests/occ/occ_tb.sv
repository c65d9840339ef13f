// =============================================================================
// occ_tb.sv
// Pulse count testbench of one on-chip clock controller
// =============================================================================

module occ_tb;

  localparam realtime TEST_HALF = 5000.0;
  localparam realtime QUIET     = 80000.0;

  logic clk_pll      = 1'b0;
  logic clk_test     = 1'b0;
  logic test_mode    = 1'b0;
  logic scan_en      = 1'b0;
  logic double_pulse = 1'b0;
  logic clk_out;

  realtime period;
  realtime pll_high;
  realtime pll_low;
  int      errors = 0;

  occ u_dut (
    .clk_pll      (clk_pll),
    .clk_test     (clk_test),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .double_pulse (double_pulse),
    .clk_out      (clk_out)
  );

  // ---------------------------------------------------------------------------
  // PLL clock, running throughout
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ps=%f", period)) begin
      period = 1000.0;
    end
    pll_high = period / 2.0;
    pll_low  = period - pll_high;
    forever begin
      #(pll_low);
      clk_pll = 1'b1;
      #(pll_high);
      clk_pll = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pulse log at clk_out
  // ---------------------------------------------------------------------------

  realtime rise_times[$];
  realtime fall_times[$];
  realtime pll_rise_times[$];
  bit      follow = 1'b0;

  always @(posedge clk_out) begin
    rise_times.push_back($realtime);
  end

  always @(negedge clk_out) begin
    fall_times.push_back($realtime);
  end

  always @(posedge clk_pll) begin
    pll_rise_times.push_back($realtime);
  end

  always @(clk_out) begin
    if ($realtime > 2.0 * period && $isunknown(clk_out)) begin
      errors++;
      $display("clk_out unknown at %0.3f ps", $realtime);
    end
  end

  // In func clk_out must equal clk_pll in the middle of every phase
  always @(clk_pll) begin
    if (follow) begin
      #(period / 4.0);
      if (follow && clk_out !== clk_pll) begin
        errors++;
        $display("func: clk_out %b differs from clk_pll at %0.3f ps", clk_out, $realtime);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Segment checks
  // ---------------------------------------------------------------------------

  function automatic bit close(realtime value, realtime expected);
    return (value - expected < 0.01) && (expected - value < 0.01);
  endfunction

  // Pulses that rise in [from, to): their count (unless expected is -1), and
  // each width against the source clock (1 = clk_pll, 0 = clk_test)
  task automatic check_segment(string name, realtime from, realtime to, int expected, bit from_pll);
    int      count = 0;
    realtime previous_fall = 0.0;
    for (int index = 0; index < rise_times.size(); index++) begin
      if (rise_times[index] >= from && rise_times[index] < to) begin
        realtime high;
        high = (index < fall_times.size()) ? fall_times[index] - rise_times[index] : -1.0;
        if (from_pll && !close(high, pll_high)) begin
          errors++;
          $display("%s: pulse at %0.3f ps is %0.3f ps high, clk_pll %0.3f", name, rise_times[index], high, pll_high);
        end
        if (!from_pll && !close(high, TEST_HALF)) begin
          errors++;
          $display("%s: pulse at %0.3f ps is %0.3f ps high, clk_test %0.3f", name, rise_times[index], high, TEST_HALF);
        end
        if (from_pll && count > 0 && !close(rise_times[index] - previous_fall, pll_low)) begin
          errors++;
          $display("%s: pulse at %0.3f ps follows %0.3f ps low, clk_pll %0.3f", name, rise_times[index], rise_times[index] - previous_fall, pll_low);
        end
        if (index < fall_times.size()) begin
          previous_fall = fall_times[index];
        end
        count++;
      end
    end
    if (expected >= 0 && count != expected) begin
      errors++;
      $display("%s: %0d pulses from %0.3f to %0.3f ps, expected %0d", name, count, from, to, expected);
    end
  endtask

  function automatic int pll_rises(realtime from, realtime to);
    int count = 0;
    foreach (pll_rise_times[index]) begin
      if (pll_rise_times[index] >= from && pll_rise_times[index] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  // Random phase against clk_pll
  task automatic skew();
    #(period * real'($urandom_range(0, 999)) / 1000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  realtime mark;
  realtime fall;

  task automatic check_func(realtime length);
    realtime start;
    start  = $realtime;
    follow = 1'b1;
    #(length);
    follow = 1'b0;
    #(period);
    check_segment("func", start, start + length, pll_rises(start, start + length), 1'b1);
  endtask

  initial begin
    #(1.0);
    #(10.0 * period);
    check_func(40.0 * period);

    for (int pulses = 1; pulses <= 2; pulses++) begin
      double_pulse = (pulses == 2);

      // Enter test mode with scan_en high
      skew();
      mark    = $realtime;
      scan_en = 1'b1;
      skew();
      #(QUIET / 2.0);
      test_mode = 1'b1;
      #(QUIET);
      check_segment("last pulse in func", mark - period, mark + 1.0, -1, 1'b1);
      check_segment("scan_en rise in func, test_mode rise", mark + 1.0, $realtime, 0, 1'b1);

      repeat (2) begin
        // Shift
        mark = $realtime;
        repeat (6) begin
          clk_test = 1'b1;
          #(TEST_HALF);
          clk_test = 1'b0;
          #(TEST_HALF);
        end
        check_segment("shift", mark, $realtime, 6, 1'b0);

        // Quiet, then scan_en falls
        mark = $realtime;
        #(QUIET);
        skew();
        scan_en = 1'b0;
        fall    = $realtime;
        check_segment("before scan_en fall", mark, $realtime, 0, 1'b1);

        // Capture pulses, then the gate stays closed
        #(QUIET);
        check_segment("capture", fall, $realtime, pulses, 1'b1);
        check_segment("capture synchronizer", fall, fall + 3.0 * period, 0, 1'b1);

        // scan_en rises
        skew();
        mark    = $realtime;
        scan_en = 1'b1;
        #(QUIET);
        check_segment("scan_en rise", fall + QUIET, $realtime, 0, 1'b1);
      end

      // Leave test mode with scan_en high
      skew();
      mark      = $realtime;
      test_mode = 1'b0;
      #(QUIET / 2.0);
      skew();
      scan_en = 1'b0;
      check_segment("test_mode fall", mark, $realtime, 0, 1'b1);
      mark = $realtime;
      #(3.0 * period);
      check_segment("scan_en fall in func", mark + 1.0, mark + 2.0 * period, pll_rises(mark + 1.0, mark + 2.0 * period), 1'b1);
      check_func(40.0 * period);
    end

    if (errors == 0) begin
      $display("OCC PASS period %0.1f ps", period);
    end else begin
      $display("OCC FAIL period %0.1f ps, %0d errors", period, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5000000.0);
    $display("OCC FAIL watchdog");
    $finish;
  end

endmodule
