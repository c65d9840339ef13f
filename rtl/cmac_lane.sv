// =============================================================================
// cmac_lane.sv
// Complex 12 x 10 multiplier lane, two stages
// =============================================================================

module cmac_lane (
  input  logic               clk,
  input  logic               product_load,
  input  logic               sum_load,
  input  logic [23:0]        sample,
  input  logic [19:0]        coef,
  output logic signed [22:0] product_i,
  output logic signed [22:0] product_q
);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each 10-bit coefficient is split into a signed high part c[9:5] and an
  // unsigned low part c[4:0], giving eight 12 x 5 products per lane.
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [4:0]  coef_i_high;
  logic signed [5:0]  coef_i_low;
  logic signed [4:0]  coef_q_high;
  logic signed [5:0]  coef_q_low;

  assign sample_i    = sample[23:12];
  assign sample_q    = sample[11:0];
  assign coef_i_high = coef[19:15];
  assign coef_i_low  = {1'b0, coef[14:10]};
  assign coef_q_high = coef[9:5];
  assign coef_q_low  = {1'b0, coef[4:0]};

  logic signed [16:0] ii_high;
  logic signed [16:0] ii_low;
  logic signed [16:0] qq_high;
  logic signed [16:0] qq_low;
  logic signed [16:0] iq_high;
  logic signed [16:0] iq_low;
  logic signed [16:0] qi_high;
  logic signed [16:0] qi_low;

  always_ff @(posedge clk) begin
    if (product_load) begin
      ii_high <= 17'(sample_i * coef_i_high);
      ii_low  <= 17'(sample_i * coef_i_low);
      qq_high <= 17'(sample_q * coef_q_high);
      qq_low  <= 17'(sample_q * coef_q_low);
      iq_high <= 17'(sample_i * coef_q_high);
      iq_low  <= 17'(sample_i * coef_q_low);
      qi_high <= 17'(sample_q * coef_i_high);
      qi_low  <= 17'(sample_q * coef_i_low);
    end
  end

  // ---------------------------------------------------------------------------
  // Product sum
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (sum_load) begin
      product_i <= (23'(ii_high - qq_high) <<< 5) + 23'(ii_low) - 23'(qq_low);
      product_q <= (23'(iq_high + qi_high) <<< 5) + 23'(iq_low) + 23'(qi_low);
    end
  end

endmodule
