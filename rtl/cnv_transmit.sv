// =============================================================================
// cnv_transmit.sv
// Converter transmit port from the egress FIFO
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

  logic read_pending;

  // One entry per cycle
  assign fifo_rd_en = fifo_count != 5'd0;

  // Outputs registered, held while not valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      tx_valid     <= 1'b0;
      tx_iq        <= 32'd0;
      tx_probe     <= 1'b0;
    end else begin
      read_pending <= fifo_rd_en;
      tx_valid     <= read_pending;
      if (read_pending) begin
        tx_iq    <= fifo_rd_data[31:0];
        tx_probe <= fifo_rd_data[32];
      end
    end
  end

endmodule
