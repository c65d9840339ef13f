// =============================================================================
// async_fifo.sv
// Dual-clock FIFO with committed writes and Gray pointers
// =============================================================================

module async_fifo #(
  parameter int WIDTH = 27,
  parameter int DEPTH = 16,
  parameter int GROUP = 1
) (
  input  logic                   wr_clk,
  input  logic                   wr_stop_n,
  input  logic                   wr_rst_n,
  input  logic                   wr_en,
  input  logic [WIDTH-1:0]       wr_data,
  input  logic                   wr_commit,
  input  logic                   wr_abort,
  output logic [$clog2(DEPTH):0] wr_free,
  input  logic                   rd_clk,
  input  logic                   rd_stop_n,
  input  logic                   rd_rst_n,
  input  logic                   rd_en,
  output logic [WIDTH-1:0]       rd_data,
  output logic [$clog2(DEPTH):0] rd_count
);

  localparam int ADDRESS = $clog2(DEPTH);
  localparam int POINTER = ADDRESS + 1;
  localparam int STEP    = $clog2(GROUP);
  localparam int COUNTER = POINTER - STEP;

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [COUNTER-1:0] publish_gray;
  logic [POINTER-1:0] read_gray;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] commit_pointer;
  logic [POINTER-1:0] publish_pointer;
  logic [POINTER-1:0] read_gray_sync;
  logic [POINTER-1:0] read_seen;
  logic               write_accept;
  logic [POINTER-1:0] write_base;
  logic [POINTER-1:0] write_next;
  logic [POINTER-1:0] room;
  logic               publish_step;
  logic [POINTER-1:0] publish_next;
  logic [COUNTER-1:0] publish_group;
  logic [POINTER-1:0] free_count;

  // A stopped side shows no room and holds its pointers
  assign wr_free = wr_stop_n ? free_count : '0;

  // Abort first, then the write, then the commit
  assign write_accept = wr_en & (wr_free != '0);

  assign write_base = wr_abort ? commit_pointer : write_pointer;

  assign write_next = write_base + POINTER'(write_accept);

  // Storage, not reset
  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      storage[write_base[ADDRESS-1:0]] <= wr_data;
    end
  end

  // The committed pointer can jump by several entries, which a Gray code
  // cannot carry across clocks. The published pointer follows it one GROUP
  // per write clock, and its Gray code counts groups, so it changes in one bit
  // at a time. Every commit must then move by a multiple of GROUP entries.
  assign publish_step = (publish_pointer != commit_pointer)
                      | (wr_commit & (write_accept | (~wr_abort & (write_pointer != commit_pointer))));

  assign publish_next = publish_step ? publish_pointer + POINTER'(GROUP) : publish_pointer;

  assign publish_group = publish_next[POINTER-1:STEP];

  synchronizer #(
    .WIDTH (POINTER)
  ) u_read_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_comb begin
    read_seen[POINTER-1] = read_gray_sync[POINTER-1];
    for (int bit_index = POINTER - 2; bit_index >= 0; bit_index--) begin
      read_seen[bit_index] = read_seen[bit_index+1] ^ read_gray_sync[bit_index];
    end
  end

  assign room = (read_seen ^ POINTER'(DEPTH)) - write_base;

  // Pointers and free count
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_pointer   <= '0;
      commit_pointer  <= '0;
      publish_pointer <= '0;
      publish_gray    <= '0;
      free_count      <= '0;
    end else if (wr_stop_n) begin
      write_pointer   <= write_next;
      if (wr_commit) begin
        commit_pointer <= write_next;
      end
      publish_pointer <= publish_next;
      publish_gray    <= publish_group ^ (publish_group >> 1);
      free_count      <= write_accept ? room - POINTER'(1) : room;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [POINTER-1:0] read_pointer;
  logic [COUNTER-1:0] publish_gray_sync;
  logic [COUNTER-1:0] publish_seen;
  logic               read_accept;
  logic [POINTER-1:0] read_next;
  logic [POINTER-1:0] available;
  logic [POINTER-1:0] entry_count;

  assign rd_count = rd_stop_n ? entry_count : '0;

  assign read_accept = rd_en & (rd_count != '0);

  assign read_next = read_pointer + POINTER'(read_accept);

  synchronizer #(
    .WIDTH (COUNTER)
  ) u_publish_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (publish_gray),
    .q     (publish_gray_sync)
  );

  always_comb begin
    publish_seen[COUNTER-1] = publish_gray_sync[COUNTER-1];
    for (int bit_index = COUNTER - 2; bit_index >= 0; bit_index--) begin
      publish_seen[bit_index] = publish_seen[bit_index+1] ^ publish_gray_sync[bit_index];
    end
  end

  assign available = (POINTER'(publish_seen) << STEP) - read_pointer;

  // Pointer and count
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      entry_count  <= '0;
    end else if (rd_stop_n) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
      entry_count  <= read_accept ? available - POINTER'(1) : available;
    end
  end

  // A pop refused by a stop still loads the head entry, which the reader
  // then discards.
  always_ff @(posedge rd_clk) begin
    if (rd_en) begin
      rd_data <= storage[read_pointer[ADDRESS-1:0]];
    end
  end

endmodule
