// =============================================================================
// reg_bridge.sv
// Toggle handshake between ring node and core registers
// =============================================================================

module reg_bridge (
  input  logic        ring_clk,
  input  logic        ring_stop_n,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_stop_n,
  input  logic        core_rst_n,

  output logic        ring_ready,
  output logic        ring_busy,
  input  logic        ring_request_valid,
  input  logic        ring_request_write,
  input  logic [8:0]  ring_request_address,
  input  logic [31:0] ring_request_wdata,
  output logic        ring_response_valid,
  output logic [31:0] ring_response_data,
  output logic [2:0]  ring_response_status,
  output logic [1:0]  ring_active_bank,
  output logic        ring_pending,
  output logic [1:0]  ring_pending_bank,

  output logic        core_request_valid,
  output logic        core_request_write,
  output logic [8:0]  core_request_address,
  output logic [31:0] core_request_wdata,
  input  logic        core_busy,
  input  logic        core_response_valid,
  input  logic [31:0] core_response_data,
  input  logic [2:0]  core_response_status,
  input  logic [1:0]  core_active_bank,
  input  logic        core_pending,
  input  logic [1:0]  core_pending_bank
);

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  logic        request_toggle;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_sync;
  logic        response_seen;
  logic        ring_started;

  synchronizer #(
    .WIDTH (1)
  ) u_response_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_started   <= 1'b0;
      request_toggle <= 1'b0;
      response_seen  <= 1'b0;
    end else begin
      ring_started  <= 1'b1;
      response_seen <= response_sync;
      if (ring_request_valid && ring_stop_n) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // A stopped side is not ready, and a response arriving then is lost
  assign ring_ready = ring_started && ring_stop_n;

  // Held request, stable while the toggles differ
  always_ff @(posedge ring_clk) begin
    if (ring_request_valid) begin
      request_write   <= ring_request_write;
      request_address <= ring_request_address;
      request_wdata   <= ring_request_wdata;
    end
  end

  assign ring_busy           = request_toggle != response_sync;
  assign ring_response_valid = (response_sync != response_seen) && ring_stop_n;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic        request_sync;
  logic        request_seen;
  logic        outstanding;
  logic        take;
  logic [31:0] response_data;
  logic [2:0]  response_status;
  logic [1:0]  response_active_bank;
  logic        response_pending;
  logic [1:0]  response_pending_bank;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // A request waits while the registers still finish an access from before a
  // bridge reset, and only a response to a forwarded request is returned.
  assign take = (request_sync != request_seen) && !outstanding && !core_busy && core_stop_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen       <= 1'b0;
      outstanding        <= 1'b0;
      core_request_valid <= 1'b0;
      response_toggle    <= 1'b0;
    end else begin
      core_request_valid <= take;
      if (take) begin
        request_seen <= request_sync;
        outstanding  <= 1'b1;
      end else if (core_response_valid) begin
        outstanding <= 1'b0;
      end
      if (core_response_valid && outstanding && core_stop_n) begin
        response_toggle <= !response_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      core_request_write   <= request_write;
      core_request_address <= request_address;
      core_request_wdata   <= request_wdata;
    end
  end

  // Held response, stable while the toggles differ
  always_ff @(posedge core_clk) begin
    if (core_response_valid && outstanding && core_stop_n) begin
      response_data         <= core_response_data;
      response_status       <= core_response_status;
      response_active_bank  <= core_active_bank;
      response_pending      <= core_pending;
      response_pending_bank <= core_pending_bank;
    end
  end

  assign ring_response_data   = response_data;
  assign ring_response_status = response_status;
  assign ring_active_bank     = response_active_bank;
  assign ring_pending         = response_pending;
  assign ring_pending_bank    = response_pending_bank;

endmodule
