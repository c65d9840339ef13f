// =============================================================================
// cnv_transmit.sv
// Converter transmit port on a fixed four-cycle frame
// =============================================================================

module cnv_transmit (
  input  logic        clk,
  input  logic        rst_n,
  output logic        fifo_rd_en,
  input  logic [32:0] fifo_rd_data,
  input  logic [4:0]  fifo_count,
  output logic [31:0] tx_iq,
  output logic        tx_probe,
  output logic        tx_valid
);

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------

  // Position of the current cycle in the frame at the pins. The reset value
  // makes the first cycle after the release position 0.
  logic [1:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd3;
    end else begin
      position <= position + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Start, underflow and reads
  // ---------------------------------------------------------------------------

  // The count in position 1 decides the pair of the next frame. Pairs are
  // read whole, so the read pointer is even there and a count of 2 or more
  // always holds the head pair whole, even while a later pair is half
  // published. A start waits for three whole pairs, because two leave no
  // margin when a late ingress vector meets a late publish.
  logic running;
  logic pair_due;
  logic pop_refused;
  logic pair_taken;

  assign pair_due = (position == 2'd1) && (running ? (fifo_count >= 5'd2) : (fifo_count >= 5'd6));

  // A link reset can clear the count between the decision and the reads. The
  // FIFO then refuses the pop but still loads stale data, so the second pop is
  // not issued, the pair is sent only if both pops were taken, and the run
  // ends.
  assign pop_refused = fifo_rd_en && (fifo_count == 5'd0);
  assign pair_taken  = fifo_rd_en && (fifo_count != 5'd0) && (position == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      fifo_rd_en <= 1'b0;
    end else begin
      if (position == 2'd1) begin
        running <= pair_due;
      end else if (pop_refused) begin
        running <= 1'b0;
      end
      fifo_rd_en <= pair_due || (fifo_rd_en && !pop_refused && (position == 2'd2));
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // Probe 0 in position 0, probe 1 in position 1, held while not valid
  logic second_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_due <= 1'b0;
      tx_valid   <= 1'b0;
      tx_iq      <= 32'd0;
      tx_probe   <= 1'b0;
    end else begin
      second_due <= pair_taken;
      tx_valid   <= pair_taken || second_due;
      if (pair_taken || second_due) begin
        tx_iq    <= fifo_rd_data[31:0];
        tx_probe <= fifo_rd_data[32];
      end
    end
  end

endmodule
