// =============================================================================
// cal_ram.sv
// Calibration SRAM wrapper, 128 words of 64 bits
// =============================================================================

module cal_ram (
  input  logic        clk,
  input  logic        stop_n,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & stop_n),
    .we_in   (we & stop_n),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
