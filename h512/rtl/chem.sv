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

  // Domain generators
  logic core_stop_n;
  logic core_rst_n;
  logic cnv_rst_n;
  logic ring_stop_n;
  logic ring_rst_n;

  // No converter unit holds a macro, so the converter stop has no load
  /* verilator lint_off UNUSEDSIGNAL */
  logic cnv_stop_n;
  /* verilator lint_on UNUSEDSIGNAL */

  reset_sync u_rst_core (
    .raw_n     (rst_core_n),
    .clk       (core_clk),
    .test_mode (test_mode),
    .stop_n    (core_stop_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_rst_cnv (
    .raw_n     (rst_cnv_n),
    .clk       (cnv_clk),
    .test_mode (test_mode),
    .stop_n    (cnv_stop_n),
    .rst_n     (cnv_rst_n)
  );

  reset_sync u_rst_ring (
    .raw_n     (rst_ring_n),
    .clk       (ring_clk),
    .test_mode (test_mode),
    .stop_n    (ring_stop_n),
    .rst_n     (ring_rst_n)
  );

  // Link resets, core side leading. SETTLE covers the longest fall of the
  // acknowledge after a release, in core cycles (Specification, section 9.2).
  logic fifo_core_stop_n;
  logic fifo_core_rst_n;
  logic fifo_cnv_stop_n;
  logic fifo_cnv_rst_n;
  logic bridge_core_stop_n;
  logic bridge_core_rst_n;
  logic bridge_ring_stop_n;
  logic bridge_ring_rst_n;

  link_reset #(
    .SETTLE (16)
  ) u_link_fifo (
    .lead_clk      (core_clk),
    .follow_clk    (cnv_clk),
    .lead_raw_n    (rst_core_n),
    .follow_raw_n  (rst_cnv_n),
    .test_mode     (test_mode),
    .lead_stop_n   (fifo_core_stop_n),
    .lead_rst_n    (fifo_core_rst_n),
    .follow_stop_n (fifo_cnv_stop_n),
    .follow_rst_n  (fifo_cnv_rst_n)
  );

  link_reset #(
    .SETTLE (48)
  ) u_link_bridge (
    .lead_clk      (core_clk),
    .follow_clk    (ring_clk),
    .lead_raw_n    (rst_core_n),
    .follow_raw_n  (rst_ring_n),
    .test_mode     (test_mode),
    .lead_stop_n   (bridge_core_stop_n),
    .lead_rst_n    (bridge_core_rst_n),
    .follow_stop_n (bridge_ring_stop_n),
    .follow_rst_n  (bridge_ring_rst_n)
  );

  // Per-unit copies, placed with their loads
  logic port_correct_rst_n;
  logic pilot_corr_rst_n;
  logic cal_update_rst_n;
  logic cal_mem_rst_n;
  logic cal_mem_stop_n;
  logic slot_sched_rst_n;
  logic engine0_rst_n;
  logic engine0_stop_n;
  logic engine1_rst_n;
  logic engine1_stop_n;
  logic egress_rst_n;
  logic core_regs_rst_n;
  logic cnv_ingress_rst_n;
  logic cnv_transmit_rst_n;
  logic ring_node_rst_n;
  logic ring_node_stop_n;

  reset_pipe u_rst_pipe_port_correct (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (port_correct_rst_n)
  );

  reset_pipe u_rst_pipe_pilot_corr (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (pilot_corr_rst_n)
  );

  reset_pipe u_rst_pipe_cal_update (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (cal_update_rst_n)
  );

  reset_pipe #(
    .WIDTH (2)
  ) u_rst_pipe_cal_mem (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         ({core_stop_n, core_rst_n}),
    .q         ({cal_mem_stop_n, cal_mem_rst_n})
  );

  reset_pipe u_rst_pipe_slot_sched (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (slot_sched_rst_n)
  );

  reset_pipe #(
    .WIDTH (2)
  ) u_rst_pipe_engine0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         ({core_stop_n, core_rst_n}),
    .q         ({engine0_stop_n, engine0_rst_n})
  );

  reset_pipe #(
    .WIDTH (2)
  ) u_rst_pipe_engine1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         ({core_stop_n, core_rst_n}),
    .q         ({engine1_stop_n, engine1_rst_n})
  );

  reset_pipe u_rst_pipe_egress (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (egress_rst_n)
  );

  reset_pipe u_rst_pipe_core_regs (
    .clk       (core_clk),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (core_regs_rst_n)
  );

  reset_pipe u_rst_pipe_cnv_ingress (
    .clk       (cnv_clk),
    .test_mode (test_mode),
    .d         (cnv_rst_n),
    .q         (cnv_ingress_rst_n)
  );

  reset_pipe u_rst_pipe_cnv_transmit (
    .clk       (cnv_clk),
    .test_mode (test_mode),
    .d         (cnv_rst_n),
    .q         (cnv_transmit_rst_n)
  );

  reset_pipe #(
    .WIDTH (2)
  ) u_rst_pipe_ring_node (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .d         ({ring_stop_n, ring_rst_n}),
    .q         ({ring_node_stop_n, ring_node_rst_n})
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Converter receive and ingress FIFO
  // ---------------------------------------------------------------------------

  logic         in_wr_en;
  logic [26:0]  in_wr_data;
  logic         in_wr_commit;
  logic         in_wr_abort;
  logic [4:0]   in_wr_free;
  logic         in_rd_en;
  logic [26:0]  in_rd_data;
  logic [4:0]   in_count;
  logic [7:0]   in_drop_gray;
  logic [7:0]   in_tag_error_gray;

  cnv_ingress u_cnv_ingress (
    .clk             (cnv_clk),
    .rst_n           (cnv_ingress_rst_n),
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
    .DEPTH (16),
    .GROUP (4)
  ) u_ingress_fifo (
    .wr_clk    (cnv_clk),
    .wr_stop_n (fifo_cnv_stop_n),
    .wr_rst_n  (fifo_cnv_rst_n),
    .wr_en     (in_wr_en),
    .wr_data   (in_wr_data),
    .wr_commit (in_wr_commit),
    .wr_abort  (in_wr_abort),
    .wr_free   (in_wr_free),
    .rd_clk    (core_clk),
    .rd_stop_n (fifo_core_stop_n),
    .rd_rst_n  (fifo_core_rst_n),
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
    .rst_n          (port_correct_rst_n),
    .in_count       (in_count),
    .in_rd_en       (in_rd_en),
    .in_rd_data     (in_rd_data),
    .in_ready       (fifo_core_stop_n),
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

  logic         cal_enable;
  logic [3:0]   cal_step;
  logic         cal_ring_req;
  logic         cal_ring_we;
  logic [7:0]   cal_ring_addr;
  logic [31:0]  cal_ring_wdata;
  logic         cal_done;
  logic         cal_abort;
  logic         cal_ring_ack;
  logic [31:0]  cal_ring_rdata;

  logic         cal_pilot_req;
  logic [3:0]   cal_pilot_addr;
  logic         cal_pilot_grant;
  logic         cal_pilot_rvalid;
  logic         cal_pilot_written;
  logic         cal_ref_fetch;
  logic         cal_ref_req;
  logic [1:0]   cal_ref_port;
  logic         cal_ref_grant;
  logic         cal_ref_rvalid;
  logic         cal_log_req;
  logic [6:0]   cal_log_addr;
  logic [63:0]  cal_log_wdata;
  logic         cal_log_grant;
  logic [63:0]  cal_mem_rdata;
  logic         cal_dump_valid;
  logic [1:0]   cal_dump_port;
  logic [183:0] cal_dump_sums;
  logic         cal_ram_ce;
  logic         cal_ram_we;
  logic [6:0]   cal_ram_addr;
  logic [63:0]  cal_ram_wdata;
  logic [63:0]  cal_ram_rdata;

  pilot_corr u_pilot_corr (
    .clk           (core_clk),
    .rst_n         (pilot_corr_rst_n),
    .link_stop_n   (fifo_core_stop_n),
    .cal_enable    (cal_enable),
    .smp_valid     (smp_valid),
    .smp_port      (smp_port),
    .smp_raw       (smp_raw),
    .smp_corr      (smp_corr),
    .smp_pilot     (smp_pilot),
    .pilot_req     (cal_pilot_req),
    .pilot_addr    (cal_pilot_addr),
    .pilot_grant   (cal_pilot_grant),
    .pilot_rvalid  (cal_pilot_rvalid),
    .pilot_written (cal_pilot_written),
    .mem_rdata     (cal_mem_rdata),
    .ref_fetch     (cal_ref_fetch),
    .window_abort  (cal_abort),
    .dump_valid    (cal_dump_valid),
    .dump_port     (cal_dump_port),
    .dump_sums     (cal_dump_sums)
  );

  cal_update u_cal_update (
    .clk          (core_clk),
    .rst_n        (cal_update_rst_n),
    .cal_step     (cal_step),
    .coef_active  (coef_active),
    .cal_coef     (cal_coef),
    .cal_swap_req (cal_swap_req),
    .cal_swap_ack (cal_swap_ack),
    .cal_done     (cal_done),
    .ref_fetch    (cal_ref_fetch),
    .dump_valid   (cal_dump_valid),
    .dump_port    (cal_dump_port),
    .dump_sums    (cal_dump_sums),
    .ref_req      (cal_ref_req),
    .ref_port     (cal_ref_port),
    .ref_grant    (cal_ref_grant),
    .ref_rvalid   (cal_ref_rvalid),
    .ref_rdata    (cal_mem_rdata[31:0]),
    .log_req      (cal_log_req),
    .log_addr     (cal_log_addr),
    .log_wdata    (cal_log_wdata),
    .log_grant    (cal_log_grant)
  );

  cal_mem u_cal_mem (
    .clk           (core_clk),
    .rst_n         (cal_mem_rst_n),
    .pilot_req     (cal_pilot_req),
    .pilot_addr    (cal_pilot_addr),
    .pilot_grant   (cal_pilot_grant),
    .pilot_rvalid  (cal_pilot_rvalid),
    .pilot_written (cal_pilot_written),
    .ref_req       (cal_ref_req),
    .ref_port      (cal_ref_port),
    .ref_grant     (cal_ref_grant),
    .ref_rvalid    (cal_ref_rvalid),
    .log_req       (cal_log_req),
    .log_addr      (cal_log_addr),
    .log_wdata     (cal_log_wdata),
    .log_grant     (cal_log_grant),
    .mem_rdata     (cal_mem_rdata),
    .ring_req      (cal_ring_req),
    .ring_we       (cal_ring_we),
    .ring_addr     (cal_ring_addr),
    .ring_wdata    (cal_ring_wdata),
    .ring_ack      (cal_ring_ack),
    .ring_rdata    (cal_ring_rdata),
    .ram_ce        (cal_ram_ce),
    .ram_we        (cal_ram_we),
    .ram_addr      (cal_ram_addr),
    .ram_wdata     (cal_ram_wdata),
    .ram_rdata     (cal_ram_rdata)
  );

  cal_ram u_cal (
    .clk    (core_clk),
    .stop_n (cal_mem_stop_n),
    .ce     (cal_ram_ce),
    .we     (cal_ram_we),
    .addr   (cal_ram_addr),
    .wdata  (cal_ram_wdata),
    .rdata  (cal_ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Slot schedule, history, taps and engines
  // ---------------------------------------------------------------------------

  logic [3:0]   tap_wr_en;
  logic [4:0]   tap_wr_addr;
  logic [91:0]  tap_wr_data;
  logic         swap_req;
  logic [1:0]   swap_bank;
  logic         out_wr_en;
  logic [32:0]  out_wr_data;
  logic [4:0]   out_free;

  // Bank state toward core_regs
  logic [1:0]   active_bank;
  logic         swap_pending;
  logic [1:0]   pending_bank;
  logic         swap_done;
  logic         banks_valid;
  logic         out_drop;

  // Slot control to both engines
  logic         tap_read;
  logic [4:0]   tap_address;
  logic         tap_half;
  logic         tap_first;
  logic         tap_last;
  logic         slot_write;
  logic [95:0]  slot_vector;
  logic [8:0]   slot_pointer;
  logic [9:0]   slot_fill;
  logic         slot_live;

  slot_sched #(
    .LANES (LANES)
  ) u_slot_sched (
    .clk          (core_clk),
    .rst_n        (slot_sched_rst_n),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .vec_pilot    (vec_pilot),
    .slot_ready   (slot_ready),
    .vector_read  (in_rd_en),
    .swap_req     (swap_req),
    .swap_bank    (swap_bank),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .pending_bank (pending_bank),
    .swap_done    (swap_done),
    .banks_valid  (banks_valid),
    .tap_read     (tap_read),
    .tap_address  (tap_address),
    .tap_half     (tap_half),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .slot_write   (slot_write),
    .slot_vector  (slot_vector),
    .slot_pointer (slot_pointer),
    .slot_fill    (slot_fill),
    .slot_live    (slot_live)
  );

  // Engine 0 with its history and tap macros
  logic         engine0_tap_read;
  logic [4:0]   engine0_tap_address;
  logic [45:0]  engine0_tap_low;
  logic [45:0]  engine0_tap_high;
  logic         engine0_history_enable;
  logic         engine0_history_write;
  logic [8:0]   engine0_history_address;
  logic [95:0]  engine0_history_write_data;
  logic [95:0]  engine0_history_read_data;
  logic         engine0_sum_valid;
  logic [51:0]  engine0_sum_probe0;
  logic [51:0]  engine0_sum_probe1;

  hist_bank u_hist0 (
    .clk    (core_clk),
    .stop_n (engine0_stop_n),
    .ce     (engine0_history_enable),
    .we     (engine0_history_write),
    .addr   (engine0_history_address),
    .wdata  (engine0_history_write_data),
    .rdata  (engine0_history_read_data)
  );

  tap_ram u_tap0a (
    .wclk    (ring_clk),
    .wstop_n (ring_node_stop_n),
    .wen     (tap_wr_en[0]),
    .waddr   (tap_wr_addr),
    .wdata   (tap_wr_data[45:0]),
    .rclk    (core_clk),
    .ren     (engine0_tap_read),
    .raddr   (engine0_tap_address),
    .rdata   (engine0_tap_low)
  );

  tap_ram u_tap0b (
    .wclk    (ring_clk),
    .wstop_n (ring_node_stop_n),
    .wen     (tap_wr_en[1]),
    .waddr   (tap_wr_addr),
    .wdata   (tap_wr_data[91:46]),
    .rclk    (core_clk),
    .ren     (engine0_tap_read),
    .raddr   (engine0_tap_address),
    .rdata   (engine0_tap_high)
  );

  tap_engine #(
    .LANES  (LANES),
    .ENGINE (0)
  ) u_engine0 (
    .clk                (core_clk),
    .rst_n              (engine0_rst_n),
    .tap_read           (tap_read),
    .tap_address        (tap_address),
    .tap_half           (tap_half),
    .tap_first          (tap_first),
    .tap_last           (tap_last),
    .slot_write         (slot_write),
    .slot_vector        (slot_vector),
    .slot_pointer       (slot_pointer),
    .slot_fill          (slot_fill),
    .slot_live          (slot_live),
    .tap_read_enable    (engine0_tap_read),
    .tap_read_address   (engine0_tap_address),
    .tap_data_low       (engine0_tap_low),
    .tap_data_high      (engine0_tap_high),
    .history_enable     (engine0_history_enable),
    .history_write      (engine0_history_write),
    .history_address    (engine0_history_address),
    .history_write_data (engine0_history_write_data),
    .history_read_data  (engine0_history_read_data),
    .sum_valid          (engine0_sum_valid),
    .sum_probe0         (engine0_sum_probe0),
    .sum_probe1         (engine0_sum_probe1)
  );

  // Engine 1 with its history and tap macros
  logic         engine1_tap_read;
  logic [4:0]   engine1_tap_address;
  logic [45:0]  engine1_tap_low;
  logic [45:0]  engine1_tap_high;
  logic         engine1_history_enable;
  logic         engine1_history_write;
  logic [8:0]   engine1_history_address;
  logic [95:0]  engine1_history_write_data;
  logic [95:0]  engine1_history_read_data;
  logic         engine1_sum_valid;
  logic [51:0]  engine1_sum_probe0;
  logic [51:0]  engine1_sum_probe1;

  hist_bank u_hist1 (
    .clk    (core_clk),
    .stop_n (engine1_stop_n),
    .ce     (engine1_history_enable),
    .we     (engine1_history_write),
    .addr   (engine1_history_address),
    .wdata  (engine1_history_write_data),
    .rdata  (engine1_history_read_data)
  );

  tap_ram u_tap1a (
    .wclk    (ring_clk),
    .wstop_n (ring_node_stop_n),
    .wen     (tap_wr_en[2]),
    .waddr   (tap_wr_addr),
    .wdata   (tap_wr_data[45:0]),
    .rclk    (core_clk),
    .ren     (engine1_tap_read),
    .raddr   (engine1_tap_address),
    .rdata   (engine1_tap_low)
  );

  tap_ram u_tap1b (
    .wclk    (ring_clk),
    .wstop_n (ring_node_stop_n),
    .wen     (tap_wr_en[3]),
    .waddr   (tap_wr_addr),
    .wdata   (tap_wr_data[91:46]),
    .rclk    (core_clk),
    .ren     (engine1_tap_read),
    .raddr   (engine1_tap_address),
    .rdata   (engine1_tap_high)
  );

  tap_engine #(
    .LANES  (LANES),
    .ENGINE (1)
  ) u_engine1 (
    .clk                (core_clk),
    .rst_n              (engine1_rst_n),
    .tap_read           (tap_read),
    .tap_address        (tap_address),
    .tap_half           (tap_half),
    .tap_first          (tap_first),
    .tap_last           (tap_last),
    .slot_write         (slot_write),
    .slot_vector        (slot_vector),
    .slot_pointer       (slot_pointer),
    .slot_fill          (slot_fill),
    .slot_live          (slot_live),
    .tap_read_enable    (engine1_tap_read),
    .tap_read_address   (engine1_tap_address),
    .tap_data_low       (engine1_tap_low),
    .tap_data_high      (engine1_tap_high),
    .history_enable     (engine1_history_enable),
    .history_write      (engine1_history_write),
    .history_address    (engine1_history_address),
    .history_write_data (engine1_history_write_data),
    .history_read_data  (engine1_history_read_data),
    .sum_valid          (engine1_sum_valid),
    .sum_probe0         (engine1_sum_probe0),
    .sum_probe1         (engine1_sum_probe1)
  );

  // Probe sums to the egress FIFO
  egress u_egress (
    .clk            (core_clk),
    .rst_n          (egress_rst_n),
    .engine0_valid  (engine0_sum_valid),
    .engine0_probe0 (engine0_sum_probe0),
    .engine0_probe1 (engine0_sum_probe1),
    .engine1_valid  (engine1_sum_valid),
    .engine1_probe0 (engine1_sum_probe0),
    .engine1_probe1 (engine1_sum_probe1),
    .out_wr_en      (out_wr_en),
    .out_wr_data    (out_wr_data),
    .out_free       (out_free),
    .out_drop       (out_drop)
  );

  // ---------------------------------------------------------------------------
  // Egress FIFO and converter transmit
  // ---------------------------------------------------------------------------

  logic         out_rd_en;
  logic [32:0]  out_rd_data;
  logic [4:0]   out_count;

  async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_egress_fifo (
    .wr_clk    (core_clk),
    .wr_stop_n (fifo_core_stop_n),
    .wr_rst_n  (fifo_core_rst_n),
    .wr_en     (out_wr_en),
    .wr_data   (out_wr_data),
    .wr_commit (out_wr_en),
    .wr_abort  (1'b0),
    .wr_free   (out_free),
    .rd_clk    (cnv_clk),
    .rd_stop_n (fifo_cnv_stop_n),
    .rd_rst_n  (fifo_cnv_rst_n),
    .rd_en     (out_rd_en),
    .rd_data   (out_rd_data),
    .rd_count  (out_count)
  );

  logic [7:0] tx_underflow_gray;

  cnv_transmit u_cnv_transmit (
    .clk            (cnv_clk),
    .rst_n          (cnv_transmit_rst_n),
    .fifo_rd_en     (out_rd_en),
    .fifo_rd_data   (out_rd_data),
    .fifo_count     (out_count),
    .tx_iq          (cnv_tx_iq),
    .tx_probe       (cnv_tx_probe),
    .tx_valid       (cnv_tx_valid),
    .underflow_gray (tx_underflow_gray)
  );

  // ---------------------------------------------------------------------------
  // Ring node, register bridge and core registers
  // ---------------------------------------------------------------------------

  // Nets driven here. Consumed here and declared by their drivers: active_bank,
  // swap_pending, pending_bank, swap_done, banks_valid (slot_sched), cal_done,
  // cal_abort, cal_ring_ack, cal_ring_rdata (calibration), out_drop (egress).


  logic         bridge_ready;
  logic         bridge_busy;
  logic         node_request_valid;
  logic         node_request_write;
  logic [8:0]   node_request_address;
  logic [31:0]  node_request_wdata;
  logic         node_response_valid;
  logic [31:0]  node_response_data;
  logic [2:0]   node_response_status;
  logic [1:0]   node_active_bank;
  logic         node_pending;
  logic [1:0]   node_pending_bank;

  logic         regs_request_valid;
  logic         regs_request_write;
  logic [8:0]   regs_request_address;
  logic [31:0]  regs_request_wdata;
  logic         regs_busy;
  logic         regs_response_valid;
  logic [31:0]  regs_response_data;
  logic [2:0]   regs_response_status;
  logic [1:0]   regs_active_bank;
  logic         regs_pending;
  logic [1:0]   regs_pending_bank;

  ring_node u_ring_node (
    .clk                   (ring_clk),
    .rst_n                 (ring_node_rst_n),
    .in_data               (ring_in_data),
    .in_frame              (ring_in_frame),
    .out_data              (ring_out_data),
    .out_frame             (ring_out_frame),
    .bridge_ready          (bridge_ready),
    .bridge_busy           (bridge_busy),
    .request_valid         (node_request_valid),
    .request_write         (node_request_write),
    .request_address       (node_request_address),
    .request_wdata         (node_request_wdata),
    .response_valid        (node_response_valid),
    .response_data         (node_response_data),
    .response_status       (node_response_status),
    .response_active_bank  (node_active_bank),
    .response_pending      (node_pending),
    .response_pending_bank (node_pending_bank),
    .tap_wr_en             (tap_wr_en),
    .tap_wr_addr           (tap_wr_addr),
    .tap_wr_data           (tap_wr_data)
  );

  reg_bridge u_reg_bridge (
    .ring_clk              (ring_clk),
    .ring_stop_n           (bridge_ring_stop_n),
    .ring_rst_n            (bridge_ring_rst_n),
    .core_clk              (core_clk),
    .core_stop_n           (bridge_core_stop_n),
    .core_rst_n            (bridge_core_rst_n),
    .ring_ready            (bridge_ready),
    .ring_busy             (bridge_busy),
    .ring_request_valid    (node_request_valid),
    .ring_request_write    (node_request_write),
    .ring_request_address  (node_request_address),
    .ring_request_wdata    (node_request_wdata),
    .ring_response_valid   (node_response_valid),
    .ring_response_data    (node_response_data),
    .ring_response_status  (node_response_status),
    .ring_active_bank      (node_active_bank),
    .ring_pending          (node_pending),
    .ring_pending_bank     (node_pending_bank),
    .core_request_valid    (regs_request_valid),
    .core_request_write    (regs_request_write),
    .core_request_address  (regs_request_address),
    .core_request_wdata    (regs_request_wdata),
    .core_busy             (regs_busy),
    .core_response_valid   (regs_response_valid),
    .core_response_data    (regs_response_data),
    .core_response_status  (regs_response_status),
    .core_active_bank      (regs_active_bank),
    .core_pending          (regs_pending),
    .core_pending_bank     (regs_pending_bank)
  );

  core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk                   (core_clk),
    .rst_n                 (core_regs_rst_n),
    .request_valid         (regs_request_valid),
    .request_write         (regs_request_write),
    .request_address       (regs_request_address),
    .request_wdata         (regs_request_wdata),
    .access_busy           (regs_busy),
    .response_valid        (regs_response_valid),
    .response_data         (regs_response_data),
    .response_status       (regs_response_status),
    .response_active_bank  (regs_active_bank),
    .response_pending      (regs_pending),
    .response_pending_bank (regs_pending_bank),
    .cal_done              (cal_done),
    .cal_abort             (cal_abort),
    .out_drop              (out_drop),
    .in_drop_gray          (in_drop_gray),
    .in_tag_error_gray     (in_tag_error_gray),
    .tx_underflow_gray     (tx_underflow_gray),
    .swap_req              (swap_req),
    .swap_bank             (swap_bank),
    .active_bank           (active_bank),
    .swap_pending          (swap_pending),
    .pending_bank          (pending_bank),
    .swap_done             (swap_done),
    .banks_valid           (banks_valid),
    .reg_coef_we           (reg_coef_we),
    .reg_coef_wdata        (reg_coef_wdata),
    .coef_active           (coef_active),
    .cal_enable            (cal_enable),
    .cal_step              (cal_step),
    .cal_ring_req          (cal_ring_req),
    .cal_ring_we           (cal_ring_we),
    .cal_ring_addr         (cal_ring_addr),
    .cal_ring_wdata        (cal_ring_wdata),
    .cal_ring_ack          (cal_ring_ack),
    .cal_ring_rdata        (cal_ring_rdata)
  );

endmodule
