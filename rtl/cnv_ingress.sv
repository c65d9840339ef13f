// =============================================================================
// cnv_ingress.sv
// Converter receive port, tag check and whole-vector FIFO writes
// =============================================================================

module cnv_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] rx_iq,
  input  logic [1:0]  rx_port,
  input  logic        rx_valid,
  input  logic        rx_pilot,
  output logic        fifo_wr_en,
  output logic [26:0] fifo_wr_data,
  output logic        fifo_wr_commit,
  output logic        fifo_wr_abort,
  input  logic [4:0]  fifo_wr_free,
  output logic [7:0]  drop_gray,
  output logic [7:0]  tag_error_gray
);

  // ---------------------------------------------------------------------------
  // Receive register
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [23:0] sample_iq;
  logic [1:0]  sample_port;
  logic        sample_pilot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      sample_iq    <= rx_iq;
      sample_port  <= rx_port;
      sample_pilot <= rx_pilot;
    end
  end

  // ---------------------------------------------------------------------------
  // Vector tracking
  // ---------------------------------------------------------------------------

  logic       vector_open;
  logic       vector_write;
  logic [1:0] expected_port;
  logic       vector_pilot;
  logic       writing;
  logic       start;
  logic       space;
  logic       in_order;
  logic       tag_error;
  logic       lost;
  logic       drop;

  assign writing = vector_open & vector_write;

  // A port-0 sample always starts a vector
  assign start = sample_valid & (sample_port == 2'd0);

  assign space = fifo_wr_free >= 5'd4;

  // An open vector expects ports 1 to 3, so an early port 0 is a tag error too
  assign in_order = sample_valid & vector_open & (sample_port == expected_port);

  assign tag_error = sample_valid & vector_open & (sample_port != expected_port);

  // An open vector always leaves at least one entry free, so a zero free count
  // means that the write side was reset under it.
  assign lost = writing & (fifo_wr_free == 5'd0);

  assign drop = (start & ~space) | (lost & ~tag_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_open   <= 1'b0;
      vector_write  <= 1'b0;
      expected_port <= 2'd0;
      vector_pilot  <= 1'b0;
    end else if (start) begin
      vector_open   <= 1'b1;
      vector_write  <= space;
      expected_port <= 2'd1;
      vector_pilot  <= sample_pilot;
    end else if (tag_error) begin
      vector_open   <= 1'b0;
      vector_write  <= 1'b0;
    end else begin
      if (in_order) begin
        vector_open   <= expected_port != 2'd3;
        expected_port <= expected_port + 2'd1;
      end
      if (lost) begin
        vector_write  <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO write side
  // ---------------------------------------------------------------------------

  // Abort and a port-0 write may fall in one cycle: the FIFO aborts first.
  assign fifo_wr_en = (start & space) | (in_order & writing & ~lost);

  assign fifo_wr_commit = in_order & writing & ~lost & (expected_port == 2'd3);

  assign fifo_wr_abort = writing & (tag_error | lost);

  assign fifo_wr_data = {start ? sample_pilot : vector_pilot, sample_port, sample_iq};

  // ---------------------------------------------------------------------------
  // Counters in Gray code
  // ---------------------------------------------------------------------------

  logic [7:0] drop_count;
  logic [7:0] drop_count_next;
  logic [7:0] tag_error_count;
  logic [7:0] tag_error_count_next;

  assign drop_count_next = drop_count + 8'(drop);

  assign tag_error_count_next = tag_error_count + 8'(tag_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count      <= 8'd0;
      drop_gray       <= 8'd0;
      tag_error_count <= 8'd0;
      tag_error_gray  <= 8'd0;
    end else begin
      drop_count      <= drop_count_next;
      drop_gray       <= drop_count_next ^ (drop_count_next >> 1);
      tag_error_count <= tag_error_count_next;
      tag_error_gray  <= tag_error_count_next ^ (tag_error_count_next >> 1);
    end
  end

endmodule
