// =============================================================================
// underflow_patch.sv
// Logic patch of the transmit underflow count
// =============================================================================

// The Release 1.1 change as logic between nets of the Release 1.0 netlist.
// Inputs ending in _n are the QN outputs of 1.0 registers and _next their D
// inputs. The reset and stop inputs are the 1.0 netlist's own test-mode
// selects of them, active high. Every register keeps the name and reset of
// its Release 1.1 RTL register.
module underflow_patch (
  input  logic       cnv_clk,
  input  logic       core_clk,

  input  logic       running_n,
  input  logic       running_next,
  input  logic       transmit_reset,

  input  logic       regs_reset,
  input  logic       bridge_stopped,
  input  logic       request_valid_n,
  input  logic       request_write_n,
  input  logic [8:0] request_address_n,
  input  logic       outstanding_n,
  input  logic       ring_ack_n,
  input  logic       access_busy_n,
  input  logic [7:0] response_next,
  output logic [7:0] response_next_patched
);

  // ---------------------------------------------------------------------------
  // Converter side
  // ---------------------------------------------------------------------------

  // running falls exactly when a run ends, outside reset
  logic       run_end;
  logic [7:0] underflow_count;
  logic [7:0] underflow_count_next;
  logic [7:0] underflow_gray;

  assign run_end = !running_n && !running_next;

  assign underflow_count_next = underflow_count + 8'(run_end);

  always_ff @(posedge cnv_clk) begin
    if (transmit_reset) begin
      underflow_count <= 8'd0;
      underflow_gray  <= 8'd0;
    end else begin
      underflow_count <= underflow_count_next;
      underflow_gray  <= underflow_count_next ^ (underflow_count_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic [7:0] first_stage;
  logic [7:0] q;
  logic [7:0] tx_underflow_count;

  always_ff @(posedge core_clk) begin
    if (regs_reset) begin
      first_stage        <= '0;
      q                  <= '0;
      tx_underflow_count <= '0;
    end else begin
      first_stage <= underflow_gray;
      q           <= first_stage;
      for (int i = 0; i < 8; i++) begin
        tx_underflow_count[i] <= ^(q >> i);
      end
    end
  end

  // A DROPS read that the bridge takes, as core_regs and reg_bridge decide it
  logic core_access;
  logic cal_response;
  logic drops_read;

  assign core_access   = !request_valid_n && request_address_n[8];
  assign cal_response  = !ring_ack_n && !access_busy_n;
  assign drops_read    = core_access && request_write_n && (~request_address_n[7:0] == 8'h04) && !cal_response
                         && !outstanding_n && !bridge_stopped;

  assign response_next_patched = response_next | ({8{drops_read}} & tx_underflow_count);

endmodule
