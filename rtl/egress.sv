// =============================================================================
// egress.sv
// Probe sums, rounding and egress FIFO writes
// =============================================================================

module egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine0_valid,
  input  logic [51:0] engine0_probe0,
  input  logic [51:0] engine0_probe1,
  input  logic        engine1_valid,
  input  logic [51:0] engine1_probe0,
  input  logic [51:0] engine1_probe1,
  output logic        out_wr_en,
  output logic [32:0] out_wr_data,
  input  logic [4:0]  out_free,
  output logic        out_drop
);

  // ---------------------------------------------------------------------------
  // Engine sum, round and shift
  // ---------------------------------------------------------------------------

  function automatic logic signed [19:0] probe_sum(input logic [25:0] first, input logic [25:0] second);
    // Bits 7:0 fall away in the shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    total = 28'($signed(first)) + 28'($signed(second)) + 28'sd128;
    return total[27:8];
  endfunction

  logic               sum_valid;
  logic signed [19:0] sum0_i;
  logic signed [19:0] sum0_q;
  logic signed [19:0] sum1_i;
  logic signed [19:0] sum1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= engine0_valid && engine1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (engine0_valid && engine1_valid) begin
      sum0_i <= probe_sum(engine0_probe0[51:26], engine1_probe0[51:26]);
      sum0_q <= probe_sum(engine0_probe0[25:0], engine1_probe0[25:0]);
      sum1_i <= probe_sum(engine0_probe1[51:26], engine1_probe1[51:26]);
      sum1_q <= probe_sum(engine0_probe1[25:0], engine1_probe1[25:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Saturate
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [19:0] shifted);
    if (shifted > 20'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // FIFO writes
  // ---------------------------------------------------------------------------

  // A pair is written only whole: probe 0 in the first cycle, probe 1 in the
  // next. With fewer than two free entries the pair is dropped and counted.
  logic        pair_write;
  logic        second_pending;
  logic [31:0] second_word;

  assign pair_write = sum_valid && (out_free >= 5'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wr_en      <= 1'b0;
      out_drop       <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      out_wr_en      <= pair_write || second_pending;
      out_drop       <= sum_valid && !pair_write;
      second_pending <= pair_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write) begin
      out_wr_data <= {1'b0, saturate(sum0_i), saturate(sum0_q)};
      second_word <= {saturate(sum1_i), saturate(sum1_q)};
    end else if (second_pending) begin
      out_wr_data <= {1'b1, second_word};
    end
  end

endmodule
