// =============================================================================
// hist_ram.sv
// History memory wrapper, 256 vectors of 96 bits
// =============================================================================

module hist_ram (
  input  logic        clk,
  input  logic        stop_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [95:0] wdata,
  output logic [95:0] rdata
);

  logic [127:0] read_word;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & stop_n),
    .we_in   (we & stop_n),
    .addr_in (addr),
    .wd_in   ({32'd0, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[95:0];

  // Bits 127:96 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_bits;
  assign unused_bits = read_word[127:96];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
