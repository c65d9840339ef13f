// =============================================================================
// cal_update.sv
// Shared coefficient update unit for the four ports
// =============================================================================

module cal_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cal_step,
  input  logic [127:0] coef_active,
  output logic [127:0] cal_coef,
  output logic         cal_swap_req,
  input  logic         cal_swap_ack,
  output logic         cal_done,
  input  logic         ref_fetch,
  input  logic         dump_valid,
  input  logic [1:0]   dump_port,
  input  logic [183:0] dump_sums,
  output logic         ref_req,
  output logic [1:0]   ref_port,
  input  logic         ref_grant,
  input  logic         ref_rvalid,
  input  logic [31:0]  ref_rdata,
  output logic         log_req,
  output logic [6:0]   log_addr,
  output logic [63:0]  log_wdata,
  input  logic         log_grant
);

  // ---------------------------------------------------------------------------
  // Reference fetch
  // ---------------------------------------------------------------------------

  logic [15:0] reference_i [4];
  logic [15:0] reference_q [4];
  logic [1:0]  store_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_req    <= 1'b0;
      ref_port   <= 2'd0;
      store_port <= 2'd0;
    end else begin
      if (ref_fetch) begin
        ref_req    <= 1'b1;
        ref_port   <= 2'd0;
        store_port <= 2'd0;
      end else if (ref_grant) begin
        ref_req  <= ref_port != 2'd3;
        ref_port <= ref_port + 2'd1;
      end

      if (ref_rvalid) begin
        store_port <= store_port + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_rvalid) begin
      reference_i[store_port] <= ref_rdata[31:16];
      reference_q[store_port] <= ref_rdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // U1: resolve the carry-save sums
  // ---------------------------------------------------------------------------

  // Component order: raw I, raw Q, corrected I, corrected Q
  logic              resolve_valid;
  logic [1:0]        resolve_port;
  logic signed [22:0] resolved [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      resolve_port  <= 2'd0;
    end else begin
      resolve_valid <= dump_valid;
      resolve_port  <= dump_port;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      for (int component = 0; component < 4; component++) begin
        resolved[component] <= dump_sums[46 * component + 45 -: 23] + dump_sums[46 * component + 22 -: 23];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // U2: error and normalization shift
  // ---------------------------------------------------------------------------

  logic [7:0]  magnitude_i;
  logic [7:0]  magnitude_q;
  logic [7:0]  magnitude;
  logic [3:0]  shift;
  logic signed [23:0] scaled_reference_i;
  logic signed [23:0] scaled_reference_q;

  // Bits 22..15 of |R|, the negation taking its carry from the low bits
  assign magnitude_i = resolved[0][22] ? ~resolved[0][22:15] + 8'(resolved[0][14:0] == 15'd0) : resolved[0][22:15];
  assign magnitude_q = resolved[1][22] ? ~resolved[1][22:15] + 8'(resolved[1][14:0] == 15'd0) : resolved[1][22:15];
  assign magnitude   = magnitude_i | magnitude_q;

  // Shift = max(0, L - 14), L the leading one of the larger magnitude
  always_comb begin
    casez (magnitude)
      8'b1???????: shift = 4'd8;
      8'b01??????: shift = 4'd7;
      8'b001?????: shift = 4'd6;
      8'b0001????: shift = 4'd5;
      8'b00001???: shift = 4'd4;
      8'b000001??: shift = 4'd3;
      8'b0000001?: shift = 4'd2;
      8'b00000001: shift = 4'd1;
      default:     shift = 4'd0;
    endcase
  end

  assign scaled_reference_i = {{2{reference_i[resolve_port][15]}}, reference_i[resolve_port], 6'd0};
  assign scaled_reference_q = {{2{reference_q[resolve_port][15]}}, reference_q[resolve_port], 6'd0};

  logic              error_valid;
  logic [1:0]        error_port;
  logic [3:0]        error_shift;
  logic signed [22:0] error_raw_i;
  logic signed [22:0] error_raw_q;
  logic signed [23:0] error_i;
  logic signed [23:0] error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_port  <= 2'd0;
    end else begin
      error_valid <= resolve_valid;
      error_port  <= resolve_port;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      error_shift <= shift;
      error_raw_i <= resolved[0];
      error_raw_q <= resolved[1];
      error_i     <= scaled_reference_i - 24'(resolved[2]);
      error_q     <= scaled_reference_q - 24'(resolved[3]);
    end
  end

  // ---------------------------------------------------------------------------
  // U3: normalize
  // ---------------------------------------------------------------------------

  logic signed [23:0] shifted_error_i;
  logic signed [23:0] shifted_error_q;
  logic [15:0]        saturated_error_i;
  logic [15:0]        saturated_error_q;

  assign shifted_error_i = error_i >>> error_shift;
  assign shifted_error_q = error_q >>> error_shift;

  function automatic logic [15:0] saturate_24(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign saturated_error_i = saturate_24(shifted_error_i);
  assign saturated_error_q = saturate_24(shifted_error_q);

  logic              normal_valid;
  logic [1:0]        normal_port;
  logic signed [15:0] normal_raw_i;
  logic signed [15:0] normal_raw_q;
  logic signed [15:0] normal_error_i;
  logic signed [15:0] normal_error_q;
  logic [3:0]        port_shift [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
      normal_port  <= 2'd0;
    end else begin
      normal_valid <= error_valid;
      normal_port  <= error_port;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      normal_raw_i   <= 16'(error_raw_i >>> error_shift);
      normal_raw_q   <= 16'(error_raw_q >>> error_shift);
      normal_error_i <= saturated_error_i;
      normal_error_q <= saturated_error_q;
      port_shift[error_port] <= error_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // M1 to M3: P = E' conj(R')
  // ---------------------------------------------------------------------------

  // The 16 x 16 products are split at bit 8 of R': M1 forms eight 16 x 8
  // products, M2 adds them in pairs, M3 joins the high and low halves.
  logic signed [8:0]  raw_low_i;
  logic signed [8:0]  raw_low_q;
  logic signed [7:0]  raw_high_i;
  logic signed [7:0]  raw_high_q;

  assign raw_low_i  = {1'b0, normal_raw_i[7:0]};
  assign raw_low_q  = {1'b0, normal_raw_q[7:0]};
  assign raw_high_i = normal_raw_i[15:8];
  assign raw_high_q = normal_raw_q[15:8];

  logic              product_valid;
  logic [1:0]        product_port;
  logic signed [24:0] error_i_raw_i_low;
  logic signed [23:0] error_i_raw_i_high;
  logic signed [24:0] error_q_raw_q_low;
  logic signed [23:0] error_q_raw_q_high;
  logic signed [24:0] error_q_raw_i_low;
  logic signed [23:0] error_q_raw_i_high;
  logic signed [24:0] error_i_raw_q_low;
  logic signed [23:0] error_i_raw_q_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_port  <= 2'd0;
    end else begin
      product_valid <= normal_valid;
      product_port  <= normal_port;
    end
  end

  always_ff @(posedge clk) begin
    if (normal_valid) begin
      error_i_raw_i_low  <= normal_error_i * raw_low_i;
      error_i_raw_i_high <= normal_error_i * raw_high_i;
      error_q_raw_q_low  <= normal_error_q * raw_low_q;
      error_q_raw_q_high <= normal_error_q * raw_high_q;
      error_q_raw_i_low  <= normal_error_q * raw_low_i;
      error_q_raw_i_high <= normal_error_q * raw_high_i;
      error_i_raw_q_low  <= normal_error_i * raw_low_q;
      error_i_raw_q_high <= normal_error_i * raw_high_q;
    end
  end

  // M2: pair sums
  logic              pair_valid;
  logic [1:0]        pair_port;
  logic signed [25:0] real_low;
  logic signed [24:0] real_high;
  logic signed [25:0] imag_low;
  logic signed [24:0] imag_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_port  <= 2'd0;
    end else begin
      pair_valid <= product_valid;
      pair_port  <= product_port;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      real_low  <= 26'(error_i_raw_i_low) + 26'(error_q_raw_q_low);
      real_high <= 25'(error_i_raw_i_high) + 25'(error_q_raw_q_high);
      imag_low  <= 26'(error_q_raw_i_low) - 26'(error_i_raw_q_low);
      imag_high <= 25'(error_q_raw_i_high) - 25'(error_i_raw_q_high);
    end
  end

  // M3: join halves, keep P[32:16]
  logic              join_valid;
  logic [1:0]        join_port;
  logic signed [16:0] upper_real;
  logic signed [16:0] upper_imag;
  logic [31:0]       coef_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_port  <= 2'd0;
    end else begin
      join_valid <= pair_valid;
      join_port  <= pair_port;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      upper_real <= 17'(({real_high, 8'd0} + 33'(real_low)) >> 16);
      upper_imag <= 17'(({imag_high, 8'd0} + 33'(imag_low)) >> 16);
      coef_old   <= coef_active[32 * pair_port +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // U4: update law and shadow set
  // ---------------------------------------------------------------------------

  logic [3:0]         step;
  logic signed [16:0] delta_i;
  logic signed [16:0] delta_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd4;
    end else begin
      step <= cal_step;
    end
  end

  assign delta_i = upper_real >>> step;
  assign delta_q = upper_imag >>> step;
  assign sum_i   = 18'($signed(coef_old[31:16])) + 18'(delta_i);
  assign sum_q   = 18'($signed(coef_old[15:0])) + 18'(delta_q);

  function automatic logic [15:0] saturate_18(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [31:0] shadow [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        shadow[port] <= 32'h1000_0000;
      end
    end else if (join_valid) begin
      shadow[join_port] <= {saturate_18(sum_i), saturate_18(sum_q)};
    end
  end

  assign cal_coef = {shadow[3], shadow[2], shadow[1], shadow[0]};

  // ---------------------------------------------------------------------------
  // Swap request
  // ---------------------------------------------------------------------------

  logic        swap_wait;
  logic [7:0]  latency;
  logic [7:0]  swap_latency;
  logic [15:0] window_count;
  logic        log_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_swap_req <= 1'b0;
      cal_done     <= 1'b0;
      swap_wait    <= 1'b0;
      latency      <= 8'd0;
      swap_latency <= 8'd0;
      window_count <= 16'd0;
      log_start    <= 1'b0;
    end else begin
      cal_done  <= cal_swap_req && cal_swap_ack;
      log_start <= cal_swap_req && cal_swap_ack;

      // Cycles counted from the close, which is one cycle before port 3 dumps
      if (dump_valid && dump_port == 2'd3) begin
        swap_wait <= 1'b1;
        latency   <= 8'd2;
      end else if (swap_wait && latency != 8'hff) begin
        latency <= latency + 8'd1;
      end

      if (join_valid && join_port == 2'd3) begin
        cal_swap_req <= 1'b1;
      end

      if (cal_swap_req && cal_swap_ack) begin
        cal_swap_req <= 1'b0;
        swap_wait    <= 1'b0;
        swap_latency <= latency;
        window_count <= window_count + 16'd1;
      end
    end
  end

  // Swap deadline, latency holds the cycle number counted from the close
  property swap_deadline;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    swap_wait |-> latency <= 8'd16;
  endproperty

  assert property (swap_deadline);

  // ---------------------------------------------------------------------------
  // Log writes
  // ---------------------------------------------------------------------------

  logic [1:0] log_port;

  function automatic logic [63:0] log_word(input logic [1:0] port);
    return {window_count, swap_latency, port_shift[port], 2'b00, port, shadow[port]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_req  <= 1'b0;
      log_port <= 2'd0;
      log_addr <= 7'd20;
    end else begin
      if (log_start) begin
        log_req  <= 1'b1;
        log_port <= 2'd0;
      end else if (log_grant) begin
        log_req  <= log_port != 2'd3;
        log_port <= log_port + 2'd1;
        log_addr <= log_addr == 7'd127 ? 7'd20 : log_addr + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_start) begin
      log_wdata <= log_word(2'd0);
    end else if (log_grant) begin
      log_wdata <= log_word(log_port + 2'd1);
    end
  end

endmodule
