// =============================================================================
// pilot_corr.sv
// Four-port pilot correlator with carry-save accumulators
// =============================================================================

module pilot_corr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_stop_n,
  input  logic         cal_enable,
  input  logic         smp_valid,
  input  logic [1:0]   smp_port,
  input  logic [23:0]  smp_raw,
  input  logic [23:0]  smp_corr,
  input  logic         smp_pilot,
  output logic         pilot_req,
  output logic [3:0]   pilot_addr,
  input  logic         pilot_grant,
  input  logic         pilot_rvalid,
  input  logic         pilot_written,
  input  logic [63:0]  mem_rdata,
  output logic         ref_fetch,
  output logic         window_abort,
  output logic         dump_valid,
  output logic [1:0]   dump_port,
  output logic [183:0] dump_sums
);

  // ---------------------------------------------------------------------------
  // Sample input register
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [1:0]  sample_port;
  logic        sample_pilot;
  logic [23:0] sample_raw;
  logic [23:0] sample_corr;
  logic        enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_port  <= 2'd0;
      sample_pilot <= 1'b0;
      enable       <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_port  <= smp_port;
      sample_pilot <= smp_pilot;
      enable       <= cal_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_raw  <= smp_raw;
      sample_corr <= smp_corr;
    end
  end

  // ---------------------------------------------------------------------------
  // Window control
  // ---------------------------------------------------------------------------

  logic        previous_flag;
  logic        window_active;
  logic [8:0]  vector_index;
  logic        vector_in_window;
  logic [1:0]  vector_chip;
  logic        vector_first;
  logic        vector_last;
  logic        first_valid;
  logic [63:0] pilot_first;
  logic [63:0] pilot_next;
  logic [63:0] pilot_shift;

  logic vector_start;
  logic window_open;
  logic window_continue;
  logic window_fall;
  logic window_halt;
  logic word_boundary;
  logic last_index;

  // Ingress link stop. link_run is cleared by the core reset, so only a stop
  // seen while the correlator runs marks it halted.
  logic link_run;
  logic link_halted;
  logic link_stopping;

  assign link_stopping = link_run && !link_stop_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_run    <= 1'b0;
      link_halted <= 1'b0;
    end else begin
      link_run <= link_stop_n;
      if (link_stopping) begin
        link_halted <= 1'b1;
      end else if (link_stop_n) begin
        link_halted <= 1'b0;
      end
    end
  end

  // A stop aborts the open window, and while halted nothing opens or continues
  assign window_halt     = link_stopping || link_halted;
  assign vector_start    = sample_valid && sample_port == 2'd0;
  assign window_open     = vector_start && sample_pilot && !previous_flag && enable && first_valid && !window_halt;
  assign window_continue = vector_start && sample_pilot && window_active && !window_halt;
  assign window_fall     = window_active && ((vector_start && !sample_pilot) || window_halt);
  assign word_boundary   = vector_index[4:0] == 5'd0;
  assign last_index      = vector_index == 9'd511;

  // Chip and window marks of the current sample
  logic       accumulate;
  logic [1:0] chip;
  logic       first;
  logic       last;

  always_comb begin
    if (vector_start) begin
      accumulate = window_open || window_continue;
      first      = window_open;
      last       = window_continue && last_index;
      if (window_open) begin
        chip = pilot_first[1:0];
      end else if (word_boundary) begin
        chip = pilot_next[1:0];
      end else begin
        chip = pilot_shift[1:0];
      end
    end else begin
      accumulate = sample_valid && vector_in_window;
      first      = vector_first;
      last       = vector_last;
      chip       = vector_chip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_flag    <= 1'b0;
      window_active    <= 1'b0;
      vector_index     <= 9'd0;
      vector_in_window <= 1'b0;
      vector_chip      <= 2'd0;
      vector_first     <= 1'b0;
      vector_last      <= 1'b0;
      window_abort     <= 1'b0;
      ref_fetch        <= 1'b0;
    end else begin
      window_abort <= window_fall;
      ref_fetch    <= window_continue && vector_index == 9'd16;

      if (vector_start) begin
        previous_flag    <= sample_pilot;
        vector_in_window <= accumulate;
        vector_chip      <= chip;
        vector_first     <= first;
        vector_last      <= last;
      end

      // After a stop the flag must be seen 0 before a window opens
      if (window_halt) begin
        previous_flag <= 1'b1;
      end

      if (window_open) begin
        window_active <= 1'b1;
        vector_index  <= 9'd1;
      end else if (window_continue) begin
        window_active <= !last_index;
        vector_index  <= vector_index + 9'd1;
      end else if (window_fall) begin
        window_active <= 1'b0;
      end
    end
  end

  // Chip shift register, two bits per vector
  always_ff @(posedge clk) begin
    if (window_open) begin
      pilot_shift <= {2'b00, pilot_first[63:2]};
    end else if (window_continue && word_boundary) begin
      pilot_shift <= {2'b00, pilot_next[63:2]};
    end else if (window_continue) begin
      pilot_shift <= {2'b00, pilot_shift[63:2]};
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot word reads
  // ---------------------------------------------------------------------------

  // Word 0 is kept in its own register so that a window can open on any
  // vector. It is read after reset and again after every ring write to it.
  logic       need_first;
  logic       need_next;
  logic [3:0] next_word;
  logic       read_busy;
  logic       read_first;
  logic       prefetch;

  assign prefetch = window_open || (window_continue && word_boundary && vector_index[8:5] != 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_first  <= 1'b1;
      need_next   <= 1'b0;
      next_word   <= 4'd0;
      read_busy   <= 1'b0;
      read_first  <= 1'b0;
      first_valid <= 1'b0;
      pilot_req   <= 1'b0;
      pilot_addr  <= 4'd0;
    end else begin
      if (!pilot_req && !read_busy && need_first) begin
        pilot_req  <= 1'b1;
        pilot_addr <= 4'd0;
        read_first <= 1'b1;
        need_first <= 1'b0;
      end else if (!pilot_req && !read_busy && need_next) begin
        pilot_req  <= 1'b1;
        pilot_addr <= next_word;
        read_first <= 1'b0;
        need_next  <= 1'b0;
      end

      if (pilot_written) begin
        need_first <= 1'b1;
      end

      if (prefetch) begin
        need_next <= 1'b1;
        next_word <= window_open ? 4'd1 : vector_index[8:5] + 4'd1;
      end

      if (pilot_grant) begin
        pilot_req <= 1'b0;
        read_busy <= 1'b1;
      end

      if (pilot_rvalid) begin
        read_busy <= 1'b0;
        if (read_first) begin
          first_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_rvalid && read_first) begin
      pilot_first <= mem_rdata;
    end
    if (pilot_rvalid && !read_first) begin
      pilot_next <= mem_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Chip products
  // ---------------------------------------------------------------------------

  // Component order: raw I, raw Q, corrected I, corrected Q.
  // (a + jb) conj(sI + j sQ) = (a sI + b sQ) + j (b sI - a sQ), so every
  // component is a sum of two sample halves, each possibly negated.
  logic [11:0] term_one    [4];
  logic [11:0] term_two    [4];
  logic        negate_one  [4];
  logic        negate_two  [4];

  always_comb begin
    term_one[0]   = sample_raw[23:12];
    term_two[0]   = sample_raw[11:0];
    negate_one[0] = chip[0];
    negate_two[0] = chip[1];

    term_one[1]   = sample_raw[11:0];
    term_two[1]   = sample_raw[23:12];
    negate_one[1] = chip[0];
    negate_two[1] = !chip[1];

    term_one[2]   = sample_corr[23:12];
    term_two[2]   = sample_corr[11:0];
    negate_one[2] = chip[0];
    negate_two[2] = chip[1];

    term_one[3]   = sample_corr[11:0];
    term_two[3]   = sample_corr[23:12];
    negate_one[3] = chip[0];
    negate_two[3] = !chip[1];
  end

  // ---------------------------------------------------------------------------
  // Accumulator ring
  // ---------------------------------------------------------------------------

  // Four positions, one per port. Position 0 is the port being added and
  // position 3 the port just added; the ring turns once per window sample.
  logic [22:0] ring_sum   [4][4];
  logic [22:0] ring_carry [4][4];
  logic [22:0] next_sum   [4];
  logic [22:0] next_carry [4];

  for (genvar component = 0; component < 4; component++) begin : compress
    logic [22:0] base_sum;
    logic [22:0] base_carry;
    logic [22:0] add_one;
    logic [22:0] add_two;
    logic [22:0] half_sum;
    logic [21:0] half_major;
    logic [22:0] half_carry;
    logic [21:0] full_major;

    // First vector of a window loads
    assign base_sum   = first ? 23'd0 : ring_sum[0][component];
    assign base_carry = first ? 23'd0 : ring_carry[0][component];

    // Negation is inversion here plus a one in a free carry bit
    assign add_one = {{11{term_one[component][11]}}, term_one[component]} ^ {23{negate_one[component]}};
    assign add_two = {{11{term_two[component][11]}}, term_two[component]} ^ {23{negate_two[component]}};

    assign half_sum   = base_sum ^ base_carry ^ add_one;
    assign half_major = (base_sum[21:0] & base_carry[21:0]) | (base_sum[21:0] & add_one[21:0]) | (base_carry[21:0] & add_one[21:0]);
    assign half_carry = {half_major, negate_one[component]};

    assign next_sum[component]   = half_sum ^ half_carry ^ add_two;
    assign full_major            = (half_sum[21:0] & half_carry[21:0]) | (half_sum[21:0] & add_two[21:0]) | (half_carry[21:0] & add_two[21:0]);
    assign next_carry[component] = {full_major, negate_two[component]};
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      for (int component = 0; component < 4; component++) begin
        for (int position = 0; position < 3; position++) begin
          ring_sum[position][component]   <= ring_sum[position + 1][component];
          ring_carry[position][component] <= ring_carry[position + 1][component];
        end
        ring_sum[3][component]   <= next_sum[component];
        ring_carry[3][component] <= next_carry[component];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dump
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_port  <= 2'd0;
    end else begin
      dump_valid <= accumulate && last;
      dump_port  <= sample_port;
    end
  end

  for (genvar component = 0; component < 4; component++) begin : pack
    assign dump_sums[46 * component + 45 : 46 * component + 23] = ring_sum[3][component];
    assign dump_sums[46 * component + 22 : 46 * component]      = ring_carry[3][component];
  end

endmodule
