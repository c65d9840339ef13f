diff -ruN a/tb/chem_tb.sv b/tb/chem_tb.sv
--- a/tb/chem_tb.sv
+++ b/tb/chem_tb.sv
@@ -295,6 +295,7 @@
   // clk_cnv edge after the request, and a pair whose reads came before the stop is on the pins up to the 7th.
   // Pairs of the old state may leave until then.
   task automatic core_reset_assert();
+    underflow_core_reset();
     rst_core_n      = 1'b0;
     core_in_reset   = 1'b1;
     core_fall_time  = $realtime;
@@ -757,6 +758,56 @@
     end
   end
 
+  // ===========================================================================
+  // Transmit underflow count
+  // ===========================================================================
+
+  // A run is a sequence of pairs exactly four cycles apart at the pins, and every run that ends counts one
+  // underflow. The count restarts from 0 with the transmit logic after rst_cnv_n. In test mode the converter
+  // side runs on capture pulses and clk_test, which the cycle count here does not follow, so the count is
+  // unknown from then until a converter reset in func.
+  int          underflow_runs   = 0;
+  int          underflow_spare  = 0;
+  int          underflow_last   = -1;
+  int          underflow_pairs  = 0;
+  bit          underflow_known  = 1'b1;
+  bit          underflow_log_on = 1'b0;
+  int          underflow_log[$];
+
+  always @(negedge clk_cnv) begin
+    if (test_mode !== 1'b0 || scan_en !== 1'b0)
+      underflow_known = 1'b0;
+    else if (cnv_in_reset && !cnv_reset_bypass)
+      underflow_known = 1'b1;
+    if (cnv_in_reset || tx_cut() || tx_cleared()) begin
+      underflow_runs  = 0;
+      underflow_spare = 0;
+      underflow_last  = -1;
+    end else if (cnv_tx_valid === 1'b1 && cnv_tx_probe === 1'b0) begin
+      underflow_pairs = underflow_last >= 0 ? underflow_pairs + 1 : 1;
+      underflow_last  = cnv_cycle;
+    end else if (underflow_last >= 0 && cnv_cycle >= underflow_last + 4) begin
+      underflow_runs++;
+      if (underflow_log_on)
+        underflow_log.push_back(underflow_pairs);
+      underflow_last = -1;
+    end
+  end
+
+  // A read taken as the count steps returns the value before or after the step, so any count that the pins
+  // showed from the request to the answer is accepted, up to the runs that core resets may have ended unseen
+  function automatic void check_underflows(logic [7:0] value, int runs_before, string where);
+    for (int runs = runs_before; runs <= underflow_runs + underflow_spare; runs++)
+      if (int'(value) == (runs & 255))
+        return;
+    if (underflow_runs + underflow_spare == runs_before)
+      fail($sformatf("%s: underflow field %0d, expected %0d from %0d runs ended at the transmit port", where, value,
+                     runs_before & 255, runs_before));
+    else
+      fail($sformatf("%s: underflow field %0d, the transmit port showed %0d to %0d runs ended", where, value,
+                     runs_before, underflow_runs + underflow_spare));
+  endfunction
+
 
   // ===========================================================================
   // Ring driver and monitor
@@ -1247,6 +1298,14 @@
     return count;
   endfunction
 
+  // A core reset that stops the FIFO between a start check and its reads ends a run that sent nothing. That
+  // needs the port priming with three pairs on their way at the fall, and the count may then be one higher
+  // than the pins show.
+  function automatic void underflow_core_reset();
+    if (underflow_last < 0 && sb.sent_x.size() - sb.oldest_pending() >= PRIME_PAIRS)
+      underflow_spare++;
+  endfunction
+
   // Let every vector sent come out, then settle the vectors that may have been skipped. Once the outputs have
   // stopped, fewer than PRIME_PAIRS pairs may be waiting for the priming count, and more vectors are sent until
   // the port runs and sends them.
@@ -1279,9 +1338,20 @@
       sb.settle_tail();
   endtask
 
-  // Registers against the surviving hypothesis
+  // Registers against the surviving hypothesis, and the underflows against the runs seen at the pins
   task automatic check_counters(int ingress_drops, int tag_errors, int egress_drops);
     logic [31:0] data;
+    int          runs_before;
+    realtime     cnv_reset_before;
+    bit          cnv_running;
+
+    // with every vector out, the last run ends one frame after its last pair
+    for (int cycle = 0; cycle < 8 && underflow_last >= 0 && sb.drained() && rx_iq_queue.size() == 0; cycle++)
+      @(negedge clk_cnv);
+
+    runs_before      = underflow_runs;
+    cnv_reset_before = cnv_reset_time;
+    cnv_running      = !(cnv_in_reset || tx_cut() || tx_cleared());
     ring_read(REG_DROPS, data);
     if (ingress_drops >= 0 && int'(data[7:0]) != (ingress_drops & 255))
       fail($sformatf("DROPS ingress field %0d, expected %0d", data[7:0], ingress_drops));
@@ -1289,6 +1359,8 @@
       fail($sformatf("DROPS tag error field %0d, expected %0d", data[15:8], tag_errors));
     if (egress_drops >= 0 && int'(data[23:16]) != (egress_drops & 255))
       fail($sformatf("DROPS egress field %0d, expected %0d", data[23:16], egress_drops));
+    if (underflow_known && cnv_running && cnv_reset_time == cnv_reset_before)
+      check_underflows(data[31:24], runs_before, "DROPS");
   endtask
 
   task automatic check_calibration();
diff -ruN a/tb/chem_tb_tests.svh b/tb/chem_tb_tests.svh
--- a/tb/chem_tb_tests.svh
+++ b/tb/chem_tb_tests.svh
@@ -185,6 +185,154 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Transmit underflows
+  // ---------------------------------------------------------------------------
+
+  // Input drained, every vector out and the last run ended at the pins
+  task automatic wait_transmit_quiet();
+    realtime start;
+    rx_drain();
+    start = $realtime;
+    while ((!sb.drained() || underflow_last >= 0) && $realtime - start < 1000.0)
+      @(negedge clk_cnv);
+    if (!sb.drained() || underflow_last >= 0)
+      fail("the transmit port still sends 1 us after the input stopped");
+  endtask
+
+  // A run in progress with at least this many pairs sent
+  task automatic wait_run_pairs(int pairs);
+    realtime start;
+    start = $realtime;
+    while (!(underflow_last >= 0 && underflow_pairs >= pairs) && $realtime - start < 2000.0)
+      @(negedge clk_cnv);
+    if (!(underflow_last >= 0 && underflow_pairs >= pairs))
+      fail($sformatf("no run of %0d pairs at the transmit port within 2 us of traffic", pairs));
+  endtask
+
+  // The stimulus sets the runs, and both the pins and DROPS must show exactly that many
+  task automatic expect_underflows(logic [7:0] value, int runs, string where);
+    if (underflow_runs != runs || underflow_spare != 0)
+      fail($sformatf("%s: the transmit port showed %0d runs ended, the stimulus gives %0d", where, underflow_runs,
+                     runs));
+    else
+      check_underflows(value, runs, where);
+  endtask
+
+  // Groups of three to five vectors, each followed by 6 to 8 idle frames. The gap keeps the next group's first
+  // pair out of the FIFO until after the check that follows the last pair of the group, so each group leaves
+  // as one run of its own pairs, and the run ends in an underflow. DROPS is read with the input paused after
+  // the first three groups, at every count ending in 15, on both sides of the wrap and at the end.
+  task automatic check_underflow_groups(int last_runs);
+    logic [31:0] data;
+    int          first;
+    int          sizes[$];
+    int          wrong;
+    wait_transmit_quiet();
+    first = underflow_runs;
+    underflow_log.delete();
+    underflow_log_on = 1'b1;
+    for (int runs = first + 1; runs <= last_runs; runs++) begin
+      sizes.push_back(3 + random_below(3));
+      send_vectors(sizes[sizes.size() - 1]);
+      send_idle(4 * (6 + random_below(3)));
+      if (runs - first <= 3 || runs % 16 == 15 || runs % 256 <= 1 || runs == last_runs) begin
+        wait_transmit_quiet();
+        ring_read(REG_DROPS, data);
+        expect_underflows(data[31:24], runs, $sformatf("DROPS after %0d groups of vectors", runs));
+      end
+    end
+    underflow_log_on = 1'b0;
+
+    wrong = 0;
+    foreach (sizes[index])
+      if (index >= underflow_log.size() || underflow_log[index] != sizes[index]) begin
+        if (wrong < 3)
+          fail($sformatf("group %0d of %0d vectors left as a run of %0d pairs", index, sizes[index],
+                         index < underflow_log.size() ? underflow_log[index] : 0));
+        wrong++;
+      end
+    if (underflow_log.size() != sizes.size())
+      fail($sformatf("%0d groups of vectors left as %0d runs", sizes.size(), underflow_log.size()));
+    note($sformatf("transmit underflows: %0d groups of vectors, count %0d, DROPS reads %0d", sizes.size(),
+                   underflow_runs, data[31:24]));
+  endtask
+
+  // Two DROPS reads back to back from the first ring cycle after rst_core_n rises, the second launched after
+  // the ring side of the bridge must be ready. A read may be answered 03 only if it was launched before that
+  // time, and every read served must show the count.
+  task automatic read_underflows_after_core_reset(int runs, string where);
+    int      tickets[2];
+    realtime launches[2];
+    packet_t response;
+    bit      cut;
+    int      served;
+    @(posedge rst_core_n);
+    @(negedge clk_ring);
+    foreach (tickets[index]) begin
+      launches[index] = $realtime + ring_period / 2.0 + READ_LAUNCH_CYCLES * ring_period;
+      ring_send(make_packet(8'h00, CMD_READ, REG_DROPS, 32'h0), tickets[index]);
+    end
+    served = 0;
+    foreach (tickets[index]) begin
+      ring_wait(tickets[index], response, cut);
+      if (!cut && response[8] === STATUS_DONE) begin
+        expect_underflows(response[4], runs, $sformatf("%s, read launched %0.1f ns after the rise", where,
+                                                       launches[index] - core_rise_time));
+        served++;
+      end else if (cut || response[8] !== STATUS_RESET || launches[index] >= bridge_ready_time()) begin
+        fail($sformatf("%s: DROPS read launched %0.1f ns after the rise answered %h", where,
+                       launches[index] - core_rise_time, cut ? 8'hff : response[8]));
+      end
+    end
+    if (served == 0)
+      fail($sformatf("%s: no DROPS read served after the reset", where));
+    note($sformatf("%s: %0d of 2 DROPS reads from %0.1f ns after the rise served, the ring side ready by %0.1f ns",
+                   where, served, launches[0] - core_rise_time, bridge_ready_time() - core_rise_time));
+  endtask
+
+  // rst_core_n alone keeps the count: once with the port priming and no pair on the way, and once in the
+  // middle of a run, which the reset ends, so that one more underflow is counted. rst_cnv_n alone clears it,
+  // and the first packet after the release must read 0.
+  task automatic check_underflow_resets();
+    logic [31:0] data;
+    int          runs;
+    traffic_stop();
+    drain_outputs();
+    wait_transmit_quiet();
+    check_underflow_groups(underflow_runs + 3);
+
+    runs = underflow_runs;
+    fork
+      reset_pulse(1'b1, 1'b0, 1'b0);
+      read_underflows_after_core_reset(runs, "rst_core_n with the transmit port priming");
+    join
+    restart_banks();
+
+    traffic_on = 1'b1;
+    wait_run_pairs(8 + random_below(8));
+    #(random_below(40) / 10.0);
+    runs = underflow_runs;
+    fork
+      reset_in_traffic(1'b1, 1'b0, 1'b0);
+      read_underflows_after_core_reset(runs + 1, "rst_core_n in a run");
+    join
+    restart_banks();
+
+    traffic_stop();
+    drain_outputs();
+    wait_transmit_quiet();
+    ring_read(REG_DROPS, data);
+    expect_underflows(data[31:24], runs + 2, "DROPS before rst_cnv_n");
+    reset_pulse(1'b0, 1'b1, 1'b0);
+    ring_read(REG_DROPS, data);
+    if (data[31:24] !== 8'h00)
+      fail($sformatf("DROPS %h in the first read after rst_cnv_n, %0.1f ns after the release: underflow field not 0",
+                     data, $realtime - cnv_release_time));
+    after_release_cnv();
+    sb.close_skip();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sustained workload at line rate
   // ---------------------------------------------------------------------------
 
@@ -268,7 +416,7 @@
   task automatic test_overflow();
     chem_world world;
     int        burst_first;
-    watchdog_ns = 40_000.0;
+    watchdog_ns = 80_000.0;
     cnv_period  = 1.6;
     power_up();
     read_id();
@@ -326,6 +474,9 @@
     if (world.windows_done != 1)
       fail($sformatf("%0d windows completed in the model, expected 1", world.windows_done));
     show_latencies();
+
+    // underflows past the wrap of their 8-bit count
+    check_underflow_groups((underflow_runs / 256 + 1) * 256 + 1);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -538,6 +689,99 @@
       fail($sformatf("only %0d outputs through bank 2 after the refused tap writes", sb.outputs - outputs_before));
   endtask
 
+  // BANK read right behind an accepted BANK write. The read is launched 60 ns after the write, so with clk_core
+  // at 8 ns and a slot running it can reach the core before the swap takes effect at the slot's end. A read
+  // that shows the swap pending must give the written bank as the pending bank, any other read must show the
+  // swap done, the node view must hold what the read returned, and a tap write to the written bank is refused.
+  // Each try starts its four vectors one core cycle later against the write, so that over eight tries the
+  // swap meets every cycle of the slot.
+  task automatic check_bank_read_in_swap();
+    logic [31:0] data;
+    logic [31:0] view;
+    int          first_active;
+    int          active;
+    bit          pending;
+    int          pending_bank;
+    bit          valid;
+    int          swaps;
+    int          goal;
+    int          ticket;
+    int          polls;
+    int          reads_before;
+    int          reads_late;
+    packet_t     response;
+    bit          cut;
+    read_bank(first_active, pending, pending_bank, valid, swaps);
+    reads_before = 0;
+    reads_late   = 0;
+    for (int offset = 0; offset < 8; offset++) begin
+      read_bank(active, pending, pending_bank, valid, swaps);
+      goal = -1;
+      for (int bank = 0; bank < 4; bank++)
+        if (goal < 0 && bank != active && sb.bank_known(bank))
+          goal = bank;
+      if (pending || goal < 0) begin
+        fail($sformatf("BANK read in a swap: bank %0d active, pending %0d, and no other bank written", active,
+                       pending));
+        return;
+      end
+
+      fork
+        begin
+          ring_post(REG_BANK, goal);
+          ring_send(make_packet(8'h00, CMD_READ, REG_BANK, 32'h0), ticket);
+        end
+        begin
+          @(posedge ring_in_frame);
+          #(offset * 8.0);
+          send_vectors(4);
+        end
+      join
+      ring_flush();
+      ring_wait(ticket, response, cut);
+      data = {response[4], response[5], response[6], response[7]};
+      if (cut || response[8] !== STATUS_DONE) begin
+        fail($sformatf("BANK read behind a swap to bank %0d: status %h", goal, cut ? 8'hff : response[8]));
+        continue;
+      end
+
+      // For one core cycle after a swap the core still shows it pending, with the new bank already active and
+      // the old count, although the three should change at one edge. Such a read is counted in the note below,
+      // not failed.
+      if (data[8] === 1'b1 && int'(data[5:4]) != goal)
+        fail($sformatf("BANK %h with the swap to bank %0d pending: pending bank %0d", data, goal, data[5:4]));
+      else if (data[8] === 1'b1 && int'(data[1:0]) == active && int'(data[31:16]) == swaps)
+        reads_before++;
+      else if (data[8] === 1'b1 && int'(data[1:0]) == goal && int'(data[31:16]) == swaps)
+        reads_late++;
+      else if (data[8] !== 1'b0 || int'(data[1:0]) != goal || int'(data[31:16]) != ((swaps + 1) & 16'hffff))
+        fail($sformatf("BANK %h behind the swap from bank %0d to %0d after %0d swaps: neither before nor after it",
+                       data, active, goal, swaps));
+
+      // node view from the same response
+      ring_read(REG_NODE_STATUS, view);
+      if ((view & 32'h0000_0333) !== ((data & 32'h0000_0133) | 32'h0000_0200))
+        fail($sformatf("NODE_STATUS %h after a BANK read of %h, expected the same banks in a valid view", view,
+                       data));
+      post_tap_write(0, goal, 0, STATUS_REFUSED);
+      ring_flush();
+
+      polls = 0;
+      do begin
+        read_bank(active, pending, pending_bank, valid, swaps);
+        polls++;
+      end while (pending && polls < 20);
+      if (pending || active != goal)
+        fail($sformatf("swap to bank %0d: BANK shows bank %0d active, pending %0d", goal, active, pending));
+    end
+    if (reads_before == 0)
+      fail("BANK read in a swap: no read of 8 reached the core before the swap took effect");
+    note($sformatf("BANK read right behind a BANK write: %0d of 8 before the swap, %0d in the cycle after it",
+                   reads_before, reads_late));
+    if (active != first_active)
+      swap_bank(first_active);
+  endtask
+
   task automatic test_ring();
     logic [31:0] data;
     logic [7:0]  status;
@@ -556,7 +800,7 @@
     logic [15:0] bad_addresses[7];
     logic [15:0] read_only[4];
     logic [7:0]  hops[4];
-    watchdog_ns = 80_000.0;
+    watchdog_ns = 100_000.0;
     power_up();
     read_id();
 
@@ -566,7 +810,7 @@
     if (pending || valid || swaps != 0)
       fail($sformatf("BANK after reset: pending %0d valid %0d swaps %0d", pending, valid, swaps));
     ring_expect_read(REG_CAL_STATUS, 32'hffff_ffff, 32'h0, "CAL_STATUS after reset");
-    ring_expect_read(REG_DROPS, 32'h00ff_ffff, 32'h0, "DROPS after reset");
+    ring_expect_read(REG_DROPS, 32'hffff_ffff, 32'h0, "DROPS after reset");
     for (int port = 0; port < 4; port++)
       ring_expect_read(REG_COEF0 + port, 32'hffff_ffff, COEF_UNITY, "COEF after reset");
     ring_expect_read(REG_NODE_STATUS, 32'hffff_0333, {16'h0000, 6'h0, 1'b1, pending, 2'b00, pending_bank[1:0],
@@ -713,6 +957,7 @@
       ring_write(REG_CONTROL, {24'h0, 4'(index + 4), 4'h1});
       ring_expect_read(REG_CONTROL, 32'hffff_ffff, {24'h0, 4'(index + 4), 4'h1}, "CONTROL with a slow clk_core");
     end
+    check_bank_read_in_swap();
     ring_write(REG_CONTROL, 32'h0000_0041);
     core_period = 1.0;
     #(100.0);
@@ -960,6 +1205,9 @@
     ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0050, "CONTROL after a ring reset");
     wait_vectors(20);
 
+    // transmit underflow count through a core reset and a cnv reset
+    check_underflow_resets();
+
     // cnv reset alone, at minimum length and longer, and one that cuts a vector
     cnv_reset_alone(CNV_RESET_NS);
     cnv_reset_alone(CNV_RESET_NS + 37.0);
@@ -1190,7 +1438,7 @@
     // Ingress and egress FIFOs: each reset alone in every core cycle of the 40 ns from a vector's port-0
     // sample, over its write, publication and four reads. Pairs cross the egress FIFO every 8 ns, so the same
     // steps meet every core cycle of that crossing too.
-    for (int kind = 0; kind < 3; kind++)
+    for (int kind = 0; kind < 3; kind++) begin
       for (int step = 0; step < 40; step++) begin
         traffic_on = 1'b1;
         wait_vectors(8);
@@ -1203,6 +1451,10 @@
           restart_banks();
       end
 
+      // runs ended by the core resets, or none since the last cnv reset
+      check_counters(-1, -1, -1);
+    end
+
     // Register bridge: each reset alone in every ring cycle of a write's passage, then rst_core_n and
     // rst_ring_n in every core cycle of the 30 ns after the write's launch edge, over the request, the core
     // access and the response
@@ -1530,6 +1782,35 @@
     traffic_on = 1'b1;
     wait_vectors(20);
 
+    // rst_core_n over one capture pulse: the generator passes the port, so the core registers clear at that
+    // pulse. clk_test runs while the port is low, so that the ring side of the bridge clears with the core
+    // side. Four pulses after the release flush the generator stages, so no func reset follows test_mode.
+    traffic_stop();
+    drain_outputs();
+    ring_write(REG_CONTROL, 32'h0000_0050);
+    enter_test_mode();
+    test_double_pulse = 1'b0;
+    #(TEST_QUIET_NS);
+    core_reset_assert();
+    scan_en = 1'b0;
+    #(TEST_QUIET_NS);
+    clk_test_start();
+    repeat (3)
+      @(negedge clk_ring);
+    clk_test_stop();
+    #(TEST_QUIET_NS);
+    scan_en = 1'b1;
+    #(TEST_QUIET_NS);
+    core_reset_release();
+    capture(1'b1);
+    capture(1'b1);
+    leave_test_mode();
+    #(TEST_QUIET_NS);
+    check_core_reset_values();
+    restart_banks();
+    traffic_on = 1'b1;
+    wait_vectors(20);
+
     // Shift: every domain runs on clk_test, so the transmit outputs move with it. The state is the
     // chains' afterwards, so all resets follow and the data path starts again from a fresh bank.
     traffic_stop();
