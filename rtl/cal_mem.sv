// =============================================================================
// cal_mem.sv
// Calibration SRAM arbiter and ring access
// =============================================================================

module cal_mem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pilot_req,
  input  logic [3:0]  pilot_addr,
  output logic        pilot_grant,
  output logic        pilot_rvalid,
  output logic        pilot_written,
  input  logic        ref_req,
  input  logic [1:0]  ref_port,
  output logic        ref_grant,
  output logic        ref_rvalid,
  input  logic        log_req,
  input  logic [6:0]  log_addr,
  input  logic [63:0] log_wdata,
  output logic        log_grant,
  output logic [63:0] mem_rdata,
  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [6:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  localparam logic [1:0] OWNER_PILOT = 2'd0;
  localparam logic [1:0] OWNER_REF   = 2'd1;
  localparam logic [1:0] OWNER_LOG   = 2'd2;
  localparam logic [1:0] OWNER_RING  = 2'd3;

  // ---------------------------------------------------------------------------
  // Ring request latch
  // ---------------------------------------------------------------------------

  logic        ring_pending;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [31:0] ring_data;
  logic [31:0] staged_low;
  logic        ring_staged;
  logic        ring_granted;

  // A low-half write only loads the staging register and needs no access
  assign ring_staged = ring_pending && ring_write && !ring_address[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_write   <= 1'b0;
      ring_address <= 8'd0;
    end else begin
      if (ring_req) begin
        ring_pending <= 1'b1;
        ring_write   <= ring_we;
        ring_address <= ring_addr;
      end else if (ring_staged || ring_granted) begin
        ring_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_req) begin
      ring_data <= ring_wdata;
    end
    if (ring_staged) begin
      staged_low <= ring_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // A requester granted in the last cycle still shows its old request, so it
  // is masked for one cycle. Each requester gets at most every other cycle.
  logic pilot_wins;
  logic ref_wins;
  logic log_wins;

  assign pilot_wins   = pilot_req && !pilot_grant;
  assign ref_wins     = ref_req && !ref_grant && !pilot_wins;
  assign log_wins     = log_req && !log_grant && !pilot_wins && !ref_wins;
  assign ring_granted = ring_pending && !ring_staged && !pilot_wins && !ref_wins && !log_wins;

  logic       access;
  logic [1:0] owner;

  assign access = pilot_wins || ref_wins || log_wins || ring_granted;

  always_comb begin
    if (pilot_wins) begin
      owner = OWNER_PILOT;
    end else if (ref_wins) begin
      owner = OWNER_REF;
    end else if (log_wins) begin
      owner = OWNER_LOG;
    end else begin
      owner = OWNER_RING;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM pins
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce        <= 1'b0;
      ram_we        <= 1'b0;
      pilot_grant   <= 1'b0;
      ref_grant     <= 1'b0;
      log_grant     <= 1'b0;
      pilot_written <= 1'b0;
    end else begin
      ram_ce        <= access;
      ram_we        <= log_wins || (ring_granted && ring_write);
      pilot_grant   <= pilot_wins;
      ref_grant     <= ref_wins;
      log_grant     <= log_wins;
      pilot_written <= ring_granted && ring_write && ring_address[7:1] == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      case (owner)
        OWNER_PILOT: ram_addr <= {3'd0, pilot_addr};
        OWNER_REF:   ram_addr <= {5'd4, ref_port};
        OWNER_LOG:   ram_addr <= log_addr;
        default:     ram_addr <= ring_address[7:1];
      endcase
      ram_wdata <= log_wins ? log_wdata : {ring_data, staged_low};
    end
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  logic       access_valid;
  logic [1:0] access_owner;
  logic       capture_valid;
  logic [1:0] capture_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      access_owner  <= OWNER_PILOT;
      capture_valid <= 1'b0;
      capture_owner <= OWNER_PILOT;
      pilot_rvalid  <= 1'b0;
      ref_rvalid    <= 1'b0;
      ring_ack      <= 1'b0;
      ring_rdata    <= 32'd0;
    end else begin
      access_valid  <= access;
      access_owner  <= owner;
      capture_valid <= access_valid;
      capture_owner <= access_owner;
      pilot_rvalid  <= capture_valid && capture_owner == OWNER_PILOT;
      ref_rvalid    <= capture_valid && capture_owner == OWNER_REF;
      ring_ack      <= ring_staged || (capture_valid && capture_owner == OWNER_RING);
      if (capture_valid && capture_owner == OWNER_RING && !ring_write) begin
        ring_rdata <= ring_address[0] ? ram_rdata[63:32] : ram_rdata[31:0];
      end
    end
  end

  // Macro read data is registered here, 218 ps after the edge at SS
  always_ff @(posedge clk) begin
    if (capture_valid && (capture_owner == OWNER_PILOT || capture_owner == OWNER_REF)) begin
      mem_rdata <= ram_rdata;
    end
  end

endmodule
