// =============================================================================
// ring_node.sv
// Register ring node with tap staging and writes
// =============================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,

  input  logic        bridge_ready,
  input  logic        bridge_busy,
  output logic        request_valid,
  output logic        request_write,
  output logic [8:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic [2:0]  response_status,
  input  logic [1:0]  response_active_bank,
  input  logic        response_pending,
  input  logic [1:0]  response_pending_bank,

  output logic [3:0]  tap_wr_en,
  output logic [4:0]  tap_wr_addr,
  output logic [91:0] tap_wr_data
);

  // ---------------------------------------------------------------------------
  // Status codes and local addresses
  // ---------------------------------------------------------------------------

  localparam logic [2:0] STATUS_DONE     = 3'd1;
  localparam logic [2:0] STATUS_REFUSED  = 3'd2;
  localparam logic [2:0] STATUS_RESET    = 3'd3;
  localparam logic [2:0] STATUS_BAD      = 3'd4;

  localparam logic [2:0] LOCAL_DATA0     = 3'd0;
  localparam logic [2:0] LOCAL_DATA1     = 3'd1;
  localparam logic [2:0] LOCAL_DATA2     = 3'd2;
  localparam logic [2:0] LOCAL_TAP_WRITE = 3'd3;
  localparam logic [2:0] LOCAL_STATUS    = 3'd4;

  // ---------------------------------------------------------------------------
  // Input register and delay line
  // ---------------------------------------------------------------------------

  // Stage 1 is the input register and out_data the twelfth register, so every
  // byte leaves exactly 12 cycles after it was sampled. keep marks the bytes of
  // a packet found exactly 9 bytes long and is the only frame kept past stage 2.
  logic [7:0] stage_data [1:11];
  logic       stage_frame;
  logic       keep [3:11];
  logic       armed;
  logic [3:0] run_count;

  always_ff @(posedge clk) begin
    stage_data[1] <= in_data;
    for (int k = 2; k <= 11; k++) begin
      stage_data[k] <= stage_data[k - 1];
    end
  end

  logic verify;

  assign verify = !stage_frame && (run_count == 4'd9);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      stage_frame <= 1'b0;
      run_count   <= '0;
      for (int k = 3; k <= 11; k++) begin
        keep[k] <= 1'b0;
      end
    end else begin
      // Nothing is taken after reset until frame has been seen low
      if (!in_frame) begin
        armed <= 1'b1;
      end
      stage_frame <= in_frame && armed;

      if (!stage_frame) begin
        run_count <= '0;
      end else if (run_count != 4'd15) begin
        run_count <= run_count + 4'd1;
      end

      keep[3] <= verify;
      for (int k = 4; k <= 11; k++) begin
        keep[k] <= keep[k - 1] || verify;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  // In the header cycle stages 4 to 1 hold bytes 0 to 3 of a run
  logic        header;
  logic [7:0]  header_command;
  logic [15:0] header_address;
  logic        header_read;
  logic        header_write;
  logic        header_bridge;
  logic        header_local;
  logic        header_bad;

  assign header         = stage_frame && (run_count == 4'd3) && (stage_data[4] == 8'd0);
  assign header_command = stage_data[3];
  assign header_address = {stage_data[2], stage_data[1]};
  assign header_read    = header_command == 8'h01;
  assign header_write   = header_command == 8'h02;
  assign header_bridge  = header_address[15:9] == 7'd0;
  assign header_local   = (header_address[15:3] == 13'h0040) && (header_address[2:0] <= LOCAL_STATUS);

  always_comb begin
    header_bad = 1'b0;
    if (!header_read && !header_write) begin
      header_bad = 1'b1;
    end
    if (!header_bridge && !header_local) begin
      header_bad = 1'b1;
    end
    if (header_local && header_read && (header_address[2:0] == LOCAL_TAP_WRITE)) begin
      header_bad = 1'b1;
    end
    if (header_local && header_write && (header_address[2:0] == LOCAL_STATUS)) begin
      header_bad = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access slots
  // ---------------------------------------------------------------------------

  // A slot follows one packet with hop 0 from its header (age 0 is the cycle
  // after) to its status byte (age 14). Headers are at least 5 cycles apart and
  // a slot outlives age 5 only for a 9-byte packet, so two slots always suffice.
  logic        slot_busy     [2];
  logic [3:0]  slot_age      [2];
  logic        slot_read     [2];
  logic        slot_bridge   [2];
  logic [8:0]  slot_address  [2];
  logic        slot_launched [2];
  logic        slot_done     [2];
  logic [2:0]  slot_status   [2];
  logic [31:0] slot_data     [2];
  logic        next_slot;

  logic        slot_continue [2];
  logic        slot_want     [2];
  logic        slot_claim    [2];
  logic        slot_late     [2];
  logic        slot_launch   [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (slot_age[s] <= 4'd4) begin
        slot_continue[s] = stage_frame;
      end else if (slot_age[s] == 4'd5) begin
        slot_continue[s] = !stage_frame;
      end else begin
        slot_continue[s] = 1'b1;
      end

      // Reads start once the run is 6 bytes long, writes once it is verified
      slot_want[s] = slot_busy[s] && slot_bridge[s] && !slot_done[s] && !slot_launched[s] && slot_continue[s];
      if (slot_read[s]) begin
        slot_want[s] = slot_want[s] && (slot_age[s] >= 4'd1) && (slot_age[s] <= 4'd3);
      end else begin
        slot_want[s] = slot_want[s] && (slot_age[s] == 4'd5);
      end

      slot_claim[s] = response_valid && slot_busy[s] && slot_launched[s] && !slot_done[s];
      if (slot_read[s]) begin
        slot_claim[s] = slot_claim[s] && (slot_age[s] <= 4'd9);
      end else begin
        slot_claim[s] = slot_claim[s] && (slot_age[s] <= 4'd13);
      end
    end
  end

  // Bridge launch
  logic launch_select;

  assign launch_select   = !slot_want[0];
  assign request_valid   = bridge_ready && !bridge_busy && (slot_want[0] || slot_want[1]);
  assign request_write   = !slot_read[launch_select];
  assign request_address = slot_address[launch_select];
  assign request_wdata   = {stage_data[6], stage_data[5], stage_data[4], stage_data[3]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_launch[s] = request_valid && (launch_select == s[0]);

      // An access that cannot meet its byte gives status 0x03
      slot_late[s] = 1'b0;
      if (slot_bridge[s] && !slot_launched[s] && !slot_launch[s]) begin
        if (slot_read[s] && (slot_age[s] == 4'd3)) begin
          slot_late[s] = 1'b1;
        end
        if (!slot_read[s] && (slot_age[s] == 4'd5)) begin
          slot_late[s] = 1'b1;
        end
      end
      if (slot_bridge[s] && slot_read[s] && (slot_age[s] == 4'd10)) begin
        slot_late[s] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Local execution
  // ---------------------------------------------------------------------------

  // The slot at age 5 sees frame low after byte 8: the packet is exactly 9 bytes
  logic        verify_select;
  logic        verify_local;
  logic [2:0]  verify_index;
  logic [31:0] verify_wdata;

  assign verify_select = slot_busy[1] && (slot_age[1] == 4'd5);
  assign verify_local  = slot_busy[verify_select] && (slot_age[verify_select] == 4'd5) && verify
                         && !slot_bridge[verify_select] && !slot_done[verify_select];
  assign verify_index  = slot_address[verify_select][2:0];
  assign verify_wdata  = {stage_data[6], stage_data[5], stage_data[4], stage_data[3]};

  // Bank view and counters
  logic [1:0]  copy_active;
  logic        copy_pending;
  logic [1:0]  copy_pending_bank;
  logic        copy_valid;
  logic [7:0]  dropped_count;
  logic [7:0]  refused_count;
  logic [91:0] staged_word;

  logic [1:0]  tap_bank;
  logic        tap_refused;
  logic        tap_write;
  logic [31:0] node_status;
  logic [2:0]  local_status;
  logic [31:0] local_data;

  assign tap_bank    = verify_wdata[4:3];
  assign tap_refused = !copy_valid || (tap_bank == copy_active) || (copy_pending && (tap_bank == copy_pending_bank));
  assign tap_write   = verify_local && !slot_read[verify_select] && (verify_index == LOCAL_TAP_WRITE) && !tap_refused;
  assign node_status = {refused_count, dropped_count, 6'd0, copy_valid, copy_pending, 2'd0, copy_pending_bank, 2'd0, copy_active};

  always_comb begin
    local_status = STATUS_DONE;
    local_data   = '0;
    if (!slot_read[verify_select] && (verify_index == LOCAL_TAP_WRITE) && tap_refused) begin
      local_status = STATUS_REFUSED;
    end
    case (verify_index)
      LOCAL_DATA0:  local_data = staged_word[31:0];
      LOCAL_DATA1:  local_data = staged_word[63:32];
      LOCAL_DATA2:  local_data = {4'd0, staged_word[91:64]};
      LOCAL_STATUS: local_data = node_status;
      default:      local_data = '0;
    endcase
  end

  // Staging and tap write port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_word <= '0;
      tap_wr_en   <= '0;
      tap_wr_addr <= '0;
    end else begin
      if (verify_local && !slot_read[verify_select]) begin
        case (verify_index)
          LOCAL_DATA0: staged_word[31:0]  <= verify_wdata;
          LOCAL_DATA1: staged_word[63:32] <= verify_wdata;
          LOCAL_DATA2: staged_word[91:64] <= verify_wdata[27:0];
          default:     staged_word        <= staged_word;
        endcase
      end

      tap_wr_en <= '0;
      if (tap_write) begin
        tap_wr_en   <= verify_wdata[8] ? 4'b1100 : 4'b0011;
        tap_wr_addr <= verify_wdata[4:0];
      end
    end
  end

  assign tap_wr_data = staged_word;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        slot_busy[s]     <= 1'b0;
        slot_age[s]      <= '0;
        slot_read[s]     <= 1'b0;
        slot_bridge[s]   <= 1'b0;
        slot_address[s]  <= '0;
        slot_launched[s] <= 1'b0;
        slot_done[s]     <= 1'b0;
        slot_status[s]   <= '0;
      end
    end else begin
      if (header) begin
        next_slot <= !next_slot;
      end

      for (int s = 0; s < 2; s++) begin
        if (header && (next_slot == s[0])) begin
          slot_busy[s]     <= 1'b1;
          slot_age[s]      <= '0;
          slot_read[s]     <= header_read;
          slot_bridge[s]   <= header_bridge && !header_bad;
          slot_address[s]  <= header_address[8:0];
          slot_launched[s] <= 1'b0;
          slot_done[s]     <= header_bad;
          slot_status[s]   <= header_bad ? STATUS_BAD : 3'd0;
        end else if (slot_busy[s]) begin
          slot_age[s] <= slot_age[s] + 4'd1;
          if (!slot_continue[s] || (slot_age[s] == 4'd14)) begin
            slot_busy[s] <= 1'b0;
          end

          if (slot_launch[s]) begin
            slot_launched[s] <= 1'b1;
          end

          if (!slot_done[s]) begin
            if (slot_bridge[s] && !bridge_ready) begin
              slot_done[s]   <= 1'b1;
              slot_status[s] <= STATUS_RESET;
            end else if (slot_claim[s]) begin
              slot_done[s]   <= 1'b1;
              slot_status[s] <= response_status;
            end else if (verify_local && (verify_select == s[0])) begin
              slot_done[s]   <= 1'b1;
              slot_status[s] <= local_status;
            end else if (slot_late[s]) begin
              slot_done[s]   <= 1'b1;
              slot_status[s] <= STATUS_RESET;
            end
          end
        end
      end
    end
  end

  // Slot data holds read results only
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_claim[s]) begin
        slot_data[s] <= response_data;
      end else if (verify_local && (verify_select == s[0])) begin
        slot_data[s] <= local_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank view from the core
  // ---------------------------------------------------------------------------

  // The view is cleared while the bridge is in reset and is valid again from
  // the first response, so tap writes are refused until the core has answered.
  always_ff @(posedge clk) begin
    if (!rst_n || !bridge_ready) begin
      copy_valid        <= 1'b0;
      copy_active       <= '0;
      copy_pending      <= 1'b0;
      copy_pending_bank <= '0;
    end else if (response_valid) begin
      copy_valid        <= 1'b1;
      copy_active       <= response_active_bank;
      copy_pending      <= response_pending;
      copy_pending_bank <= response_pending_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Output insertion
  // ---------------------------------------------------------------------------

  // At most one slot is past age 5, and its packet is the one at stage 11
  logic        output_select;
  logic        output_active;
  logic        output_insert;
  logic [3:0]  output_index;
  logic [3:0]  byte_index;
  logic [7:0]  byte_out;
  logic [31:0] output_word;
  logic [2:0]  output_status;

  assign output_select = slot_busy[1] && (slot_age[1] >= 4'd6);
  assign output_active = slot_busy[output_select] && (slot_age[output_select] >= 4'd6);
  assign output_word   = slot_data[output_select];
  assign output_status = slot_done[output_select] ? slot_status[output_select] : STATUS_RESET;
  assign output_insert = output_active && slot_read[output_select] && slot_done[output_select]
                         && (slot_status[output_select] == STATUS_DONE);
  assign byte_index    = out_frame ? output_index + 4'd1 : 4'd0;

  always_comb begin
    byte_out = stage_data[11];
    case (byte_index)
      4'd0: byte_out = stage_data[11] - 8'd1;
      4'd4: if (output_insert) byte_out = output_word[31:24];
      4'd5: if (output_insert) byte_out = output_word[23:16];
      4'd6: if (output_insert) byte_out = output_word[15:8];
      4'd7: if (output_insert) byte_out = output_word[7:0];
      4'd8: if (output_active) byte_out = {5'd0, output_status};
      default: byte_out = stage_data[11];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_frame    <= 1'b0;
      out_data     <= '0;
      output_index <= '0;
    end else begin
      out_frame <= keep[11];
      out_data  <= keep[11] ? byte_out : 8'd0;
      if (keep[11]) begin
        output_index <= byte_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
      refused_count <= '0;
    end else begin
      if (!stage_frame && (run_count != 4'd0) && (run_count != 4'd9)) begin
        dropped_count <= dropped_count + 8'd1;
      end
      if (keep[11] && (byte_index == 4'd8) && output_active && (output_status == STATUS_REFUSED)) begin
        refused_count <= refused_count + 8'd1;
      end
    end
  end

endmodule
