// =============================================================================
// core_regs.sv
// Core register map, counters and bank control
// =============================================================================

module core_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid,
  input  logic         request_write,
  input  logic [8:0]   request_address,
  input  logic [31:0]  request_wdata,
  output logic         access_busy,
  output logic         response_valid,
  output logic [31:0]  response_data,
  output logic [2:0]   response_status,
  output logic [1:0]   response_active_bank,
  output logic         response_pending,
  output logic [1:0]   response_pending_bank,

  input  logic         cal_done,
  input  logic         cal_abort,
  input  logic         out_drop,
  input  logic [7:0]   in_drop_gray,
  input  logic [7:0]   in_tag_error_gray,
  input  logic [7:0]   tx_underflow_gray,

  output logic         swap_req,
  output logic [1:0]   swap_bank,
  input  logic [1:0]   active_bank,
  input  logic         swap_pending,
  input  logic [1:0]   pending_bank,
  input  logic         swap_done,
  input  logic         banks_valid,

  output logic [3:0]   reg_coef_we,
  output logic [31:0]  reg_coef_wdata,
  input  logic [127:0] coef_active,

  output logic         cal_enable,
  output logic [3:0]   cal_step,

  output logic         cal_ring_req,
  output logic         cal_ring_we,
  output logic [7:0]   cal_ring_addr,
  output logic [31:0]  cal_ring_wdata,
  input  logic         cal_ring_ack,
  input  logic [31:0]  cal_ring_rdata
);

  // ---------------------------------------------------------------------------
  // Addresses and status codes
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0] ADDRESS_BANK       = 8'h02;
  localparam logic [7:0] ADDRESS_CAL_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_DROPS      = 8'h04;

  localparam logic [2:0] STATUS_DONE    = 3'd1;
  localparam logic [2:0] STATUS_REFUSED = 3'd2;
  localparam logic [2:0] STATUS_BAD     = 3'd4;

  localparam logic [7:0] LANES_CODE   = 8'(LANES);
  localparam logic [7:0] HISTORY_CODE = 8'h01;

  // ---------------------------------------------------------------------------
  // Counter inputs from the converter domain
  // ---------------------------------------------------------------------------

  logic [7:0] in_drop_sync;
  logic [7:0] in_tag_error_sync;
  logic [7:0] in_drop_count;
  logic [7:0] in_tag_error_count;
  logic [7:0] tx_underflow_sync;
  logic [7:0] tx_underflow_count;

  synchronizer #(
    .WIDTH (8)
  ) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (in_drop_gray),
    .q     (in_drop_sync)
  );

  synchronizer #(
    .WIDTH (8)
  ) u_tag_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (in_tag_error_gray),
    .q     (in_tag_error_sync)
  );

  synchronizer #(
    .WIDTH (8)
  ) u_underflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_underflow_gray),
    .q     (tx_underflow_sync)
  );

  // Gray to binary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_drop_count      <= '0;
      in_tag_error_count <= '0;
      tx_underflow_count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        in_drop_count[i]      <= ^(in_drop_sync >> i);
        in_tag_error_count[i] <= ^(in_tag_error_sync >> i);
        tx_underflow_count[i] <= ^(tx_underflow_sync >> i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [15:0] window_count;
  logic [15:0] abort_count;
  logic [15:0] swap_count;
  logic [7:0]  out_drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count   <= '0;
      abort_count    <= '0;
      swap_count     <= '0;
      out_drop_count <= '0;
    end else begin
      if (cal_done) begin
        window_count <= window_count + 16'd1;
      end
      if (cal_abort) begin
        abort_count <= abort_count + 16'd1;
      end
      if (swap_done) begin
        swap_count <= swap_count + 16'd1;
      end
      if (out_drop) begin
        out_drop_count <= out_drop_count + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic       core_access;
  logic       cal_access;
  logic [7:0] register_address;
  logic       coef_address;
  logic [1:0] coef_port;
  logic       swap_wait;
  logic [1:0] swap_target;
  logic       bank_busy;
  logic       swap_accept;
  logic       swap_refuse;

  assign core_access      = request_valid && !request_address[8];
  assign cal_access       = request_valid && request_address[8];
  assign register_address = request_address[7:0];
  assign coef_address     = register_address[7:2] == 6'd2;
  assign coef_port        = register_address[1:0];

  // swap_wait covers the cycles before slot_sched shows the swap as pending
  assign bank_busy   = swap_pending || swap_wait || (request_wdata[1:0] == active_bank);
  assign swap_accept = core_access && request_write && (register_address == ADDRESS_BANK) && !bank_busy;
  assign swap_refuse = core_access && request_write && (register_address == ADDRESS_BANK) && bank_busy;

  // ---------------------------------------------------------------------------
  // Control, bank and coefficient writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_enable     <= 1'b0;
      cal_step       <= 4'd4;
      swap_req       <= 1'b0;
      swap_bank      <= '0;
      swap_wait      <= 1'b0;
      swap_target    <= '0;
      reg_coef_we    <= '0;
      reg_coef_wdata <= '0;
    end else begin
      if (core_access && request_write && (register_address == ADDRESS_CONTROL)) begin
        cal_enable <= request_wdata[0];
        cal_step   <= request_wdata[7:4];
      end

      swap_req <= swap_accept;
      if (swap_accept) begin
        swap_bank   <= request_wdata[1:0];
        swap_target <= request_wdata[1:0];
        swap_wait   <= 1'b1;
      end else if (swap_done) begin
        swap_wait <= 1'b0;
      end

      reg_coef_we <= '0;
      if (core_access && request_write && coef_address) begin
        reg_coef_we[coef_port] <= 1'b1;
        reg_coef_wdata         <= request_wdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read and response
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        read_known;
  logic        write_known;

  always_comb begin
    read_data   = '0;
    read_known  = 1'b1;
    write_known = 1'b0;
    case (register_address)
      ADDRESS_ID: begin
        read_data = {16'h4348, HISTORY_CODE, LANES_CODE};
      end
      ADDRESS_CONTROL: begin
        read_data   = {24'd0, cal_step, 3'd0, cal_enable};
        write_known = 1'b1;
      end
      ADDRESS_BANK: begin
        read_data   = {swap_count, 6'd0, banks_valid, response_pending, 2'd0, response_pending_bank, 2'd0, active_bank};
        write_known = 1'b1;
      end
      ADDRESS_CAL_STATUS: begin
        read_data = {abort_count, window_count};
      end
      ADDRESS_DROPS: begin
        read_data = {tx_underflow_count, out_drop_count, in_tag_error_count, in_drop_count};
      end
      default: begin
        read_known = coef_address;
        write_known = coef_address;
        read_data  = coef_active[32 * coef_port +: 32];
      end
    endcase
  end

  // Bank state as it stands after this access
  always_comb begin
    response_active_bank  = active_bank;
    response_pending      = swap_pending || swap_wait || swap_accept;
    response_pending_bank = pending_bank;
    if (swap_wait) begin
      response_pending_bank = swap_target;
    end
    if (swap_accept) begin
      response_pending_bank = request_wdata[1:0];
    end
  end

  always_comb begin
    response_valid  = 1'b0;
    response_data   = '0;
    response_status = STATUS_DONE;
    if (core_access) begin
      response_valid = 1'b1;
      if (request_write) begin
        if (!write_known) begin
          response_status = STATUS_BAD;
        end else if (swap_refuse) begin
          response_status = STATUS_REFUSED;
        end
      end else begin
        response_data = read_data;
        if (!read_known) begin
          response_status = STATUS_BAD;
        end
      end
    end
    if (cal_ring_ack && access_busy) begin
      response_valid = 1'b1;
      response_data  = cal_ring_we ? 32'd0 : cal_ring_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Calibration SRAM access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy   <= 1'b0;
      cal_ring_req  <= 1'b0;
      cal_ring_we   <= 1'b0;
      cal_ring_addr <= '0;
    end else begin
      cal_ring_req <= cal_access;
      if (cal_access) begin
        access_busy   <= 1'b1;
        cal_ring_we   <= request_write;
        cal_ring_addr <= request_address[7:0];
      end else if (cal_ring_ack) begin
        access_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cal_access) begin
      cal_ring_wdata <= request_wdata;
    end
  end

endmodule
