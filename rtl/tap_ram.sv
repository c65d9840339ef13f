// =============================================================================
// tap_ram.sv
// Tap memory wrapper, 32 words of 46 bits
// =============================================================================

module tap_ram (
  input  logic        wclk,
  input  logic        wstop_n,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  fakeregfile_32x46 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (wen & wstop_n),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
