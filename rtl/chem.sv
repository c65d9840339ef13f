// =============================================================================
// chem.sv
// Llanes-CHEM MIMO channel convolver slice, top level
// =============================================================================

module chem #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_cnv,
  input  logic        clk_ring,
  input  logic        clk_test,
  input  logic        rst_core_n,
  input  logic        rst_cnv_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_double_pulse,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [23:0] cnv_rx_iq,
  input  logic [1:0]  cnv_rx_port,
  input  logic        cnv_rx_valid,
  input  logic        cnv_rx_pilot,
  output logic [31:0] cnv_tx_iq,
  output logic        cnv_tx_probe,
  output logic        cnv_tx_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk;
  logic cnv_clk;
  logic ring_clk;

  occ u_occ_core (
    .clk_pll      (clk_core),
    .clk_test     (clk_test),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .double_pulse (test_double_pulse),
    .clk_out      (core_clk)
  );

  occ u_occ_cnv (
    .clk_pll      (clk_cnv),
    .clk_test     (clk_test),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .double_pulse (test_double_pulse),
    .clk_out      (cnv_clk)
  );

  ring_clock_select u_ring_clock (
    .clk_ring  (clk_ring),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic cnv_rst_n;
  logic ring_rst_n;
  logic xfer_core_rst_n;
  logic xfer_cnv_rst_n;
  logic bridge_core_rst_n;
  logic bridge_ring_rst_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_a_n   (rst_core_n),
    .rst_b_n   (1'b1),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_rst_cnv (
    .clk       (cnv_clk),
    .rst_a_n   (rst_cnv_n),
    .rst_b_n   (1'b1),
    .test_mode (test_mode),
    .rst_n     (cnv_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_a_n   (rst_ring_n),
    .rst_b_n   (1'b1),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  reset_sync u_rst_xfer_core (
    .clk       (core_clk),
    .rst_a_n   (rst_core_n),
    .rst_b_n   (rst_cnv_n),
    .test_mode (test_mode),
    .rst_n     (xfer_core_rst_n)
  );

  reset_sync u_rst_xfer_cnv (
    .clk       (cnv_clk),
    .rst_a_n   (rst_core_n),
    .rst_b_n   (rst_cnv_n),
    .test_mode (test_mode),
    .rst_n     (xfer_cnv_rst_n)
  );

  reset_sync u_rst_bridge_core (
    .clk       (core_clk),
    .rst_a_n   (rst_core_n),
    .rst_b_n   (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (bridge_core_rst_n)
  );

  reset_sync u_rst_bridge_ring (
    .clk       (ring_clk),
    .rst_a_n   (rst_core_n),
    .rst_b_n   (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (bridge_ring_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Converter receive and ingress FIFO
  // ---------------------------------------------------------------------------

  logic        in_wr_en;
  logic [26:0] in_wr_data;
  logic        in_wr_commit;
  logic        in_wr_abort;
  logic [4:0]  in_wr_free;
  logic        in_rd_en;
  logic [26:0] in_rd_data;
  logic [4:0]  in_count;
  logic [7:0]  in_drop_gray;
  logic [7:0]  in_tag_error_gray;

  cnv_ingress u_cnv_ingress (
    .clk             (cnv_clk),
    .rst_n           (cnv_rst_n),
    .rx_iq           (cnv_rx_iq),
    .rx_port         (cnv_rx_port),
    .rx_valid        (cnv_rx_valid),
    .rx_pilot        (cnv_rx_pilot),
    .fifo_wr_en      (in_wr_en),
    .fifo_wr_data    (in_wr_data),
    .fifo_wr_commit  (in_wr_commit),
    .fifo_wr_abort   (in_wr_abort),
    .fifo_wr_free    (in_wr_free),
    .drop_gray       (in_drop_gray),
    .tag_error_gray  (in_tag_error_gray)
  );

  async_fifo #(
    .WIDTH (27),
    .DEPTH (16)
  ) u_ingress_fifo (
    .wr_clk    (cnv_clk),
    .wr_rst_n  (xfer_cnv_rst_n),
    .wr_en     (in_wr_en),
    .wr_data   (in_wr_data),
    .wr_commit (in_wr_commit),
    .wr_abort  (in_wr_abort),
    .wr_free   (in_wr_free),
    .rd_clk    (core_clk),
    .rd_rst_n  (xfer_core_rst_n),
    .rd_en     (in_rd_en),
    .rd_data   (in_rd_data),
    .rd_count  (in_count)
  );

  // ---------------------------------------------------------------------------
  // Port correction
  // ---------------------------------------------------------------------------

  logic         slot_ready;
  logic         vec_valid;
  logic [95:0]  vec_data;
  logic         vec_pilot;
  logic         smp_valid;
  logic [1:0]   smp_port;
  logic [23:0]  smp_raw;
  logic [23:0]  smp_corr;
  logic         smp_pilot;
  logic [127:0] coef_active;
  logic [127:0] cal_coef;
  logic         cal_swap_req;
  logic         cal_swap_ack;
  logic [3:0]   reg_coef_we;
  logic [31:0]  reg_coef_wdata;

  port_correct u_port_correct (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_count       (in_count),
    .in_rd_en       (in_rd_en),
    .in_rd_data     (in_rd_data),
    .slot_ready     (slot_ready),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .vec_pilot      (vec_pilot),
    .smp_valid      (smp_valid),
    .smp_port       (smp_port),
    .smp_raw        (smp_raw),
    .smp_corr       (smp_corr),
    .smp_pilot      (smp_pilot),
    .coef_active    (coef_active),
    .cal_coef       (cal_coef),
    .cal_swap_req   (cal_swap_req),
    .cal_swap_ack   (cal_swap_ack),
    .reg_coef_we    (reg_coef_we),
    .reg_coef_wdata (reg_coef_wdata)
  );

  // ---------------------------------------------------------------------------
  // Calibration
  // ---------------------------------------------------------------------------

  // CALIBRATION: pilot_corr, cal_update, cal_mem and u_cal are wired here

  // ---------------------------------------------------------------------------
  // Slot schedule, history, taps and engines
  // ---------------------------------------------------------------------------

  // DATAPATH: slot_sched, u_hist0, u_hist1, u_tap0a, u_tap0b, u_tap1a, u_tap1b,
  // u_engine0, u_engine1 and u_egress are wired here

  // ---------------------------------------------------------------------------
  // Egress FIFO and converter transmit
  // ---------------------------------------------------------------------------

  logic        out_wr_en;
  logic [32:0] out_wr_data;
  logic [4:0]  out_free;
  logic        out_rd_en;
  logic [32:0] out_rd_data;
  logic [4:0]  out_count;

  async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_egress_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (xfer_core_rst_n),
    .wr_en     (out_wr_en),
    .wr_data   (out_wr_data),
    .wr_commit (out_wr_en),
    .wr_abort  (1'b0),
    .wr_free   (out_free),
    .rd_clk    (cnv_clk),
    .rd_rst_n  (xfer_cnv_rst_n),
    .rd_en     (out_rd_en),
    .rd_data   (out_rd_data),
    .rd_count  (out_count)
  );

  cnv_transmit u_cnv_transmit (
    .clk          (cnv_clk),
    .rst_n        (cnv_rst_n),
    .fifo_rd_en   (out_rd_en),
    .fifo_rd_data (out_rd_data),
    .fifo_count   (out_count),
    .tx_iq        (cnv_tx_iq),
    .tx_probe     (cnv_tx_probe),
    .tx_valid     (cnv_tx_valid)
  );

  // ---------------------------------------------------------------------------
  // Ring node, register bridge and core registers
  // ---------------------------------------------------------------------------

  // RING: ring_node, reg_bridge, core_regs are wired here

endmodule
