// =============================================================================
// port_correct.sv
// Per-port gain and phase correction on one multiplier
// =============================================================================

module port_correct (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   in_count,
  output logic         in_rd_en,
  input  logic [26:0]  in_rd_data,
  input  logic         in_ready,
  input  logic         slot_ready,
  output logic         vec_valid,
  output logic [95:0]  vec_data,
  output logic         vec_pilot,
  output logic         smp_valid,
  output logic [1:0]   smp_port,
  output logic [23:0]  smp_raw,
  output logic [23:0]  smp_corr,
  output logic         smp_pilot,
  output logic [127:0] coef_active,
  input  logic [127:0] cal_coef,
  input  logic         cal_swap_req,
  output logic         cal_swap_ack,
  input  logic [3:0]   reg_coef_we,
  input  logic [31:0]  reg_coef_wdata
);

  localparam logic [31:0] COEF_ONE = {16'h1000, 16'h0000};

  // ---------------------------------------------------------------------------
  // Vector read
  // ---------------------------------------------------------------------------

  // One idle cycle follows every vector so that in_count has seen all four pops
  logic       read_gap;
  logic [1:0] read_port;
  logic       read_start;
  logic       read_lost;

  assign read_start = !in_rd_en && !read_gap && slot_ready && in_ready && (in_count >= 5'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_rd_en  <= 1'b0;
      read_port <= 2'd0;
      read_gap  <= 1'b0;
    end else begin
      read_gap <= in_rd_en && (read_port == 2'd3);
      if (read_start) begin
        in_rd_en <= 1'b1;
      end else if (in_rd_en) begin
        read_port <= read_port + 2'd1;
        if (read_port == 2'd3) begin
          in_rd_en <= 1'b0;
        end
      end
    end
  end

  // A vector whose reads meet the stop of the FIFO link is dropped at the
  // output, because a stopped read side refuses the pops and the entries are
  // then cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lost <= 1'b0;
    end else if (read_start) begin
      read_lost <= 1'b0;
    end else if (in_rd_en && !in_ready) begin
      read_lost <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient sets
  // ---------------------------------------------------------------------------

  // A set changes only where the next sample to pick up a coefficient is a
  // port 0 sample or none, so every vector is corrected with one set.
  logic        coef_hold;
  logic        cal_take;
  logic        ring_pending;
  logic        ring_take;
  logic [3:0]  ring_port;
  logic [31:0] ring_coef;

  assign coef_hold = in_rd_en && (read_port != 2'd0);
  assign cal_take  = cal_swap_req && !cal_swap_ack && !coef_hold;
  assign ring_take = ring_pending && !coef_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_port    <= 4'd0;
    end else if (reg_coef_we != 4'd0) begin
      ring_pending <= 1'b1;
      ring_port    <= reg_coef_we;
    end else if (ring_take) begin
      ring_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_coef_we != 4'd0) begin
      ring_coef <= reg_coef_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_swap_ack <= 1'b0;
    end else begin
      cal_swap_ack <= cal_take;
    end
  end

  // Ring write wins for its own port
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n) begin
        coef_active[32*port +: 32] <= COEF_ONE;
      end else if (ring_take && ring_port[port]) begin
        coef_active[32*port +: 32] <= ring_coef;
      end else if (cal_take) begin
        coef_active[32*port +: 32] <= cal_coef[32*port +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample and coefficient register
  // ---------------------------------------------------------------------------

  logic        fetch_valid;
  logic [1:0]  fetch_port;
  logic        sample_valid;
  logic [1:0]  sample_port;
  logic        sample_pilot;
  logic [23:0] sample;
  logic [31:0] sample_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_port   <= 2'd0;
      sample_valid <= 1'b0;
      sample_port  <= 2'd0;
    end else begin
      fetch_valid  <= in_rd_en;
      fetch_port   <= read_port;
      sample_valid <= fetch_valid;
      sample_port  <= fetch_port;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      sample      <= in_rd_data[23:0];
      sample_coef <= coef_active[32*fetch_port +: 32];
    end
  end

  // Pilot flag of the port 0 sample marks the whole vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_pilot <= 1'b0;
    end else if (fetch_valid && (fetch_port == 2'd0)) begin
      sample_pilot <= in_rd_data[26];
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply, partial products
  // ---------------------------------------------------------------------------

  // Each 16-bit coefficient is split into a signed high byte and an unsigned
  // low byte, giving eight 12 x 8 products that are summed in the next stage.
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [7:0]  coef_i_high;
  logic signed [8:0]  coef_i_low;
  logic signed [7:0]  coef_q_high;
  logic signed [8:0]  coef_q_low;

  assign sample_i    = sample[23:12];
  assign sample_q    = sample[11:0];
  assign coef_i_high = sample_coef[31:24];
  assign coef_i_low  = {1'b0, sample_coef[23:16]};
  assign coef_q_high = sample_coef[15:8];
  assign coef_q_low  = {1'b0, sample_coef[7:0]};

  logic               product_valid;
  logic [1:0]         product_port;
  logic               product_pilot;
  logic [23:0]        product_raw;
  logic signed [19:0] ii_high;
  logic signed [20:0] ii_low;
  logic signed [19:0] qq_high;
  logic signed [20:0] qq_low;
  logic signed [19:0] iq_high;
  logic signed [20:0] iq_low;
  logic signed [19:0] qi_high;
  logic signed [20:0] qi_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_port  <= 2'd0;
      product_pilot <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_port  <= sample_port;
      product_pilot <= sample_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      product_raw <= sample;
      ii_high     <= 20'(sample_i * coef_i_high);
      ii_low      <= 21'(sample_i * coef_i_low);
      qq_high     <= 20'(sample_q * coef_q_high);
      qq_low      <= 21'(sample_q * coef_q_low);
      iq_high     <= 20'(sample_i * coef_q_high);
      iq_low      <= 21'(sample_i * coef_q_low);
      qi_high     <= 20'(sample_q * coef_i_high);
      qi_low      <= 21'(sample_q * coef_i_low);
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply, sum and round
  // ---------------------------------------------------------------------------

  // Bits 11:0 fall away in the shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] full_i;
  logic signed [29:0] full_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign full_i = (30'(ii_high - qq_high) <<< 8) + 30'(ii_low) - 30'(qq_low) + 30'sd2048;
  assign full_q = (30'(iq_high + qi_high) <<< 8) + 30'(iq_low) + 30'(qi_low) + 30'sd2048;

  logic               round_valid;
  logic [1:0]         round_port;
  logic               round_pilot;
  logic [23:0]        round_raw;
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_port  <= 2'd0;
      round_pilot <= 1'b0;
    end else begin
      round_valid <= product_valid;
      round_port  <= product_port;
      round_pilot <= product_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      round_raw <= product_raw;
      round_i   <= full_i[29:12];
      round_q   <= full_q[29:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Saturate and assemble
  // ---------------------------------------------------------------------------

  logic [11:0] corrected_i;
  logic [11:0] corrected_q;
  logic        vector_lost;
  logic        sample_lost;

  assign corrected_i = (round_i > 18'sd2047)  ? 12'h7ff :
                       (round_i < -18'sd2048) ? 12'h800 :
                                                round_i[11:0];
  assign corrected_q = (round_q > 18'sd2047)  ? 12'h7ff :
                       (round_q < -18'sd2048) ? 12'h800 :
                                                round_q[11:0];

  // Port 0 takes read_lost as it stands after the last read. Ports 1 to 3
  // take a copy, because the next vector may clear read_lost before they leave.
  assign sample_lost = (round_port == 2'd0) ? read_lost : vector_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_lost <= 1'b0;
    end else if (round_valid && (round_port == 2'd0)) begin
      vector_lost <= read_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_port  <= 2'd0;
      smp_pilot <= 1'b0;
      vec_valid <= 1'b0;
      vec_pilot <= 1'b0;
    end else begin
      smp_valid <= round_valid && !sample_lost;
      smp_port  <= round_port;
      smp_pilot <= round_pilot;
      vec_valid <= round_valid && (round_port == 2'd3) && !sample_lost;
      if (round_valid && (round_port == 2'd3)) begin
        vec_pilot <= round_pilot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      smp_raw  <= round_raw;
      smp_corr <= {corrected_i, corrected_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (round_valid && (round_port == 2'(port))) begin
        vec_data[24*port +: 24] <= {corrected_i, corrected_q};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  port_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !fetch_valid || read_lost || (in_rd_data[25:24] == fetch_port));

endmodule
