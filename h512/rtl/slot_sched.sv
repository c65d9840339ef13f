// =============================================================================
// slot_sched.sv
// Slot sequencer, history pointer and tap bank control
// =============================================================================

module slot_sched #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vec_valid,
  input  logic [95:0] vec_data,
  input  logic        vec_pilot,
  output logic        slot_ready,
  input  logic        vector_read,
  input  logic        swap_req,
  input  logic [1:0]  swap_bank,
  output logic [1:0]  active_bank,
  output logic        swap_pending,
  output logic [1:0]  pending_bank,
  output logic        swap_done,
  output logic        banks_valid,
  output logic        tap_read,
  output logic [4:0]  tap_address,
  output logic        tap_half,
  output logic        tap_first,
  output logic        tap_last,
  output logic        slot_write,
  output logic [95:0] slot_vector,
  output logic [8:0]  slot_pointer,
  output logic [9:0]  slot_fill,
  output logic        slot_live
);

  localparam int TAPS = (LANES == 4) ? 7 : 3;
  localparam int BEATS = (LANES == 4) ? 7 : 6;

  // ---------------------------------------------------------------------------
  // Vector queue
  // ---------------------------------------------------------------------------

  // The queue holds corrected vectors that no slot has taken yet. A vector
  // leaves port_correct eight cycles after its first FIFO read and must be
  // queued four cycles before its slot, so the next vector has to start while
  // one is still queued. Vectors queued and in correction are counted, and
  // slot_ready lets a new one start while there are fewer than two.
  logic [1:0]  queue_count;
  logic [95:0] queue_head;
  logic [95:0] queue_tail;
  logic        queue_pop;
  logic        head_load;
  logic        tail_load;
  logic [1:0]  queue_count_next;

  assign head_load = (vec_valid && ((queue_count == 2'd0) || ((queue_count == 2'd1) && queue_pop)))
                   || (queue_pop && (queue_count == 2'd2));
  assign tail_load = vec_valid && (((queue_count == 2'd1) && !queue_pop) || ((queue_count == 2'd2) && queue_pop));
  assign queue_count_next = queue_count + 2'(vec_valid) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (head_load) begin
      queue_head <= (queue_pop && (queue_count == 2'd2)) ? queue_tail : vec_data;
    end
    if (tail_load) begin
      queue_tail <= vec_data;
    end
  end

  // Vector starts seen on the FIFO read, four reads per vector. A vector
  // leaves correction eight cycles after its first read, when its vec_valid
  // is due, also when port_correct drops it after a FIFO reset.
  logic [1:0] read_count;
  logic       read_start;
  logic [7:0] read_age;
  logic       correction_end;
  logic [1:0] correcting;
  logic [1:0] correcting_next;

  assign read_start = vector_read && (read_count == 2'd0);
  assign correction_end = read_age[7];
  assign correcting_next = correcting + 2'(read_start) - 2'(correction_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      read_count  <= 2'd0;
      read_age    <= 8'd0;
      correcting  <= 2'd0;
      slot_ready  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      read_age    <= {read_age[6:0], read_start};
      correcting  <= correcting_next;
      slot_ready  <= (3'(queue_count_next) + 3'(correcting_next)) < 3'd2;
      if (vector_read) begin
        read_count <= read_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot sequence
  // ---------------------------------------------------------------------------

  // step counts the cycles of a slot from its start decision, taken four
  // cycles ahead of the history write (slot cycle -4 is step 0). The next
  // decision falls in step 0 again, in slot cycle 4.
  logic [2:0] step;
  logic       slot_start;

  assign slot_start = (step == 3'd0) && (queue_count != 2'd0);
  assign queue_pop  = slot_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (slot_start || (step != 3'd0)) begin
      step <= step + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank swap
  // ---------------------------------------------------------------------------

  // A pending swap takes effect in step 0, where the last tap of the previous
  // slot is read and the next slot may take its first tap address, so no slot
  // mixes two banks. Without traffic it takes effect at once.
  logic       bank_switch;
  logic [1:0] slot_bank;

  assign bank_switch = (step == 3'd0) && swap_pending;
  assign slot_bank   = bank_switch ? pending_bank : active_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank  <= 2'd0;
      swap_pending <= 1'b0;
      pending_bank <= 2'd0;
      swap_done    <= 1'b0;
      banks_valid  <= 1'b0;
    end else begin
      swap_done <= bank_switch;
      if (bank_switch) begin
        active_bank  <= pending_bank;
        swap_pending <= 1'b0;
        banks_valid  <= 1'b1;
      end else if (swap_req && !swap_pending) begin
        swap_pending <= 1'b1;
        pending_bank <= swap_bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap fetch control
  // ---------------------------------------------------------------------------

  // Beat b of a slot is fetched in step b, one cycle before the engines put
  // its address on the tap macros. With two lanes a tap takes two beats.
  logic       beat_active;
  logic [2:0] beat_tap;
  logic       beat_half;

  assign beat_active = slot_start || ((step != 3'd0) && (32'(step) < BEATS));
  assign beat_tap    = (LANES == 4) ? step : (step >> 1);
  assign beat_half   = (LANES == 4) ? 1'b0 : step[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_read    <= 1'b0;
      tap_address <= 5'd0;
      tap_half    <= 1'b0;
      tap_first   <= 1'b0;
      tap_last    <= 1'b0;
    end else begin
      tap_read <= beat_active;
      if (beat_active) begin
        tap_address <= {slot_bank, beat_tap};
        tap_half    <= beat_half;
        tap_first   <= (beat_tap == 3'd0);
        tap_last    <= (32'(beat_tap) == TAPS - 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History write and fill count
  // ---------------------------------------------------------------------------

  // fill counts the vectors written since reset, saturating at 512
  logic [8:0] write_pointer;
  logic [9:0] fill;
  logic [9:0] fill_next;

  assign fill_next = fill[9] ? fill : (fill + 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      fill          <= 10'd0;
      slot_write    <= 1'b0;
      slot_pointer  <= 9'd0;
      slot_fill     <= 10'd0;
      slot_live     <= 1'b0;
    end else begin
      slot_write <= (step == 3'd2);
      if (slot_start) begin
        write_pointer <= write_pointer + 9'd1;
        fill          <= fill_next;
        slot_pointer  <= write_pointer;
        slot_fill     <= fill_next;
        slot_live     <= banks_valid || swap_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_vector <= queue_head;
    end
  end

  // The pilot flag is used by calibration only
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pilot;
  assign unused_pilot = vec_pilot;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  vector_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !vec_valid || correction_end);

endmodule
