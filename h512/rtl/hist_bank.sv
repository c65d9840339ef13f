// =============================================================================
// hist_bank.sv
// History of 512 vectors in two banks
// =============================================================================

module hist_bank (
  input  logic        clk,
  input  logic        stop_n,
  input  logic        ce,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [95:0] wdata,
  output logic [95:0] rdata
);

  logic        low_ce;
  logic        high_ce;
  logic [95:0] low_data;
  logic [95:0] high_data;

  assign low_ce  = ce & ~addr[8];
  assign high_ce = ce & addr[8];

  // Addresses 0 to 255
  hist_ram u_low (
    .clk    (clk),
    .stop_n (stop_n),
    .ce     (low_ce),
    .we     (we),
    .addr   (addr[7:0]),
    .wdata  (wdata),
    .rdata  (low_data)
  );

  // Addresses 256 to 511
  hist_ram u_high (
    .clk    (clk),
    .stop_n (stop_n),
    .ce     (high_ce),
    .we     (we),
    .addr   (addr[7:0]),
    .wdata  (wdata),
    .rdata  (high_data)
  );

  // Read select
  logic read_high;

  always_ff @(posedge clk) begin
    if (ce) begin
      read_high <= addr[8];
    end
  end

  assign rdata = read_high ? high_data : low_data;

endmodule
