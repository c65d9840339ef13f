// =============================================================================
// chem_tb.sv
// Self-checking top-level testbench of the chem slice
// =============================================================================

module chem_tb;

  import chem_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  realtime core_period = 1.0;
  realtime cnv_period  = 2.0345;
  realtime ring_period = 10.0;
  realtime test_period = 10.0;

  logic clk_core = 1'b0;
  logic clk_cnv  = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;

  initial forever begin
    #(core_period / 2.0);
    clk_core = ~clk_core;
  end

  initial forever begin
    #(cnv_period / 2.0);
    clk_cnv = ~clk_cnv;
  end

  initial forever begin
    #(ring_period / 2.0);
    clk_ring = ~clk_ring;
  end

  // clk_test only reaches the design in test mode; the capture run holds it low
  bit clk_test_low = 1'b0;

  initial forever begin
    #(test_period / 2.0);
    clk_test = clk_test_low ? 1'b0 : ~clk_test;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  // Minimum reset lengths at the pins, and at power-up with the clocks running
  localparam realtime CORE_RESET_NS     = 3.0;
  localparam realtime CNV_RESET_NS      = 5.1;
  localparam realtime RING_RESET_NS     = 21.0;
  localparam realtime POWER_UP_RESET_NS = 200.0;

  // Ring latency in ring cycles, input pins to output pins
  localparam int RING_LATENCY = 12;

  // A unit's registers clear at the edge after its copy of the clear falls, which is edge 5 after the port
  // falls, or 6 when the first synchronizer stage misses. Outputs are therefore free up to edge 7 and 0 after it.
  localparam int UNIT_CLEAR_EDGES = 7;

  // A unit runs again from the 6th or 7th edge of its clock after the port rises
  localparam int UNIT_RUN_EDGES = 7;

  // A link lead clears at most 23 core edges after the fall on the FIFO link and 70 on the bridge link, and
  // releases only after its clear. The accept and ready times below are counted from the rise of a pulse that
  // outlasts that clear, so a shorter pulse is counted as if it rose at the clear.
  localparam int      FIFO_LEAD_CLEAR_EDGES   = 23;
  localparam int      BRIDGE_LEAD_CLEAR_EDGES = 70;
  localparam realtime FIFO_ACCEPT_NS          = 16.0;
  localparam realtime BRIDGE_READY_NS         = 55.0;

  // A read is launched to the bridge at the end of ring cycle p+6 of its packet
  localparam int READ_LAUNCH_CYCLES = 6;

  logic        rst_core_n = 1'b1;
  logic        rst_cnv_n  = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [15:0] scan_out;
  logic        test_mode         = 1'b0;
  logic        scan_en           = 1'b0;
  logic        test_double_pulse = 1'b0;
  logic [23:0] cnv_rx_iq    = '0;
  logic [1:0]  cnv_rx_port  = '0;
  logic        cnv_rx_valid = 1'b0;
  logic        cnv_rx_pilot = 1'b0;
  logic [31:0] cnv_tx_iq;
  logic        cnv_tx_probe;
  logic        cnv_tx_valid;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  chem dut (
    .clk_core          (clk_core),
    .clk_cnv           (clk_cnv),
    .clk_ring          (clk_ring),
    .clk_test          (clk_test),
    .rst_core_n        (rst_core_n),
    .rst_cnv_n         (rst_cnv_n),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_double_pulse (test_double_pulse),
    .scan_in           (16'h0000),
    .scan_out          (scan_out),
    .cnv_rx_iq         (cnv_rx_iq),
    .cnv_rx_port       (cnv_rx_port),
    .cnv_rx_valid      (cnv_rx_valid),
    .cnv_rx_pilot      (cnv_rx_pilot),
    .cnv_tx_iq         (cnv_tx_iq),
    .cnv_tx_probe      (cnv_tx_probe),
    .cnv_tx_valid      (cnv_tx_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef logic [8:0][7:0] packet_t;

  chem_scoreboard sb;
  string       test_name;
  realtime     watchdog_ns = 200_000.0;
  real         period_arg;
  int          errors  = 0;
  int          seed    = 1;
  logic [31:0] random_state = 32'h1234_5678;

  // resets
  bit          core_in_reset    = 1'b1;
  bit          cnv_in_reset     = 1'b1;
  bit          ring_in_reset    = 1'b1;
  realtime     tx_ignore_until  = 0;
  realtime     core_fall_time   = 0;
  realtime     core_rise_time   = 0;
  realtime     cnv_reset_time   = 0;
  realtime     cnv_release_time = 0;
  realtime     ring_fall_time   = 0;
  realtime     ring_rise_time   = 0;
  int          cnv_fall_edge    = 0;
  int          cnv_rise_edge    = 0;
  bit          cnv_reset_bypass = 1'b0;
  int          ring_edge        = 0;
  int          ring_rise_edge   = 0;
  int          ring_reset_lo[$];
  int          ring_reset_hi[$];

  // converter receive queue, one entry per cnv cycle
  logic [23:0] rx_iq_queue[$];
  logic [1:0]  rx_port_queue[$];
  bit          rx_pilot_queue[$];
  bit          rx_valid_queue[$];
  bit          rx_last_queue[$];
  logic [95:0] rx_vector_queue[$];
  bit          rx_vector_pilot[$];
  bit          traffic_on      = 1'b0;
  bit          traffic_busy    = 1'b0;
  bit          rx_hold         = 1'b0;
  bit          rx_manual       = 1'b0;
  int          rx_port0_driven = 0;
  int          tag_errors_sent = 0;

  // converter transmit monitor
  logic [31:0] tx_probe0       = '0;
  bit          tx_have_probe0  = 1'b0;
  logic [31:0] tx_last_iq      = '0;
  logic        tx_last_probe   = 1'b0;
  int          tx_idle_mode    = 0;
  bit          tx_checking     = 1'b0;
  bit          tx_by_change    = 1'b0;
  bit          tx_prev_valid   = 1'b0;
  int          tx_entries      = 0;

  // transmit cadence, in clk_cnv cycles
  bit          cadence_on       = 1'b0;
  int          cnv_cycle        = 0;
  int          cadence_origin   = -1;
  int          cadence_last     = -1;
  int          cadence_pairs    = 0;
  int          cadence_restarts = 0;
  int          cadence_reports  = 0;
  int          rx_gap_cycle     = -1_000_000;

  // output pairs kept for a directed check while tx_log_on is set
  bit          tx_log_on       = 1'b0;
  logic [31:0] tx_log_probe0[$];
  logic [31:0] tx_log_probe1[$];

  // packets sent and not yet seen at ring_out
  int          ring_exp_ticket[$];
  packet_t     ring_exp_packet[$];
  int          ring_exp_cycle[$];
  bit          ring_exp_cut_ok[$];
  bit          ring_exp_ignored[$];

  // responses by ticket
  packet_t     ring_resp [int];
  bit          ring_done [int];
  bit          ring_cut  [int];
  int          ring_next_ticket = 0;
  bit          ring_busy        = 1'b0;
  int          ring_quiet_from  = 32'h7fff_ffff;
  int          ring_quiet_until = 32'h7fff_ffff;
  int          ring_packets_out = 0;

  // posted accesses waiting for ring_flush
  int          post_ticket[$];
  logic [7:0]  post_expect[$];
  logic [15:0] post_addr[$];

  logic [7:0]  ring_run[$];
  int          ring_run_first  = 0;
  bit          ring_checking   = 1'b0;

  // register side of the model
  logic [91:0] tap_stage       = '0;
  int          lanes           = 4;

  function automatic void fail(string text);
    errors++;
    if (errors < 4 * MOST_REPORTS)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0.1f ns: %s", $realtime, text);
  endfunction

  // xorshift32, so that a seed gives the same run in every simulator
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [23:0] random_sample();
    logic [31:0] value;
    value = random32();
    return value[23:0];
  endfunction

  function automatic logic [7:0] random_byte();
    logic [31:0] value;
    value = random32();
    return value[7:0];
  endfunction

  function automatic logic [1:0] random_bits2();
    logic [31:0] value;
    value = random32();
    return value[1:0];
  endfunction

  function automatic logic [9:0] random_bits10();
    logic [31:0] value;
    value = random32();
    return value[9:0];
  endfunction

  function automatic bit random_bit();
    logic [31:0] value;
    value = random32();
    return value[16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic longint random_signed(int bits);
    return sext(longint'(random32() >> (32 - bits)), bits);
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  function automatic int ring_now();
    return $rtoi($realtime / ring_period);
  endfunction

  always @(posedge clk_ring)
    ring_edge++;

  // The FIFO link requests at core edge 5 after the fall at the latest, the converter side stops at the 4th
  // clk_cnv edge after the request, and a pair whose reads came before the stop is on the pins up to the 7th.
  // Pairs of the old state may leave until then.
  task automatic core_reset_assert();
    underflow_core_reset();
    rst_core_n      = 1'b0;
    core_in_reset   = 1'b1;
    core_fall_time  = $realtime;
    sb.core_reset(sb.sent_x.size());
    tx_ignore_until = $realtime + 5 * core_period + 7 * cnv_period;
  endtask

  // With test_mode high the generators pass the raw port, so the transmit side clears at its next clock pulse
  task automatic cnv_reset_assert();
    rst_cnv_n        = 1'b0;
    cnv_in_reset     = 1'b1;
    cnv_reset_time   = $realtime;
    cnv_fall_edge    = cnv_cycle;
    cnv_reset_bypass = test_mode;
    sb.open_skip(SKIP_LOST);
    sb.link_stop(sb.sent_x.size());
  endtask

  task automatic ring_reset_assert();
    rst_ring_n     = 1'b0;
    ring_in_reset  = 1'b1;
    ring_fall_time = $realtime;
    tap_stage      = '0;
    ring_cut_all();
    ring_reset_lo.push_back(ring_now());
    ring_reset_hi.push_back(32'h7fff_ffff);
    ring_quiet_from  = ring_now() + UNIT_CLEAR_EDGES + 1;
    ring_quiet_until = 32'h7fff_ffff;
  endtask

  task automatic core_reset_release();
    rst_core_n     = 1'b1;
    core_in_reset  = 1'b0;
    core_rise_time = $realtime;
  endtask

  task automatic cnv_reset_release();
    rst_cnv_n        = 1'b1;
    cnv_in_reset     = 1'b0;
    cnv_release_time = $realtime;
    cnv_rise_edge    = cnv_cycle;
    if (cnv_reset_bypass) begin
      tx_last_iq    = '0;
      tx_last_probe = 1'b0;
    end
  endtask

  task automatic ring_reset_release();
    rst_ring_n     = 1'b1;
    ring_in_reset  = 1'b0;
    ring_rise_time = $realtime;
    ring_rise_edge = ring_edge;
    ring_reset_hi[ring_reset_hi.size() - 1] = ring_now() + UNIT_RUN_EDGES + 1;
  endtask

  // Rise of a link's last port, moved to the lead's clear where the pulse was shorter
  function automatic realtime link_rise(realtime fall_a, realtime rise_a, realtime fall_b, realtime rise_b,
                                        int clear_edges);
    realtime fall;
    realtime rise;
    fall = fall_a > fall_b ? fall_a : fall_b;
    rise = rise_a > rise_b ? rise_a : rise_b;
    if (rise < fall + clear_edges * core_period)
      rise = fall + clear_edges * core_period;
    return rise;
  endfunction

  // From this time a port-0 sample is accepted, after rst_core_n and rst_cnv_n
  function automatic realtime fifo_accept_time();
    realtime accept;
    accept = link_rise(core_fall_time, core_rise_time, cnv_reset_time, cnv_release_time, FIFO_LEAD_CLEAR_EDGES)
             + FIFO_ACCEPT_NS;
    if (accept < cnv_release_time + UNIT_RUN_EDGES * cnv_period)
      accept = cnv_release_time + UNIT_RUN_EDGES * cnv_period;
    return accept;
  endfunction

  // From this time the ring side of the bridge is ready, after rst_core_n and rst_ring_n
  function automatic realtime bridge_ready_time();
    return link_rise(core_fall_time, core_rise_time, ring_fall_time, ring_rise_time, BRIDGE_LEAD_CLEAR_EDGES)
           + BRIDGE_READY_NS;
  endfunction

  // Assert the chosen resets together, each for its own length
  task automatic reset_pulse(bit core, bit cnv, bit ring, realtime core_ns = CORE_RESET_NS,
                             realtime cnv_ns = CNV_RESET_NS, realtime ring_ns = RING_RESET_NS);
    if (core)
      core_reset_assert();
    if (cnv)
      cnv_reset_assert();
    if (ring)
      ring_reset_assert();
    fork
      if (core) begin
        #(core_ns);
        core_reset_release();
      end
      if (cnv) begin
        #(cnv_ns);
        cnv_reset_release();
      end
      if (ring) begin
        #(ring_ns);
        ring_reset_release();
      end
    join
  endtask

  // Resets met by traffic. The receive side holds its samples from the last data path release until the
  // FIFO accepts again, so that the next vector starts at the first time the design must take it.
  task automatic reset_in_traffic(bit core, bit cnv, bit ring, realtime core_ns = CORE_RESET_NS,
                                  realtime cnv_ns = CNV_RESET_NS, realtime ring_ns = RING_RESET_NS);
    realtime last_ns;
    note($sformatf("reset%s%s%s in traffic, %0d vectors sent", core ? " core" : "", cnv ? " cnv" : "",
                   ring ? " ring" : "", sb.sent_x.size()));
    last_ns = 0;
    if (core)
      last_ns = core_ns;
    if (cnv && cnv_ns > last_ns)
      last_ns = cnv_ns;
    if (core)
      core_reset_assert();
    if (cnv)
      cnv_reset_assert();
    if (ring)
      ring_reset_assert();
    fork
      if (core) begin
        #(core_ns);
        if (core_ns == last_ns)
          rx_hold = 1'b1;
        core_reset_release();
      end
      if (cnv) begin
        #(cnv_ns);
        if (cnv_ns == last_ns)
          rx_hold = 1'b1;
        cnv_reset_release();
      end
      if (ring) begin
        #(ring_ns);
        ring_reset_release();
      end
    join
    if (core || cnv) begin
      after_release_cnv();
      rx_abandon_partial();
      if (cnv)
        sb.close_skip();
      if (core)
        sb.set_next_vec(sb.sent_x.size());
      sb.resume_vec.push_back(sb.sent_x.size());
      rx_hold = 1'b0;
      note($sformatf("traffic resumes at vector %0d, %0.1f ns after the release", sb.sent_x.size(),
                     $realtime - (core_rise_time > cnv_release_time ? core_rise_time : cnv_release_time)));
    end
  endtask

  // The driver changes the pins at the falling clk_cnv edge, so the next sample is taken at the rising edge after
  // the return, at or after the accept time
  task automatic after_release_cnv();
    realtime accept;
    accept = fifo_accept_time();
    if ($realtime < accept)
      #(accept - $realtime);
    @(posedge clk_cnv);
  endtask

  // The ring driver puts byte 0 on the pins at the falling edge after the return, so it is taken at the 8th
  // ring edge after the rise or later. Frame was low at the 6th and 7th, so the node takes the packet whichever
  // of them it runs from. The count is read at falling edges, away from its own update.
  task automatic after_release_ring();
    while (ring_edge < ring_rise_edge + UNIT_RUN_EDGES - 1)
      @(negedge clk_ring);
  endtask

  // Byte 0 of the next packet is taken at the 6th ring edge after the rise, the first the node can run from,
  // so frame is high at the node's first edge and the packet must be ignored
  task automatic ring_first_run_cycle();
    while (ring_edge < ring_rise_edge + UNIT_RUN_EDGES - 3)
      @(negedge clk_ring);
  endtask

  // The next core access leaves the node after the bridge is ready
  task automatic wait_bridge_ready();
    realtime ready;
    ready = bridge_ready_time() - READ_LAUNCH_CYCLES * ring_period;
    if ($realtime < ready)
      #(ready - $realtime);
  endtask

  // ===========================================================================
  // Converter receive driver
  // ===========================================================================

  // One entry per cnv cycle; a vector is recorded when its port-3 sample is driven. In capture a test drives
  // the pins itself, one sample per capture pulse.
  always @(negedge clk_cnv) begin
    if (rx_manual) begin
    end else if (rx_iq_queue.size() > 0 && !rx_hold) begin
      if (rx_valid_queue[0] && rx_port_queue[0] == 2'd0)
        rx_port0_driven++;
      cnv_rx_iq    <= rx_iq_queue.pop_front();
      cnv_rx_port  <= rx_port_queue.pop_front();
      cnv_rx_pilot <= rx_pilot_queue.pop_front();
      cnv_rx_valid <= rx_valid_queue.pop_front();
      if (rx_last_queue.pop_front())
        sb.add_vector(rx_vector_queue.pop_front(), rx_vector_pilot.pop_front());
    end else begin
      cnv_rx_iq    <= random_sample();
      cnv_rx_port  <= 2'(random_below(4));
      cnv_rx_pilot <= random_bit();
      cnv_rx_valid <= 1'b0;
    end
  end

  task automatic rx_push(logic [23:0] iq, logic [1:0] port, bit pilot, bit valid);
    rx_iq_queue.push_back(iq);
    rx_port_queue.push_back(port);
    rx_pilot_queue.push_back(pilot);
    rx_valid_queue.push_back(valid);
    rx_last_queue.push_back(1'b0);
  endtask

  // Drop the rest of a vector cut by a reset, so the next sample driven is a port-0 sample
  task automatic rx_abandon_partial();
    while (rx_iq_queue.size() > 0 && !(rx_valid_queue[0] && rx_port_queue[0] == 2'd0)) begin
      void'(rx_iq_queue.pop_front());
      void'(rx_port_queue.pop_front());
      void'(rx_pilot_queue.pop_front());
      void'(rx_valid_queue.pop_front());
      if (rx_last_queue.pop_front()) begin
        void'(rx_vector_queue.pop_front());
        void'(rx_vector_pilot.pop_front());
      end
    end
  endtask

  // Keep the queue short, so that a pause takes effect within two vectors
  task automatic rx_room();
    while (rx_iq_queue.size() >= 8)
      @(negedge clk_cnv);
  endtask

  task automatic rx_drain();
    while (rx_iq_queue.size() > 0)
      @(negedge clk_cnv);
    @(negedge clk_cnv);
  endtask

  // Only the port-0 sample carries the pilot flag, so the others get noise there
  task automatic send_vector(logic [95:0] raw, bit pilot, int idle_after = 0);
    rx_room();
    for (int port = 0; port < 4; port++)
      rx_push(raw[24*port +: 24], port[1:0], port == 0 ? pilot : random_bit(), 1'b1);
    rx_last_queue[rx_last_queue.size() - 1] = 1'b1;
    rx_vector_queue.push_back(raw);
    rx_vector_pilot.push_back(pilot);
    repeat (idle_after)
      rx_push(random_sample(), 2'(random_below(4)), random_bit(), 1'b0);
  endtask

  // A lone sample with a tag that breaks the order; it counts only where it cuts an open vector
  task automatic send_stray(logic [1:0] port, bit counts);
    rx_room();
    rx_push(random_sample(), port, random_bit(), 1'b1);
    if (counts)
      tag_errors_sent++;
  endtask

  // The first samples of a vector, which the next sample will cut
  task automatic send_partial(int samples);
    rx_room();
    for (int port = 0; port < samples; port++)
      rx_push(random_sample(), 2'(port), random_bit(), 1'b1);
    if (samples > 0)
      tag_errors_sent++;
  endtask

  task automatic send_idle(int cycles);
    rx_room();
    repeat (cycles)
      rx_push(random_sample(), 2'(random_below(4)), random_bit(), 1'b0);
  endtask

  // Full-scale random samples, with the extremes now and then
  function automatic logic [95:0] random_vector();
    logic [95:0] raw;
    for (int port = 0; port < 4; port++) begin
      raw[24*port +: 24] = random_sample();
      if (random_below(40) == 0)
        raw[24*port +: 24] = random_below(2) == 1 ? 24'h800_7ff : 24'h7ff_800;
    end
    return raw;
  endfunction

  // Background traffic: random vectors without the pilot flag while traffic_on is set
  initial forever begin
    @(negedge clk_cnv);
    if (traffic_on) begin
      traffic_busy = 1'b1;
      send_vector(random_vector(), 1'b0);
      traffic_busy = 1'b0;
    end
  end

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (traffic_busy)
      @(negedge clk_cnv);
  endtask

  task automatic send_vectors(int count);
    repeat (count)
      send_vector(random_vector(), 1'b0);
  endtask

  // ===========================================================================
  // Converter transmit monitor
  // ===========================================================================

  // With the fast clocks stopped an entry stays on the outputs, so the capture run takes a new entry only
  // where the outputs change
  always @(negedge clk_cnv) begin
    if (tx_by_change && tx_prev_valid && cnv_tx_valid === 1'b1 && cnv_tx_iq === tx_last_iq
        && cnv_tx_probe === tx_last_probe) begin
      tx_prev_valid = 1'b1;
    end else if (!tx_checking || tx_cut()) begin
      tx_have_probe0 = 1'b0;
      if (!tx_cut() && tx_cleared()) begin
        tx_last_iq    = '0;
        tx_last_probe = 1'b0;
      end else if (cnv_tx_valid === 1'b1) begin
        tx_last_iq    = cnv_tx_iq;
        tx_last_probe = cnv_tx_probe;
      end
    end else if (tx_cleared()) begin
      tx_have_probe0 = 1'b0;
      tx_last_iq     = '0;
      tx_last_probe  = 1'b0;
      if (cnv_tx_valid !== 1'b0 || cnv_tx_iq !== 32'h0 || cnv_tx_probe !== 1'b0) begin
        if (tx_idle_mode < MOST_REPORTS)
          fail($sformatf("transmit outputs %b %h %b, not 0, %0d clk_cnv edges after rst_cnv_n fell", cnv_tx_valid,
                         cnv_tx_iq, cnv_tx_probe, cnv_cycle - cnv_fall_edge));
        tx_idle_mode++;
      end
    end else if ($realtime < tx_ignore_until) begin
      tx_have_probe0 = 1'b0;
      if (cnv_tx_valid === 1'b1) begin
        tx_last_iq    = cnv_tx_iq;
        tx_last_probe = cnv_tx_probe;
      end
    end else if (cnv_tx_valid === 1'b1) begin
      tx_entries++;
      tx_prev_valid = 1'b1;
      if ($isunknown(cnv_tx_iq) || $isunknown(cnv_tx_probe)) begin
        fail($sformatf("cnv_tx_iq or cnv_tx_probe unknown with cnv_tx_valid: %h %b", cnv_tx_iq, cnv_tx_probe));
      end else if (cnv_tx_probe == 1'b0) begin
        if (tx_have_probe0)
          fail("two probe 0 entries in a row at the transmit port");
        tx_probe0      = cnv_tx_iq;
        tx_have_probe0 = 1'b1;
      end else begin
        if (!tx_have_probe0)
          fail("probe 1 entry without its probe 0 entry at the transmit port");
        else begin
          sb.output_pair(tx_probe0, cnv_tx_iq);
          if (tx_log_on) begin
            tx_log_probe0.push_back(tx_probe0);
            tx_log_probe1.push_back(cnv_tx_iq);
          end
        end
        tx_have_probe0 = 1'b0;
      end
      tx_last_iq    = cnv_tx_iq;
      tx_last_probe = cnv_tx_probe;
    end else if (cnv_tx_valid === 1'b0) begin
      tx_prev_valid = 1'b0;
      check_tx_idle();
    end else begin
      fail("cnv_tx_valid unknown after reset");
    end
  end

  // After a fall of rst_cnv_n the outputs may still carry a pair up to the clear, and are 0 from then on until
  // the transmit logic runs again. In test_mode the port reaches the registers directly.
  function automatic bit tx_cut();
    if (cnv_reset_bypass)
      return cnv_in_reset;
    return cnv_cycle < cnv_fall_edge + UNIT_CLEAR_EDGES;
  endfunction

  function automatic bit tx_cleared();
    if (cnv_reset_bypass)
      return 1'b0;
    return cnv_in_reset || cnv_cycle < cnv_rise_edge + UNIT_RUN_EDGES - 1;
  endfunction

  // Idle outputs hold the last entry sent, which is zero after a cnv reset
  task automatic check_tx_idle();
    if (cnv_tx_iq !== tx_last_iq || cnv_tx_probe !== tx_last_probe) begin
      if (tx_idle_mode < MOST_REPORTS)
        fail($sformatf("idle transmit outputs %h %b, the last entry sent was %h %b", cnv_tx_iq, cnv_tx_probe,
                       tx_last_iq, tx_last_probe));
      tx_idle_mode++;
      tx_last_iq    = cnv_tx_iq;
      tx_last_probe = cnv_tx_probe;
    end
  endtask

  // ===========================================================================
  // Transmit cadence
  // ===========================================================================

  // A pair is probe 0 then probe 1 in positions 0 and 1 of a four-cycle frame, and frames are fixed between
  // converter resets, a core reset included. A pair more than one frame after the last one is an underflow, which only a gap in the
  // input may cause: the gap must lie within CADENCE_GAP_CYCLES before the last pair or after it.
  localparam int CADENCE_GAP_CYCLES = 64;

  always @(posedge clk_cnv)
    cnv_cycle++;

  function automatic void cadence_fail(string text);
    if (cadence_reports < MOST_REPORTS)
      fail($sformatf("transmit cadence, cycle %0d: %s", cnv_cycle, text));
    else
      errors++;
    cadence_reports++;
  endfunction

  always @(negedge clk_cnv) begin
    if (cnv_rx_valid !== 1'b1)
      rx_gap_cycle = cnv_cycle;
    if (!cadence_on || cnv_in_reset || tx_cut() || tx_cleared()) begin
      cadence_origin = -1;
      cadence_last   = -1;
    end else if (core_in_reset) begin
      cadence_last = -1;
    end else if (cnv_tx_valid === 1'b1 && cnv_tx_probe === 1'b0) begin
      if (cadence_origin < 0)
        cadence_origin = cnv_cycle;
      else if ((cnv_cycle - cadence_origin) % 4 != 0)
        cadence_fail($sformatf("probe 0 in frame position %0d, the first pair since the converter reset set 0",
                               (cnv_cycle - cadence_origin) % 4));
      if (cadence_last >= 0 && cnv_cycle - cadence_last != 4) begin
        if (cnv_cycle - cadence_last < 4)
          cadence_fail($sformatf("pair %0d cycles after the last one, not 4", cnv_cycle - cadence_last));
        else if (rx_gap_cycle < cadence_last - CADENCE_GAP_CYCLES)
          cadence_fail($sformatf("pair %0d cycles after the last one, not 4, with no gap in the input since cycle %0d",
                                 cnv_cycle - cadence_last, rx_gap_cycle));
        else
          cadence_restarts++;
      end
      cadence_last = cnv_cycle;
    end else if (cnv_tx_valid === 1'b1 && cnv_tx_probe === 1'b1) begin
      if (cadence_last != cnv_cycle - 1)
        cadence_fail($sformatf("probe 1 %0d cycles after its probe 0, not 1", cnv_cycle - cadence_last));
      else
        cadence_pairs++;
    end
  end

  // ===========================================================================
  // Transmit underflow count
  // ===========================================================================

  // A run is a sequence of pairs exactly four cycles apart at the pins, and every run that ends counts one
  // underflow. The count restarts from 0 with the transmit logic after rst_cnv_n. In test mode the converter
  // side runs on capture pulses and clk_test, which the cycle count here does not follow, so the count is
  // unknown from then until a converter reset in func.
  int          underflow_runs   = 0;
  int          underflow_spare  = 0;
  int          underflow_last   = -1;
  int          underflow_pairs  = 0;
  bit          underflow_known  = 1'b1;
  bit          underflow_log_on = 1'b0;
  int          underflow_log[$];

  always @(negedge clk_cnv) begin
    if (test_mode !== 1'b0 || scan_en !== 1'b0)
      underflow_known = 1'b0;
    else if (cnv_in_reset && !cnv_reset_bypass)
      underflow_known = 1'b1;
    if (cnv_in_reset || tx_cut() || tx_cleared()) begin
      underflow_runs  = 0;
      underflow_spare = 0;
      underflow_last  = -1;
    end else if (cnv_tx_valid === 1'b1 && cnv_tx_probe === 1'b0) begin
      underflow_pairs = underflow_last >= 0 ? underflow_pairs + 1 : 1;
      underflow_last  = cnv_cycle;
    end else if (underflow_last >= 0 && cnv_cycle >= underflow_last + 4) begin
      underflow_runs++;
      if (underflow_log_on)
        underflow_log.push_back(underflow_pairs);
      underflow_last = -1;
    end
  end

  // A read taken as the count steps returns the value before or after the step, so any count that the pins
  // showed from the request to the answer is accepted, up to the runs that core resets may have ended unseen
  function automatic void check_underflows(logic [7:0] value, int runs_before, string where);
    for (int runs = runs_before; runs <= underflow_runs + underflow_spare; runs++)
      if (int'(value) == (runs & 255))
        return;
    if (underflow_runs + underflow_spare == runs_before)
      fail($sformatf("%s: underflow field %0d, expected %0d from %0d runs ended at the transmit port", where, value,
                     runs_before & 255, runs_before));
    else
      fail($sformatf("%s: underflow field %0d, the transmit port showed %0d to %0d runs ended", where, value,
                     runs_before, underflow_runs + underflow_spare));
  endfunction


  // ===========================================================================
  // Ring driver and monitor
  // ===========================================================================

  function automatic packet_t make_packet(logic [7:0] hop, logic [7:0] command, logic [15:0] address,
                                          logic [31:0] data);
    packet_t packet;
    packet[0] = hop;
    packet[1] = command;
    packet[2] = address[15:8];
    packet[3] = address[7:0];
    packet[4] = data[31:24];
    packet[5] = data[23:16];
    packet[6] = data[15:8];
    packet[7] = data[7:0];
    packet[8] = STATUS_NONE;
    return packet;
  endfunction

  function automatic string packet_text(packet_t packet);
    return $sformatf("%h %h %h%h %h%h%h%h %h", packet[0], packet[1], packet[2], packet[3], packet[4], packet[5],
                     packet[6], packet[7], packet[8]);
  endfunction

  // Every packet in flight may be cut by a ring reset
  function automatic void ring_cut_all();
    foreach (ring_exp_cut_ok[index])
      ring_exp_cut_ok[index] = 1'b1;
  endfunction

  function automatic bit ring_reset_near(int first, int last);
    foreach (ring_reset_lo[index])
      if (ring_reset_lo[index] <= last + 1 && ring_reset_hi[index] >= first - 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // Drive the bytes of a run with frame high, then one idle byte
  task automatic ring_drive(logic [7:0] bytes[$], output int first_cycle);
    while (ring_busy)
      @(negedge clk_ring);
    ring_busy = 1'b1;
    first_cycle = 0;
    foreach (bytes[index]) begin
      @(negedge clk_ring);
      if (index == 0) begin
        first_cycle = ring_now();
        if (!ring_in_reset && ring_quiet_until == 32'h7fff_ffff && ring_quiet_from != 32'h7fff_ffff)
          ring_quiet_until = first_cycle + RING_LATENCY;
      end
      ring_in_frame = 1'b1;
      ring_in_data  = bytes[index];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data  = random_byte();
    ring_busy = 1'b0;
  endtask

  // ignored: sent in the first cycle after a ring reset, so it must neither leave nor act
  task automatic ring_send(packet_t packet, output int ticket, input bit ignored = 1'b0);
    logic [7:0] bytes[$];
    int first_cycle;
    for (int index = 0; index < 9; index++)
      bytes.push_back(packet[index]);
    ticket = ring_next_ticket++;
    ring_done[ticket] = 1'b0;
    ring_cut[ticket]  = 1'b0;

    // queued ahead of the bytes, so that a reset during them marks the packet
    ring_exp_ticket.push_back(ticket);
    ring_exp_packet.push_back(packet);
    ring_exp_cycle.push_back(ring_now() + 1);
    ring_exp_cut_ok.push_back(ring_in_reset || ignored);
    ring_exp_ignored.push_back(ignored);
    ring_drive(bytes, first_cycle);
    for (int index = 0; index < ring_exp_ticket.size(); index++)
      if (ring_exp_ticket[index] == ticket) begin
        ring_exp_cycle[index] = first_cycle;
        if (ring_reset_near(first_cycle, first_cycle + 10))
          ring_exp_cut_ok[index] = 1'b1;
      end
  endtask

  // A run of frame-high bytes that is not a packet, which the node must drop; it starts as a CONTROL
  // write of 0xb0, so that a run taken for a packet shows in CONTROL
  task automatic ring_send_run(int length, logic [7:0] hop);
    logic [7:0] bytes[$];
    int first_cycle;
    bytes = '{hop, CMD_WRITE, 8'h00, REG_CONTROL[7:0], 8'h00, 8'h00, 8'h00, 8'hb0, STATUS_NONE};
    while (bytes.size() < length)
      bytes.push_back(random_byte());
    while (bytes.size() > length)
      void'(bytes.pop_back());
    ring_drive(bytes, first_cycle);
  endtask

  task automatic ring_wait(int ticket, output packet_t response, output bit cut);
    int waited;
    waited = 0;
    while (!ring_done[ticket] && waited < 200) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!ring_done[ticket]) begin
      fail($sformatf("ring packet %0d never came back", ticket));
      ring_done[ticket] = 1'b1;
      ring_cut[ticket]  = 1'b1;
    end
    response = ring_resp.exists(ticket) ? ring_resp[ticket] : '0;
    cut      = ring_cut[ticket];
  endtask

  task automatic ring_access(logic [7:0] command, logic [15:0] address, logic [31:0] data,
                             output logic [31:0] read_data, output logic [7:0] status, input logic [7:0] hop = 8'h00);
    int ticket;
    packet_t response;
    bit cut;
    ring_send(make_packet(hop, command, address, data), ticket);
    ring_wait(ticket, response, cut);
    read_data = {response[4], response[5], response[6], response[7]};
    status    = cut ? 8'hff : response[8];
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(CMD_READ, address, 32'h0, data, status);
    if (status !== STATUS_DONE)
      fail($sformatf("ring read of %h: status %h, expected 01", address, status));
  endtask

  // Reads sent back to back, then collected
  task automatic ring_read_batch(logic [15:0] addresses[$], output logic [31:0] values[$]);
    int      tickets[$];
    int      ticket;
    packet_t response;
    bit      cut;
    values.delete();
    foreach (addresses[index]) begin
      ring_send(make_packet(8'h00, CMD_READ, addresses[index], 32'h0), ticket);
      tickets.push_back(ticket);
    end
    foreach (tickets[index]) begin
      ring_wait(tickets[index], response, cut);
      if (cut || response[8] !== STATUS_DONE)
        fail($sformatf("ring read of %h: status %h, expected 01", addresses[index], cut ? 8'hff : response[8]));
      values.push_back({response[4], response[5], response[6], response[7]});
    end
  endtask

  task automatic ring_expect_read(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h): read %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // A write whose model effect is booked when it is sent, since it lands in the core before its answer returns
  task automatic ring_post(logic [15:0] address, logic [31:0] data, logic [7:0] expected = STATUS_DONE);
    int ticket;
    if (expected == STATUS_DONE)
      book_write(address, data);
    ring_send(make_packet(8'h00, CMD_WRITE, address, data), ticket);
    post_ticket.push_back(ticket);
    post_expect.push_back(expected);
    post_addr.push_back(address);
  endtask

  task automatic ring_flush();
    packet_t response;
    bit cut;
    while (post_ticket.size() > 0) begin
      ring_wait(post_ticket[0], response, cut);
      if (cut || response[8] !== post_expect[0])
        fail($sformatf("ring write of %h: status %h, expected %h", post_addr[0], cut ? 8'hff : response[8],
                       post_expect[0]));
      else if (post_expect[0] == STATUS_DONE)
        settle_write(post_addr[0]);
      void'(post_ticket.pop_front());
      void'(post_expect.pop_front());
      void'(post_addr.pop_front());
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic [7:0] expected = STATUS_DONE);
    ring_post(address, data, expected);
    ring_flush();
  endtask

  // Output packets at the downstream side

  always @(negedge clk_ring) begin
    if (!ring_in_reset && ring_now() >= ring_quiet_from && ring_now() < ring_quiet_until && ring_out_frame === 1'b1)
      fail("ring_out_frame high after a ring reset before a new packet arrived");
    if (ring_in_reset && ring_now() >= ring_quiet_from && ring_out_frame === 1'b1)
      fail("ring_out_frame high while rst_ring_n is asserted");
    if (ring_checking && !ring_in_reset && ring_out_frame === 1'b0 && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data %h outside a packet", ring_out_data));
    if (ring_checking) begin
      if (ring_out_frame === 1'b1) begin
        if (ring_run.size() == 0)
          ring_run_first = ring_now();
        ring_run.push_back(ring_out_data);
      end else if (ring_out_frame === 1'b0) begin
        if (ring_run.size() > 0)
          ring_run_end();
        ring_run.delete();
      end else if (!ring_in_reset) begin
        fail("ring_out_frame unknown after reset");
      end
    end
    ring_retire(ring_now());
  end

  // Packets that should have left by now and did not
  function automatic void ring_retire(int now);
    while (ring_exp_ticket.size() > 0 && ring_exp_cycle[0] + RING_LATENCY + 12 < now) begin
      if (!ring_exp_cut_ok[0])
        fail($sformatf("ring packet %0d (%s) was not forwarded", ring_exp_ticket[0], packet_text(ring_exp_packet[0])));
      ring_done[ring_exp_ticket[0]] = 1'b1;
      ring_cut[ring_exp_ticket[0]]  = 1'b1;
      void'(ring_exp_ticket.pop_front());
      void'(ring_exp_packet.pop_front());
      void'(ring_exp_cycle.pop_front());
      void'(ring_exp_cut_ok.pop_front());
      void'(ring_exp_ignored.pop_front());
    end
  endfunction

  function automatic void ring_run_end();
    packet_t seen;
    packet_t sent;
    int      found;
    bit      cut_ok;

    cut_ok = ring_reset_near(ring_run_first, ring_run_first + ring_run.size());
    if (ring_run.size() != 9) begin
      if (!cut_ok)
        fail($sformatf("ring_out carried a run of %0d framed bytes", ring_run.size()));
      return;
    end
    for (int index = 0; index < 9; index++)
      seen[index] = ring_run[index];
    ring_packets_out++;

    // the packet sent RING_LATENCY cycles before, or a packet nobody sent
    found = -1;
    foreach (ring_exp_ticket[index])
      if (found < 0 && ring_exp_cycle[index] + RING_LATENCY == ring_run_first)
        found = index;
    if (found < 0) begin
      foreach (ring_exp_ticket[index])
        if (found < 0 && ring_exp_packet[index][3:1] == seen[3:1] && ring_exp_cycle[index] + RING_LATENCY + 4 > ring_run_first
            && ring_exp_cycle[index] + RING_LATENCY - 4 < ring_run_first) begin
          fail($sformatf("ring packet %0d left after %0d cycles, not %0d", ring_exp_ticket[index],
                         ring_run_first - ring_exp_cycle[index], RING_LATENCY));
          found = index;
        end
    end
    if (found < 0) begin
      fail($sformatf("ring_out carried a packet that was not sent: %s", packet_text(seen)));
      return;
    end

    // packets ahead of it were lost
    for (int index = 0; index < found; index++) begin
      if (!ring_exp_cut_ok[0])
        fail($sformatf("ring packet %0d (%s) was not forwarded", ring_exp_ticket[0], packet_text(ring_exp_packet[0])));
      ring_done[ring_exp_ticket[0]] = 1'b1;
      ring_cut[ring_exp_ticket[0]]  = 1'b1;
      void'(ring_exp_ticket.pop_front());
      void'(ring_exp_packet.pop_front());
      void'(ring_exp_cycle.pop_front());
      void'(ring_exp_cut_ok.pop_front());
      void'(ring_exp_ignored.pop_front());
    end

    sent = ring_exp_packet[0];
    if (ring_exp_ignored[0])
      fail($sformatf("ring packet %0d, sent in the first cycle after a ring reset, was forwarded", ring_exp_ticket[0]));
    if (seen[0] !== sent[0] - 8'd1 || seen[3:1] !== sent[3:1])
      fail($sformatf("ring packet %0d left as %s, sent as %s", ring_exp_ticket[0], packet_text(seen), packet_text(sent)));
    else if (sent[0] != 8'h00 && seen[8:4] !== sent[8:4])
      fail($sformatf("ring packet %0d for another node was changed: %s, sent as %s", ring_exp_ticket[0],
                     packet_text(seen), packet_text(sent)));
    else if (sent[0] == 8'h00 && (seen[8] == STATUS_NONE || seen[8] > STATUS_BAD))
      fail($sformatf("ring packet %0d executed with status %h", ring_exp_ticket[0], seen[8]));
    else if (sent[0] == 8'h00 && sent[1] == CMD_WRITE && seen[8] == STATUS_DONE && seen[7:4] !== sent[7:4])
      fail($sformatf("ring write %0d came back with other data: %s", ring_exp_ticket[0], packet_text(seen)));
    ring_resp[ring_exp_ticket[0]] = seen;
    ring_done[ring_exp_ticket[0]] = 1'b1;
    void'(ring_exp_ticket.pop_front());
    void'(ring_exp_packet.pop_front());
    void'(ring_exp_cycle.pop_front());
    void'(ring_exp_cut_ok.pop_front());
    void'(ring_exp_ignored.pop_front());
  endfunction

  // ===========================================================================
  // Register side of the model
  // ===========================================================================

  // Model effects of a write that the bench expects to be done
  task automatic book_write(logic [15:0] address, logic [31:0] data);
    case (address) inside
      REG_CONTROL: begin
        sb.cal_enable = data[0];
        sb.cal_step   = int'(data[7:4]);
      end
      REG_BANK:
        sb.bank_swap(int'(data[1:0]), 32'h7fff_ffff);
      [REG_COEF0 : REG_COEF0 + 3]:
        sb.coef_write(int'(address - REG_COEF0), data, sb.oldest_pending(), 32'h7fff_ffff);
      [CAL_SRAM_BASE : CAL_SRAM_BASE + 16'hff]: begin
        if (address[0])
          sb.write_cal(int'(address[7:1]), 1'b1, data);
        else
          sb.write_cal(int'(address[7:1]), 1'b0, data);
      end
      REG_TAP_DATA0:
        tap_stage[31:0] = data;
      REG_TAP_DATA1:
        tap_stage[63:32] = data;
      REG_TAP_DATA2:
        tap_stage[91:64] = data[27:0];
      REG_TAP_WRITE:
        sb.write_tap(int'(data[8]), int'(data[4:3]), int'(data[2:0]), tap_stage);
      default: ;
    endcase
  endtask

  // Once the answer is back, a swap must show within a few slots, and a coefficient by the next vector
  task automatic settle_write(logic [15:0] address);
    if (address == REG_BANK)
      sb.swap_outputs_left = 24;
    if (address >= REG_COEF0 && address <= REG_COEF0 + 3)
      foreach (sb.worlds[index])
        foreach (sb.worlds[index].event_hi[event_index])
          if (sb.worlds[index].event_hi[event_index] == 32'h7fff_ffff)
            sb.worlds[index].event_hi[event_index] = sb.sent_x.size() + 1;
  endtask

  // ===========================================================================
  // Configuration helpers
  // ===========================================================================

  task automatic read_id();
    logic [31:0] data;
    ring_read(REG_ID, data);
    if (data[31:8] !== 24'h4348_01)
      fail($sformatf("ID reads %h, expected 434801 in bits 31:8 (a history of 512 vectors)", data));
    if (data[7:0] == 8'd4 || data[7:0] == 8'd2) begin
      if (lanes != int'(data[7:0]))
        note($sformatf("ID gives LANES = %0d", data[7:0]));
      lanes    = int'(data[7:0]);
      sb.ntaps = lanes == 4 ? 7 : 3;
    end else begin
      fail($sformatf("ID gives LANES = %0d", data[7:0]));
    end
  endtask

  function automatic logic [79:0] random_coefs();
    logic [79:0] coefs;
    for (int index = 0; index < 8; index++)
      coefs[10*index +: 10] = random_bits10();
    return coefs;
  endfunction


  task automatic read_bank(output int active, output bit pending, output int pending_bank, output bit valid,
                           output int swaps);
    logic [31:0] data;
    ring_read(REG_BANK, data);
    active       = int'(data[1:0]);
    pending      = data[8];
    pending_bank = int'(data[5:4]);
    valid        = data[9];
    swaps        = int'(data[31:16]);
  endtask

  task automatic stage_tap(logic [91:0] word);
    ring_post(REG_TAP_DATA0, word[31:0]);
    ring_post(REG_TAP_DATA1, word[63:32]);
    ring_post(REG_TAP_DATA2, {4'h0, word[91:64]});
  endtask

  // The staged word is kept, so one staging can serve several TAP_WRITEs
  task automatic post_tap_write(int engine, int bank, int tap, logic [7:0] expected = STATUS_DONE);
    ring_post(REG_TAP_WRITE, {23'h0, engine[0], 3'h0, bank[1:0], tap[2:0]}, expected);
  endtask

  task automatic post_tap(int engine, int bank, int tap, logic [91:0] word, logic [7:0] expected = STATUS_DONE);
    stage_tap(word);
    post_tap_write(engine, bank, tap, expected);
  endtask

  // Seven taps of distinct delays per engine, both probes, random coefficients and reserved bits. Any three
  // taps in a row, as LANES = 2 reads them, hold a delay of 255 or more.
  task automatic write_bank_random(int bank);
    int delays[2][7];
    delays = '{'{0, 255, 256, 511, 1, 300, 33}, '{2, 510, 254, 257, 128, 3, 400}};
    for (int engine = 0; engine < 2; engine++)
      for (int tap = 0; tap < sb.ntaps; tap++)
        post_tap(engine, bank, tap,
                 tap_word(random_coefs(), delays[engine][(tap + bank) % 7], (tap + engine + bank) % 2 == 1,
                          random_bits2()));
    ring_flush();
  endtask

  // Swap and poll until the core reports it done
  task automatic swap_bank(int bank, bit wait_done = 1'b1);
    int  active;
    bit  pending;
    int  pending_bank;
    bit  valid;
    int  swaps;
    int  swaps_before;
    int  polls;
    read_bank(active, pending, pending_bank, valid, swaps_before);
    ring_write(REG_BANK, bank);
    if (!wait_done)
      return;
    polls = 0;
    do begin
      read_bank(active, pending, pending_bank, valid, swaps);
      polls++;
    end while (pending && polls < 50);
    if (pending || active != bank || !valid || swaps != ((swaps_before + 1) & 16'hffff))
      fail($sformatf("swap to bank %0d: BANK shows active %0d pending %0d valid %0d swaps %0d (before %0d)",
                     bank, active, pending, valid, swaps, swaps_before));
  endtask

  // Pilot words 0..15 and references 16..19, low half first
  task automatic write_pilot(logic [31:0] references[4]);
    for (int word = 0; word < PILOT_WORDS; word++) begin
      ring_post(CAL_SRAM_BASE + 2 * word, random32());
      ring_post(CAL_SRAM_BASE + 2 * word + 1, random32());
    end
    for (int port = 0; port < 4; port++) begin
      ring_post(CAL_SRAM_BASE + 2 * (REF_WORD + port), references[port]);
      ring_post(CAL_SRAM_BASE + 2 * (REF_WORD + port) + 1, random32());
    end
    ring_flush();
  endtask

  // One window vector: chip times the port's amplitude, plus a little noise
  function automatic logic [95:0] pilot_vector(int index, logic [31:0] amplitude[4], int noise);
    logic [95:0] raw;
    logic [1:0]  chip;
    longint      sign_i;
    longint      sign_q;
    longint      ai;
    longint      aq;
    longint      re;
    longint      im;
    chip   = sb.pilot_chip(index % WINDOW_LENGTH);
    sign_i = chip[0] ? -1 : 1;
    sign_q = chip[1] ? -1 : 1;
    for (int port = 0; port < 4; port++) begin
      ai = sext(amplitude[port][31:16], 16);
      aq = sext(amplitude[port][15:0], 16);
      re = sat(sign_i * ai - sign_q * aq + random_signed(8) % (noise + 1), 12);
      im = sat(sign_i * aq + sign_q * ai + random_signed(8) % (noise + 1), 12);
      raw[24*port +: 24] = pair12(re, im);
    end
    return raw;
  endfunction

  // A window of flagged vectors; idle cycles before the last one move the close against the slots
  task automatic send_window(int length, logic [31:0] amplitude[4], int noise, int idle_before_last = 0);
    for (int index = 0; index < length; index++) begin
      if (index == length - 1 && idle_before_last > 0)
        send_idle(idle_before_last);
      send_vector(pilot_vector(index, amplitude, noise), 1'b1);
    end
  endtask

  // Whole pairs that the transmit port must count before it starts, after a converter reset or an underflow
  localparam int PRIME_PAIRS = 3;

  // Vectors without an output that no skip region covers
  function automatic int pending_pairs();
    int count;
    count = 0;
    for (int vec = sb.worlds[0].next_vec; vec < sb.sent_x.size(); vec++)
      if (sb.skip_of(vec) == SKIP_NONE)
        count++;
    return count;
  endfunction

  // A core reset that stops the FIFO between a start check and its reads ends a run that sent nothing. That
  // needs the port priming with three pairs on their way at the fall, and the count may then be one higher
  // than the pins show.
  function automatic void underflow_core_reset();
    if (underflow_last < 0 && sb.sent_x.size() - sb.oldest_pending() >= PRIME_PAIRS)
      underflow_spare++;
  endfunction

  // Let every vector sent come out, then settle the vectors that may have been skipped. Once the outputs have
  // stopped, fewer than PRIME_PAIRS pairs may be waiting for the priming count, and more vectors are sent until
  // the port runs and sends them.
  task automatic drain_outputs(realtime limit_ns = 2000.0);
    realtime start;
    realtime quiet_from;
    int      outputs_seen;
    int      flushed;
    start = $realtime;
    rx_drain();
    outputs_seen = sb.outputs;
    quiet_from   = $realtime;
    flushed      = 0;
    while (!sb.drained() && $realtime - start < limit_ns) begin
      @(negedge clk_cnv);
      if (sb.outputs != outputs_seen) begin
        outputs_seen = sb.outputs;
        quiet_from   = $realtime;
      end else if ($realtime - quiet_from > 300.0 && flushed < PRIME_PAIRS) begin
        if (pending_pairs() >= PRIME_PAIRS && sb.mismatches < MOST_REPORTS)
          fail($sformatf("%0d pairs wait at the transmit port, priming holds back at most %0d", pending_pairs(),
                         PRIME_PAIRS - 1));
        send_vector(random_vector(), 1'b0);
        rx_drain();
        flushed++;
        quiet_from = $realtime;
      end
    end
    if (!sb.drained())
      sb.settle_tail();
  endtask

  // Registers against the surviving hypothesis, and the underflows against the runs seen at the pins
  task automatic check_counters(int ingress_drops, int tag_errors, int egress_drops);
    logic [31:0] data;
    int          runs_before;
    realtime     cnv_reset_before;
    bit          cnv_running;

    // with every vector out, the last run ends one frame after its last pair
    for (int cycle = 0; cycle < 8 && underflow_last >= 0 && sb.drained() && rx_iq_queue.size() == 0; cycle++)
      @(negedge clk_cnv);

    runs_before      = underflow_runs;
    cnv_reset_before = cnv_reset_time;
    cnv_running      = !(cnv_in_reset || tx_cut() || tx_cleared());
    ring_read(REG_DROPS, data);
    if (ingress_drops >= 0 && int'(data[7:0]) != (ingress_drops & 255))
      fail($sformatf("DROPS ingress field %0d, expected %0d", data[7:0], ingress_drops));
    if (tag_errors >= 0 && int'(data[15:8]) != (tag_errors & 255))
      fail($sformatf("DROPS tag error field %0d, expected %0d", data[15:8], tag_errors));
    if (egress_drops >= 0 && int'(data[23:16]) != (egress_drops & 255))
      fail($sformatf("DROPS egress field %0d, expected %0d", data[23:16], egress_drops));
    if (underflow_known && cnv_running && cnv_reset_time == cnv_reset_before)
      check_underflows(data[31:24], runs_before, "DROPS");
  endtask

  task automatic check_calibration();
    chem_world   world;
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    world = sb.settled();
    addresses.push_back(REG_CAL_STATUS);
    for (int port = 0; port < 4; port++)
      addresses.push_back(REG_COEF0 + port);
    ring_read_batch(addresses, values);
    if (int'(values[0][15:0]) != world.windows_done || int'(values[0][31:16]) != world.windows_aborted)
      fail($sformatf("CAL_STATUS %0d completed %0d aborted, expected %0d and %0d", values[0][15:0], values[0][31:16],
                     world.windows_done, world.windows_aborted));
    for (int port = 0; port < 4; port++)
      if (values[port + 1] !== world.coef[32*port +: 32])
        fail($sformatf("COEF%0d reads %s, the law gives %s", port, complex16(values[port + 1]),
                       complex16(world.coef[32*port +: 32])));
  endtask

  // Log words of the n-th update since the core reset: count, latency, shift, port and the new coefficient
  int latency_seen[int];
  int latency_last = 0;

  task automatic check_log(int update);
    chem_world   world;
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [63:0] entry;
    int          first;
    int          latency;
    world = sb.settled();
    first = LOG_FIRST + (4 * (update - 1)) % (LOG_LAST - LOG_FIRST + 1);
    for (int port = 0; port < 4; port++) begin
      addresses.push_back(CAL_SRAM_BASE + 2 * (first + port));
      addresses.push_back(CAL_SRAM_BASE + 2 * (first + port) + 1);
    end
    ring_read_batch(addresses, values);
    for (int port = 0; port < 4; port++) begin
      entry   = {values[2 * port + 1], values[2 * port]};
      latency = int'(entry[47:40]);
      latency_seen[latency] = 1;
      latency_last = latency;
      if (int'(entry[63:48]) != (update & 16'hffff) || int'(entry[33:32]) != port || entry[35:34] != 2'b00)
        fail($sformatf("log word %0d reads %h: expected count %0d and port %0d", first + port, entry, update, port));
      if (latency > 16)
        fail($sformatf("log word %0d: coefficients swapped %0d cycles after the close, more than 16", first + port,
                       latency));
      if (int'(entry[39:36]) != world.last_shift[port])
        fail($sformatf("log word %0d: shift %0d, the law gives %0d", first + port, entry[39:36],
                       world.last_shift[port]));
      if (entry[31:0] !== world.last_update[32*port +: 32])
        fail($sformatf("log word %0d: coefficient %s, the law gives %s", first + port, complex16(entry[31:0]),
                       complex16(world.last_update[32*port +: 32])));
    end
  endtask

  // Power-up: every reset held from the first clock edge for the power-up length, from whatever state the
  // design starts in, and checking from the time the FIFOs accept and the bridge is ready
  task automatic power_up();
    ring_reset_lo.push_back(0);
    ring_reset_hi.push_back(32'h7fff_ffff);
    #(0.1);
    rst_core_n = 1'b0;
    rst_cnv_n  = 1'b0;
    rst_ring_n = 1'b0;
    core_fall_time = $realtime;
    cnv_reset_time = $realtime;
    ring_fall_time = $realtime;
    cnv_fall_edge  = cnv_cycle;
    #(POWER_UP_RESET_NS);
    core_reset_release();
    cnv_reset_release();
    ring_reset_release();
    after_release_cnv();
    after_release_ring();
    wait_bridge_ready();
    tx_checking   = 1'b1;
    ring_checking = 1'b1;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  `include "chem_tb_tests.svh"

  // ===========================================================================
  // Run selector
  // ===========================================================================

  task automatic finish_run();
    if (!sb.drained() && errors == 0 && sb.errors == 0)
      note("vectors remain without outputs at the end");
    if (cadence_on) begin
      note($sformatf("transmit cadence: %0d pairs checked, %0d restarts after input gaps", cadence_pairs,
                     cadence_restarts));
      if (cadence_pairs < 100)
        fail($sformatf("transmit cadence checked on %0d pairs only", cadence_pairs));
    end
    $display("chem_tb: %0d vectors sent, %0d output pairs, %0d ring packets back", sb.sent_x.size(), sb.outputs,
             ring_packets_out);
    if (errors == 0 && sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors + sb.errors);
    $finish;
  endtask

  initial begin
    sb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001 + 1);
    if ($value$plusargs("period_ns=%f", period_arg))
      core_period = period_arg;
    $display("chem_tb: test %s, seed %0d, clk_core %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload":         test_workload();
      "capacity":         test_capacity();
      "overflow":         test_overflow();
      "calibration":      test_calibration();
      "ring":             test_ring();
      "resets":           test_resets();
      "resets_transfers": test_resets_transfers();
      "model_case":       test_model_case();
      "capture":          test_capture();
      "test_mode":        test_test_mode();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog, whose limit each test sets
  initial begin
    #(1.0);
    while ($realtime < watchdog_ns)
      #(100.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
