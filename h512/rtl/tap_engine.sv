// =============================================================================
// tap_engine.sv
// Cluster-tap engine with LANES complex MAC lanes
// =============================================================================

module tap_engine #(
  parameter int LANES  = 4,
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_read,
  input  logic [4:0]  tap_address,
  input  logic        tap_half,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic        slot_write,
  input  logic [95:0] slot_vector,
  input  logic [8:0]  slot_pointer,
  input  logic [9:0]  slot_fill,
  input  logic        slot_live,
  output logic        tap_read_enable,
  output logic [4:0]  tap_read_address,
  input  logic [45:0] tap_data_low,
  input  logic [45:0] tap_data_high,
  output logic        history_enable,
  output logic        history_write,
  output logic [8:0]  history_address,
  output logic [95:0] history_write_data,
  input  logic [95:0] history_read_data,
  output logic        sum_valid,
  output logic [51:0] sum_probe0,
  output logic [51:0] sum_probe1
);

  localparam int COEF_BITS   = 20 * LANES;
  localparam int SAMPLE_BITS = 24 * LANES;

  // ---------------------------------------------------------------------------
  // Tap address
  // ---------------------------------------------------------------------------

  logic t0_half;
  logic t0_first;
  logic t0_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_read_enable <= 1'b0;
      t0_half         <= 1'b0;
      t0_first        <= 1'b0;
      t0_last         <= 1'b0;
    end else begin
      tap_read_enable <= tap_read;
      t0_half         <= tap_half;
      t0_first        <= tap_first;
      t0_last         <= tap_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_read) begin
      tap_read_address <= tap_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap read and tap word register (T1)
  // ---------------------------------------------------------------------------

  logic        t1_valid;
  logic        t1_half;
  logic        t1_first;
  logic        t1_last;
  logic        t2_valid;
  logic        t2_half;
  logic        t2_first;
  logic        t2_last;
  logic [91:0] t2_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_half  <= 1'b0;
      t1_first <= 1'b0;
      t1_last  <= 1'b0;
      t2_valid <= 1'b0;
      t2_half  <= 1'b0;
      t2_first <= 1'b0;
      t2_last  <= 1'b0;
    end else begin
      t1_valid <= tap_read_enable;
      t1_half  <= t0_half;
      t1_first <= t0_first;
      t1_last  <= t0_last;
      t2_valid <= t1_valid;
      t2_half  <= t1_half;
      t2_first <= t1_first;
      t2_last  <= t1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_valid) begin
      t2_word <= {tap_data_high, tap_data_low};
    end
  end

  // ---------------------------------------------------------------------------
  // History address and tap mask (T2)
  // ---------------------------------------------------------------------------

  logic [8:0] slot_base;
  logic [9:0] slot_count;
  logic       slot_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_base   <= 9'd0;
      slot_count  <= 10'd0;
      slot_enable <= 1'b0;
    end else if (slot_write) begin
      slot_base   <= slot_pointer;
      slot_count  <= slot_fill;
      slot_enable <= slot_live;
    end
  end

  logic [8:0] tap_delay;
  logic       tap_probe;
  logic       tap_mask;

  // Delay bit 8 sits in bit 89, which Release 1.1 kept reserved
  assign tap_delay = {t2_word[89], t2_word[87:80]};
  assign tap_probe = t2_word[88];
  assign tap_mask  = slot_enable && ({1'b0, tap_delay} < slot_count);

  // Slot cycle 0 writes the vector, the other cycles read one word each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
      history_write  <= 1'b0;
    end else begin
      history_enable <= slot_write || t2_valid;
      history_write  <= slot_write;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      history_address <= slot_pointer;
    end else if (t2_valid) begin
      history_address <= slot_base - tap_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      history_write_data <= slot_vector;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient and control pipeline
  // ---------------------------------------------------------------------------

  logic [COEF_BITS-1:0] tap_coef;

  if (LANES == 4) begin : g_coef_all
    assign tap_coef = t2_word[79:0];
  end else begin : g_coef_half
    assign tap_coef = t2_half ? t2_word[79:40] : t2_word[39:0];
  end

  logic                 h1_valid;
  logic                 h1_half;
  logic                 h1_first;
  logic                 h1_last;
  logic                 h1_probe;
  logic                 h1_mask;
  logic [COEF_BITS-1:0] h1_coef;
  logic                 h2_valid;
  logic                 h2_half;
  logic                 h2_first;
  logic                 h2_last;
  logic                 h2_probe;
  logic                 h2_mask;
  logic [COEF_BITS-1:0] h2_coef;
  logic                 m1_valid;
  logic                 m1_half;
  logic                 m1_first;
  logic                 m1_last;
  logic                 m1_probe;
  logic                 m1_mask;
  logic [COEF_BITS-1:0] m1_coef;
  logic                 m2_valid;
  logic                 m2_half;
  logic                 m2_first;
  logic                 m2_last;
  logic                 m2_probe;
  logic                 m2_mask;
  logic                 s1_valid;
  logic                 s1_half;
  logic                 s1_first;
  logic                 s1_last;
  logic                 s1_probe;
  logic                 s1_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h1_half  <= 1'b0;
      h1_first <= 1'b0;
      h1_last  <= 1'b0;
      h1_probe <= 1'b0;
      h1_mask  <= 1'b0;
      h2_valid <= 1'b0;
      h2_half  <= 1'b0;
      h2_first <= 1'b0;
      h2_last  <= 1'b0;
      h2_probe <= 1'b0;
      h2_mask  <= 1'b0;
      m1_valid <= 1'b0;
      m1_half  <= 1'b0;
      m1_first <= 1'b0;
      m1_last  <= 1'b0;
      m1_probe <= 1'b0;
      m1_mask  <= 1'b0;
      m2_valid <= 1'b0;
      m2_half  <= 1'b0;
      m2_first <= 1'b0;
      m2_last  <= 1'b0;
      m2_probe <= 1'b0;
      m2_mask  <= 1'b0;
      s1_valid <= 1'b0;
      s1_half  <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
      s1_probe <= 1'b0;
      s1_mask  <= 1'b0;
    end else begin
      h1_valid <= t2_valid;
      h1_half  <= t2_half;
      h1_first <= t2_first;
      h1_last  <= t2_last;
      h1_probe <= tap_mask && tap_probe;
      h1_mask  <= tap_mask;
      h2_valid <= h1_valid;
      h2_half  <= h1_half;
      h2_first <= h1_first;
      h2_last  <= h1_last;
      h2_probe <= h1_probe;
      h2_mask  <= h1_mask;
      m1_valid <= h2_valid;
      m1_half  <= h2_half;
      m1_first <= h2_first;
      m1_last  <= h2_last;
      m1_probe <= h2_probe;
      m1_mask  <= h2_mask;
      m2_valid <= m1_valid;
      m2_half  <= m1_half;
      m2_first <= m1_first;
      m2_last  <= m1_last;
      m2_probe <= m1_probe;
      m2_mask  <= m1_mask;
      s1_valid <= m2_valid;
      s1_half  <= m2_half;
      s1_first <= m2_first;
      s1_last  <= m2_last;
      s1_probe <= m2_probe;
      s1_mask  <= m2_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      h1_coef <= tap_coef;
    end
    if (h1_valid) begin
      h2_coef <= h1_coef;
    end
    if (h2_valid) begin
      m1_coef <= h2_coef;
    end
  end

  // ---------------------------------------------------------------------------
  // History data register (H2)
  // ---------------------------------------------------------------------------

  // The macro drives rd_out 240 ps after the edge, so its data is registered
  // next to the pins before any arithmetic.
  logic [SAMPLE_BITS-1:0] history_sample;
  logic [SAMPLE_BITS-1:0] m1_sample;

  if (LANES == 4) begin : g_sample_all
    assign history_sample = history_read_data;
  end else begin : g_sample_half
    assign history_sample = h2_half ? history_read_data[95:48] : history_read_data[47:0];
  end

  always_ff @(posedge clk) begin
    if (h2_valid) begin
      m1_sample <= history_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // MAC lanes (M1, M2)
  // ---------------------------------------------------------------------------

  logic signed [22:0] product_i [LANES];
  logic signed [22:0] product_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cmac_lane u_lane (
      .clk          (clk),
      .product_load (m1_valid),
      .sum_load     (m2_valid),
      .sample       (m1_sample[24*lane +: 24]),
      .coef         (m1_coef[20*lane +: 20]),
      .product_i    (product_i[lane]),
      .product_q    (product_q[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane sum (S1)
  // ---------------------------------------------------------------------------

  // With two lanes the first beat of a tap is held as a partial sum and the
  // halving is done once on the full sum, as with four lanes.
  logic signed [24:0] lane_total_i;
  logic signed [24:0] lane_total_q;
  logic               a_valid;
  logic               a_first;
  logic               a_last;
  logic               a_probe;
  logic signed [23:0] a_sum_i;
  logic signed [23:0] a_sum_q;

  if (LANES == 4) begin : g_sum_four
    assign lane_total_i = 25'(product_i[0]) + 25'(product_i[1]) + 25'(product_i[2]) + 25'(product_i[3]);
    assign lane_total_q = 25'(product_q[0]) + 25'(product_q[1]) + 25'(product_q[2]) + 25'(product_q[3]);
  end else begin : g_sum_two
    logic signed [23:0] partial_i;
    logic signed [23:0] partial_q;

    always_ff @(posedge clk) begin
      if (s1_valid && !s1_half) begin
        partial_i <= 24'(product_i[0]) + 24'(product_i[1]);
        partial_q <= 24'(product_q[0]) + 24'(product_q[1]);
      end
    end

    assign lane_total_i = 25'(partial_i) + 25'(product_i[0]) + 25'(product_i[1]);
    assign lane_total_q = 25'(partial_q) + 25'(product_q[0]) + 25'(product_q[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last  <= 1'b0;
      a_probe <= 1'b0;
    end else begin
      a_valid <= s1_valid && ((LANES == 4) || s1_half);
      a_first <= s1_first;
      a_last  <= s1_last;
      a_probe <= s1_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      a_sum_i <= s1_mask ? lane_total_i[24:1] : 24'sd0;
      a_sum_q <= s1_mask ? lane_total_q[24:1] : 24'sd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Probe accumulators (A)
  // ---------------------------------------------------------------------------

  // The first tap of a slot loads the selected accumulator and clears the
  // other, so neither carries a sum from the previous slot.
  logic signed [25:0] acc0_i;
  logic signed [25:0] acc0_q;
  logic signed [25:0] acc1_i;
  logic signed [25:0] acc1_q;
  logic signed [25:0] add_i;
  logic signed [25:0] add_q;

  assign add_i = 26'(a_sum_i);
  assign add_q = 26'(a_sum_q);

  always_ff @(posedge clk) begin
    if (a_valid) begin
      if (a_first) begin
        acc0_i <= a_probe ? 26'sd0 : add_i;
        acc0_q <= a_probe ? 26'sd0 : add_q;
        acc1_i <= a_probe ? add_i : 26'sd0;
        acc1_q <= a_probe ? add_q : 26'sd0;
      end else if (a_probe) begin
        acc1_i <= acc1_i + add_i;
        acc1_q <= acc1_q + add_q;
      end else begin
        acc0_i <= acc0_i + add_i;
        acc0_q <= acc0_q + add_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hand-off
  // ---------------------------------------------------------------------------

  logic slot_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      slot_done <= a_valid && a_last;
      sum_valid <= slot_done;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) begin
      sum_probe0 <= {acc0_i, acc0_q};
      sum_probe1 <= {acc1_i, acc1_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  write_read_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(slot_write && t2_valid));

  // ENGINE names the instance only, both engines are the same logic. The
  // reserved tap bits and the masked tap data are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDPARAM */
  localparam int ENGINE_INDEX = ENGINE;
  logic [1:0] unused_reserved;
  logic [1:0] unused_low_bits;
  assign unused_reserved = t2_word[91:90];
  assign unused_low_bits = {lane_total_i[0], lane_total_q[0]};
  /* verilator lint_on UNUSEDPARAM */
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
