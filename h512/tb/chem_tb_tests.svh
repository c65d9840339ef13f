// =============================================================================
// chem_tb_tests.svh
// Test sequences of the chem testbench
// =============================================================================

  // ---------------------------------------------------------------------------
  // Shared settings
  // ---------------------------------------------------------------------------

  // Port amplitudes of the pilot signal and the references they are corrected to
  logic [31:0] pilot_amplitude[4] = '{32'h01f4_012c, 32'h02bc_ff38, 32'hfe70_0258, 32'h00fa_00fa};
  logic [31:0] pilot_reference[4] = '{32'h1f40_12c0, 32'h2328_fa24, 32'he890_2328, 32'h1770_1770};

  localparam logic [31:0] COEF_MINUS_ONE = 32'hf000_0000;

  task automatic wait_vectors(int count);
    #(count * 4 * cnv_period);
  endtask

  // Taps that show the corrected samples: probe 0 gives y0 + y1 and probe 1 gives y2 + y3
  task automatic write_bank_exposing(int bank);
    logic [79:0] ports01;
    logic [79:0] ports23;
    ports01 = {40'h0, 10'd256, 10'd0, 10'd256, 10'd0};
    ports23 = {10'd256, 10'd0, 10'd256, 10'd0, 40'h0};
    for (int tap = 0; tap < sb.ntaps; tap++) begin
      post_tap(0, bank, tap, tap_word(tap < 2 ? ports01 : 80'h0, tap < 2 ? 0 : 10 * tap, 1'b0, 2'h0));
      post_tap(1, bank, tap, tap_word(tap < 2 ? ports23 : 80'h0, tap < 2 ? 0 : 10 * tap + 1, 1'b1, 2'h0));
    end
    ring_flush();
  endtask

  // Every tap at delay 0 with the largest coefficients: probe 0 gives -7 times the port sum of I and Q,
  // probe 1 about 7 times, so a sweep of the port sum crosses both ends of the 16-bit output range
  task automatic write_bank_saturating(int bank);
    for (int tap = 0; tap < sb.ntaps; tap++) begin
      post_tap(0, bank, tap, tap_word({4{10'h200, 10'h000}}, 0, 1'b0, 2'h0));
      post_tap(1, bank, tap, tap_word({4{10'h1ff, 10'h000}}, 0, 1'b1, 2'h0));
    end
    ring_flush();
  endtask

  // I of the four ports adds up to sum, Q to -sum
  function automatic logic [95:0] sweep_vector(int sum);
    logic [95:0] raw;
    int share;
    share = sum / 4;
    for (int port = 0; port < 4; port++)
      raw[24*port +: 24] = pair12(port == 0 ? sum - 3 * share : share, port == 0 ? 3 * share - sum : -share);
    return raw;
  endfunction

  task automatic show_latencies();
    string text;
    text = "";
    foreach (latency_seen[latency])
      text = {text, $sformatf(" %0d", latency)};
    note($sformatf("close-to-swap latencies seen in the log:%s cycles", text));
  endtask

  // ---------------------------------------------------------------------------
  // Accumulator restart at every slot
  // ---------------------------------------------------------------------------

  // Port 0 at (200,100) through a coefficient of 256 (0.5), so that every live tap adds (100,50) to its probe
  localparam logic [79:0] COEFS_HALF = {60'h0, 10'd256, 10'd0};

  // Taps 0 and 1 of both engines carry COEFS_HALF at delay 0, tap 0 on probe 0 and tap 1 on tap1_probe. The
  // other taps have zero coefficients on probe 0.
  task automatic write_bank_two_taps(int bank, bit tap1_probe);
    stage_tap(tap_word(COEFS_HALF, 0, 1'b0, 2'h0));
    post_tap_write(0, bank, 0);
    post_tap_write(1, bank, 0);
    if (tap1_probe)
      stage_tap(tap_word(COEFS_HALF, 0, 1'b1, 2'h0));
    post_tap_write(0, bank, 1);
    post_tap_write(1, bank, 1);
    stage_tap(tap_word(80'h0, 0, 1'b0, 2'h0));
    for (int engine = 0; engine < 2; engine++)
      for (int tap = 2; tap < sb.ntaps; tap++)
        post_tap_write(engine, bank, tap);
    ring_flush();
  endtask

  // The first tap of a slot loads its probe's accumulator and clears the other one. With a constant input
  // the split bank must then give the same pair in every slot, and the bank with every tap on probe 0 must
  // give probe 1 zero from its first slot on, never the last sum of the split bank. The split bank is
  // swapped in with no traffic, so it is taken by the first steady vector. COEF0 must be 1.0.
  task automatic check_accumulator_restart(int split_bank, int single_bank);
    logic [95:0] steady;
    logic [31:0] split_pair;
    logic [31:0] single_pair;
    chem_world   world;
    int          sent;
    int          last;
    int          first_single;
    int          wrong_split;
    int          wrong_single;
    bit          done;

    steady      = {pair12(-1500, 900), pair12(777, -2048), pair12(2047, -3), pair12(200, 100)};
    split_pair  = pair16(200, 100);
    single_pair = pair16(400, 200);

    swap_bank(split_bank);
    tx_log_probe0.delete();
    tx_log_probe1.delete();
    tx_log_on = 1'b1;
    sent      = 0;
    done      = 1'b0;
    fork
      while (!done) begin
        send_vector(steady, 1'b0);
        sent++;
      end
      begin
        write_bank_two_taps(single_bank, 1'b0);
        swap_bank(single_bank);
        wait_vectors(32);
        done = 1'b1;
      end
    join
    drain_outputs();
    tx_log_on = 1'b0;

    // probe 0 tells the banks apart, and each output must be one slot's sum of its bank
    last = tx_log_probe0.size() - 1;
    first_single = 0;
    while (first_single <= last && tx_log_probe0[first_single] === split_pair)
      first_single++;
    wrong_split  = 0;
    wrong_single = 0;
    for (int index = 0; index <= last; index++)
      if (index < first_single && tx_log_probe1[index] !== split_pair) begin
        if (wrong_split < 3)
          fail($sformatf("accumulator restart, steady vector %0d, split bank: probe 1 %s, one slot gives %s", index,
                         complex16(tx_log_probe1[index]), complex16(split_pair)));
        wrong_split++;
      end else if (index >= first_single && (tx_log_probe0[index] !== single_pair || tx_log_probe1[index] !== 32'h0)) begin
        if (wrong_single < 3)
          fail($sformatf("accumulator restart, steady vector %0d, all taps on probe 0: seen %s %s, one slot gives %s %s",
                         index, complex16(tx_log_probe0[index]), complex16(tx_log_probe1[index]),
                         complex16(single_pair), complex16(32'h0)));
        wrong_single++;
      end
    if (first_single > 0 && first_single <= last)
      note($sformatf("accumulator restart: %0d split-bank pairs, probe 1 %s to %s, then %0d with probe 1 %s to %s",
                     first_single, complex16(tx_log_probe1[0]), complex16(tx_log_probe1[first_single - 1]),
                     last + 1 - first_single, complex16(tx_log_probe1[first_single]), complex16(tx_log_probe1[last])));
    if (wrong_split + wrong_single > 0)
      fail($sformatf("accumulator restart: %0d of %0d split-bank pairs and %0d of %0d later pairs wrong", wrong_split,
                     first_single, wrong_single, last + 1 - first_single));
    if (last + 1 != sent)
      fail($sformatf("accumulator restart: %0d output pairs for %0d steady vectors", last + 1, sent));
    if (first_single < 100 || last + 1 - first_single < 24)
      fail($sformatf("accumulator restart: %0d split-bank pairs and %0d after the swap, expected at least 100 and 24",
                     first_single, last + 1 - first_single));
    world = sb.settled();
    if (sb.mismatches == 0 && world.bank != single_bank)
      fail($sformatf("accumulator restart: the model ends on bank %0d, not %0d", world.bank, single_bank));
  endtask

  // ---------------------------------------------------------------------------
  // Priming of the transmit port
  // ---------------------------------------------------------------------------

  // After an underflow the port primes again. Lone vectors far apart leave PRIME_PAIRS - 1 pairs waiting, and
  // the next one sends all of them on consecutive frames.
  task automatic check_priming();
    int outputs_before;
    int expected;
    traffic_stop();
    drain_outputs();
    #(300.0);
    outputs_before = sb.outputs;
    for (int pair = 1; pair <= PRIME_PAIRS; pair++) begin
      send_vector(random_vector(), 1'b0);
      rx_drain();
      #(400.0);
      expected = pair < PRIME_PAIRS ? 0 : PRIME_PAIRS;
      if (sb.outputs - outputs_before != expected)
        fail($sformatf("priming: %0d pairs out after %0d lone vectors, expected %0d", sb.outputs - outputs_before,
                       pair, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transmit underflows
  // ---------------------------------------------------------------------------

  // Input drained, every vector out and the last run ended at the pins
  task automatic wait_transmit_quiet();
    realtime start;
    rx_drain();
    start = $realtime;
    while ((!sb.drained() || underflow_last >= 0) && $realtime - start < 1000.0)
      @(negedge clk_cnv);
    if (!sb.drained() || underflow_last >= 0)
      fail("the transmit port still sends 1 us after the input stopped");
  endtask

  // A run in progress with at least this many pairs sent
  task automatic wait_run_pairs(int pairs);
    realtime start;
    start = $realtime;
    while (!(underflow_last >= 0 && underflow_pairs >= pairs) && $realtime - start < 2000.0)
      @(negedge clk_cnv);
    if (!(underflow_last >= 0 && underflow_pairs >= pairs))
      fail($sformatf("no run of %0d pairs at the transmit port within 2 us of traffic", pairs));
  endtask

  // The stimulus sets the runs, and both the pins and DROPS must show exactly that many
  task automatic expect_underflows(logic [7:0] value, int runs, string where);
    if (underflow_runs != runs || underflow_spare != 0)
      fail($sformatf("%s: the transmit port showed %0d runs ended, the stimulus gives %0d", where, underflow_runs,
                     runs));
    else
      check_underflows(value, runs, where);
  endtask

  // Groups of three to five vectors, each followed by 6 to 8 idle frames. The gap keeps the next group's first
  // pair out of the FIFO until after the check that follows the last pair of the group, so each group leaves
  // as one run of its own pairs, and the run ends in an underflow. DROPS is read with the input paused after
  // the first three groups, at every count ending in 15, on both sides of the wrap and at the end.
  task automatic check_underflow_groups(int last_runs);
    logic [31:0] data;
    int          first;
    int          sizes[$];
    int          wrong;
    wait_transmit_quiet();
    first = underflow_runs;
    underflow_log.delete();
    underflow_log_on = 1'b1;
    for (int runs = first + 1; runs <= last_runs; runs++) begin
      sizes.push_back(3 + random_below(3));
      send_vectors(sizes[sizes.size() - 1]);
      send_idle(4 * (6 + random_below(3)));
      if (runs - first <= 3 || runs % 16 == 15 || runs % 256 <= 1 || runs == last_runs) begin
        wait_transmit_quiet();
        ring_read(REG_DROPS, data);
        expect_underflows(data[31:24], runs, $sformatf("DROPS after %0d groups of vectors", runs));
      end
    end
    underflow_log_on = 1'b0;

    wrong = 0;
    foreach (sizes[index])
      if (index >= underflow_log.size() || underflow_log[index] != sizes[index]) begin
        if (wrong < 3)
          fail($sformatf("group %0d of %0d vectors left as a run of %0d pairs", index, sizes[index],
                         index < underflow_log.size() ? underflow_log[index] : 0));
        wrong++;
      end
    if (underflow_log.size() != sizes.size())
      fail($sformatf("%0d groups of vectors left as %0d runs", sizes.size(), underflow_log.size()));
    note($sformatf("transmit underflows: %0d groups of vectors, count %0d, DROPS reads %0d", sizes.size(),
                   underflow_runs, data[31:24]));
  endtask

  // Two DROPS reads back to back from the first ring cycle after rst_core_n rises, the second launched after
  // the ring side of the bridge must be ready. A read may be answered 03 only if it was launched before that
  // time, and every read served must show the count.
  task automatic read_underflows_after_core_reset(int runs, string where);
    int      tickets[2];
    realtime launches[2];
    packet_t response;
    bit      cut;
    int      served;
    @(posedge rst_core_n);
    @(negedge clk_ring);
    foreach (tickets[index]) begin
      launches[index] = $realtime + ring_period / 2.0 + READ_LAUNCH_CYCLES * ring_period;
      ring_send(make_packet(8'h00, CMD_READ, REG_DROPS, 32'h0), tickets[index]);
    end
    served = 0;
    foreach (tickets[index]) begin
      ring_wait(tickets[index], response, cut);
      if (!cut && response[8] === STATUS_DONE) begin
        expect_underflows(response[4], runs, $sformatf("%s, read launched %0.1f ns after the rise", where,
                                                       launches[index] - core_rise_time));
        served++;
      end else if (cut || response[8] !== STATUS_RESET || launches[index] >= bridge_ready_time()) begin
        fail($sformatf("%s: DROPS read launched %0.1f ns after the rise answered %h", where,
                       launches[index] - core_rise_time, cut ? 8'hff : response[8]));
      end
    end
    if (served == 0)
      fail($sformatf("%s: no DROPS read served after the reset", where));
    note($sformatf("%s: %0d of 2 DROPS reads from %0.1f ns after the rise served, the ring side ready by %0.1f ns",
                   where, served, launches[0] - core_rise_time, bridge_ready_time() - core_rise_time));
  endtask

  // rst_core_n alone keeps the count: once with the port priming and no pair on the way, and once in the
  // middle of a run, which the reset ends, so that one more underflow is counted. rst_cnv_n alone clears it,
  // and the first packet after the release must read 0.
  task automatic check_underflow_resets();
    logic [31:0] data;
    int          runs;
    traffic_stop();
    drain_outputs();
    wait_transmit_quiet();
    check_underflow_groups(underflow_runs + 3);

    runs = underflow_runs;
    fork
      reset_pulse(1'b1, 1'b0, 1'b0);
      read_underflows_after_core_reset(runs, "rst_core_n with the transmit port priming");
    join
    restart_banks();

    traffic_on = 1'b1;
    wait_run_pairs(8 + random_below(8));
    #(random_below(40) / 10.0);
    runs = underflow_runs;
    fork
      reset_in_traffic(1'b1, 1'b0, 1'b0);
      read_underflows_after_core_reset(runs + 1, "rst_core_n in a run");
    join
    restart_banks();

    traffic_stop();
    drain_outputs();
    wait_transmit_quiet();
    ring_read(REG_DROPS, data);
    expect_underflows(data[31:24], runs + 2, "DROPS before rst_cnv_n");
    reset_pulse(1'b0, 1'b1, 1'b0);
    ring_read(REG_DROPS, data);
    if (data[31:24] !== 8'h00)
      fail($sformatf("DROPS %h in the first read after rst_cnv_n, %0.1f ns after the release: underflow field not 0",
                     data, $realtime - cnv_release_time));
    after_release_cnv();
    sb.close_skip();
  endtask

  // ---------------------------------------------------------------------------
  // History halves
  // ---------------------------------------------------------------------------

  // Patterns of the halves that the taps of one engine read in one slot
  localparam int HALVES_ONE         = 0;
  localparam int HALVES_SPLIT       = 1;
  localparam int HALVES_ALTERNATING = 2;

  function automatic string halves_name(int pattern);
    return pattern == HALVES_ONE ? "in one half" : (pattern == HALVES_SPLIT ? "split" : "alternating");
  endfunction

  // Bit 8 of the history address that a tap of this delay reads in the slot of write pointer pointer
  function automatic int tap_half(int pointer, int delay);
    return ((pointer - delay + HISTORY_DEPTH) % HISTORY_DEPTH) / (HISTORY_DEPTH / 2);
  endfunction

  function automatic int slot_halves(int engine, int bank, int pointer, output int first_half);
    int changes;
    int half;
    int last;
    changes = 0;
    for (int tap = 0; tap < sb.ntaps; tap++) begin
      half = tap_half(pointer, tap_delay(sb.tap_mem[engine][bank][tap]));
      if (tap == 0)
        first_half = half;
      else if (half != last)
        changes++;
      last = half;
    end
    if (changes == 0)
      return HALVES_ONE;
    return changes == sb.ntaps - 1 ? HALVES_ALTERNATING : HALVES_SPLIT;
  endfunction

  // Write pointer of the next slot, from the vectors written since the core reset. Every hypothesis must agree.
  function automatic int next_pointer();
    foreach (sb.worlds[index])
      if (sb.worlds[index].processed != sb.worlds[0].processed)
        fail($sformatf("hypotheses differ in the vectors written since the core reset: %0d and %0d",
                       sb.worlds[0].processed, sb.worlds[index].processed));
    return sb.worlds[0].processed % HISTORY_DEPTH;
  endfunction

  // After MOST_REPORTS mismatches the scoreboard only counts outputs, so a check that rests on it cannot judge
  function automatic bit outputs_judged(string what);
    if (sb.mismatches < MOST_REPORTS)
      return 1'b1;
    fail($sformatf("%s cannot be judged: the scoreboard stopped checking outputs after %0d mismatches", what,
                   MOST_REPORTS));
    return 1'b0;
  endfunction

  // count vectors from a drained block, every output pair logged
  task automatic send_logged(int count, string where);
    tx_log_probe0.delete();
    tx_log_probe1.delete();
    tx_log_on = 1'b1;
    send_vectors(count);
    drain_outputs();
    tx_log_on = 1'b0;
    if (tx_log_probe0.size() < count)
      fail($sformatf("%s: %0d output pairs for %0d vectors", where, tx_log_probe0.size(), count));
  endtask

  // A bank of 1 to 3 that is neither active nor pending, nor the one given
  function automatic int free_bank(int taken = -1);
    for (int bank = 1; bank < 4; bank++)
      if (bank != sb.worlds[0].bank && bank != sb.worlds[0].bank_next && bank != taken)
        return bank;
    return -1;
  endfunction

  // Three banks, each through every write pointer: all taps of a slot in one half, then split over both, then
  // alternating from tap to tap. Each pattern must show with either half first in both engines, and the
  // scoreboard checks every output.
  task automatic check_history_halves();
    int delays[3][2][7];
    int seen[2][3][2];
    int bank;
    int pointer;
    int first_half;
    int mismatches;
    int count;
    delays = '{'{'{0, 1, 2, 3, 4, 5, 6}, '{10, 11, 12, 13, 14, 15, 16}},
               '{'{0, 1, 256, 257, 258, 259, 260}, '{5, 6, 261, 262, 263, 264, 265}},
               '{'{0, 256, 1, 257, 2, 258, 3}, '{300, 44, 301, 45, 302, 46, 303}}};
    count = HISTORY_DEPTH + 8;
    traffic_stop();
    drain_outputs();
    if (!outputs_judged("history halves"))
      return;
    for (int pattern = 0; pattern < 3; pattern++) begin
      bank = free_bank();
      for (int engine = 0; engine < 2; engine++)
        for (int tap = 0; tap < sb.ntaps; tap++)
          post_tap(engine, bank, tap, tap_word(random_coefs(), delays[pattern][engine][tap], random_bit(),
                                               random_bits2()));
      ring_flush();
      swap_bank(bank);
      drain_outputs();

      pointer    = next_pointer();
      mismatches = sb.mismatches;
      foreach (seen[engine, kind, half])
        seen[engine][kind][half] = 0;
      send_logged(count, $sformatf("taps %s", halves_name(pattern)));
      for (int vec = 0; vec < count; vec++)
        for (int engine = 0; engine < 2; engine++)
          seen[engine][slot_halves(engine, bank, (pointer + vec) % HISTORY_DEPTH, first_half)][first_half]++;
      for (int engine = 0; engine < 2; engine++)
        for (int half = 0; half < 2; half++)
          if (seen[engine][pattern][half] < 200)
            fail($sformatf("engine %0d: %0d slots with its taps %s and the %s half first, expected 200 or more",
                           engine, seen[engine][pattern][half], halves_name(pattern), half == 0 ? "low" : "high"));
      if (sb.mismatches != mismatches)
        fail($sformatf("%0d outputs wrong with the taps %s", sb.mismatches - mismatches, halves_name(pattern)));
      note($sformatf("history halves: taps %s from write pointer %0d, engine 0 %0d and %0d slots, engine 1 %0d and %0d",
                     halves_name(pattern), pointer, seen[0][pattern][0], seen[0][pattern][1], seen[1][pattern][0],
                     seen[1][pattern][1]));
    end
  endtask

  // Two banks of taps at delays 0 to ntaps - 1 in both engines, so that a slot whose write pointer lies in
  // 256 to 254 + ntaps reads addresses 255 and 256. The first bank puts every tap on probe 0 and the second on
  // probe 1, so each pair shows the bank of its slot. The BANK write is timed so that the last slot of the old
  // bank and the first of the new one both read across the halves' edge, and each try learns the ring's latency
  // for the next.
  localparam int EDGE_TRIES = 4;

  task automatic check_swap_at_halves_edge();
    int banks[2];
    int pointer;
    int target;
    int ahead;
    int advance;
    int first_new;
    int last_old;
    int wrong;
    int index;
    int mismatches;
    bit landed;
    bit from_probe0;
    advance = 10;
    landed  = 1'b0;
    traffic_stop();
    drain_outputs();
    if (!outputs_judged("bank swap at the halves' edge"))
      return;
    banks[0] = free_bank();
    banks[1] = free_bank(banks[0]);
    for (int side = 0; side < 2; side++)
      for (int engine = 0; engine < 2; engine++)
        for (int tap = 0; tap < sb.ntaps; tap++)
          post_tap(engine, banks[side], tap, tap_word(random_coefs(), tap, side == 1, random_bits2()));
    ring_flush();
    swap_bank(banks[0]);
    drain_outputs();

    target = HISTORY_DEPTH / 2 + (sb.ntaps - 2) / 2;
    for (int attempt = 0; attempt < EDGE_TRIES && !landed; attempt++) begin
      pointer     = next_pointer();
      ahead       = (target - pointer + 2 * HISTORY_DEPTH) % HISTORY_DEPTH;
      if (ahead < 40)
        ahead += HISTORY_DEPTH;
      mismatches  = sb.mismatches;
      from_probe0 = attempt % 2 == 0;
      index       = sb.sent_x.size();
      tx_log_probe0.delete();
      tx_log_probe1.delete();
      tx_log_on = 1'b1;
      fork
        send_vectors(ahead + 30);
        begin
          while (sb.sent_x.size() < index + ahead - advance)
            @(negedge clk_cnv);
          ring_write(REG_BANK, banks[from_probe0 ? 1 : 0]);
        end
      join
      drain_outputs();
      tx_log_on = 1'b0;

      // pairs of the old bank, then of the new one
      first_new = -1;
      wrong     = 0;
      for (int vec = 0; vec < tx_log_probe0.size(); vec++) begin
        bit on_old;
        bit on_new;
        on_old = tx_log_probe1[vec] === 32'h0 && tx_log_probe0[vec] !== 32'h0;
        on_new = tx_log_probe0[vec] === 32'h0 && tx_log_probe1[vec] !== 32'h0;
        if (!from_probe0) begin
          bit swapped;
          swapped = on_old;
          on_old  = on_new;
          on_new  = swapped;
        end
        if (first_new < 0 && on_new)
          first_new = vec;
        if (first_new < 0 ? !on_old : !on_new)
          wrong++;
      end
      if (wrong > 0 || first_new <= 0 || sb.mismatches != mismatches) begin
        fail($sformatf("bank swap at the halves' edge: %0d pairs of neither bank in turn, first pair of the new bank %0d, %0d outputs wrong",
                       wrong, first_new, sb.mismatches - mismatches));
        return;
      end
      last_old = (pointer + first_new - 1) % HISTORY_DEPTH;
      note($sformatf("bank swap at the halves' edge, try %0d: write sent %0d vectors ahead, last slot of the old bank at write pointer %0d, aimed at %0d",
                     attempt, advance, last_old, target));
      landed = last_old >= HISTORY_DEPTH / 2 && last_old <= HISTORY_DEPTH / 2 + sb.ntaps - 2;
      advance += last_old - target;
    end
    if (!landed)
      fail($sformatf("bank swap at the halves' edge: no swap in %0d tries landed between two slots that read addresses 255 and 256",
                     EDGE_TRIES));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload at line rate
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    chem_world world;
    watchdog_ns = 120_000.0;
    power_up();
    read_id();
    cadence_on = 1'b1;

    // taps while traffic runs, so the zero outputs before the first swap are checked too
    traffic_on = 1'b1;
    write_bank_random(1);
    swap_bank(1);
    write_pilot(pilot_reference);
    ring_write(REG_CONTROL, 32'h0000_0041);

    // one pilot window and its update, then traffic through the new coefficients. The window has no noise,
    // so port 0's corrected correlation equals its reference exactly and its update must be zero.
    traffic_stop();
    send_window(WINDOW_LENGTH, pilot_amplitude, 0);
    traffic_on = 1'b1;
    wait_vectors(40);
    check_calibration();
    check_log(1);
    ring_expect_read(REG_COEF0, 32'hffff_ffff, COEF_UNITY, "COEF0 after a window that meets its reference");

    // the split bank is written while traffic runs through the new coefficients (about 250 vectors)
    write_bank_two_taps(2, 1'b1);
    traffic_stop();
    drain_outputs();
    check_accumulator_restart(2, 3);
    check_priming();

    // the history halves, and a swap at their edge
    check_history_halves();
    check_swap_at_halves_edge();

    world = sb.settled();
    if (world.windows_done != 1)
      fail($sformatf("%0d windows completed in the model, expected 1", world.windows_done));
    check_counters(0, 0, 0);
    show_latencies();
  endtask

  // ---------------------------------------------------------------------------
  // Capacity: one vector per 8 core cycles
  // ---------------------------------------------------------------------------

  task automatic test_capacity();
    real cycles_per_vector;
    watchdog_ns = 40_000.0;
    cnv_period  = 2.000;
    power_up();
    read_id();
    cadence_on = 1'b1;
    write_bank_random(1);
    swap_bank(1);

    send_vectors(800);
    drain_outputs();
    if (sb.outputs != 800)
      fail($sformatf("%0d output pairs for 800 vectors", sb.outputs));
    cycles_per_vector = (sb.last_output_time - sb.first_output_time) / core_period / (sb.outputs - 1);
    $display("FIGURE cycles_per_vector %0.3f", cycles_per_vector);
    if (cycles_per_vector > 8.0005)
      fail($sformatf("%0.4f core cycles per vector", cycles_per_vector));

    // outputs swept across both saturation limits, one step of the port sum at a time, with both signs so
    // that every probe and component meets both limits
    write_bank_saturating(2);
    swap_bank(2);
    for (int sum = 4520; sum < 4720; sum++) begin
      send_vector(sweep_vector(sum), 1'b0);
      send_vector(sweep_vector(-sum), 1'b0);
    end
    drain_outputs();
    check_counters(0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Overflow: input faster than the core, and broken tag order
  // ---------------------------------------------------------------------------

  task automatic test_overflow();
    chem_world world;
    int        burst_first;
    watchdog_ns = 80_000.0;
    cnv_period  = 1.6;
    power_up();
    read_id();
    write_bank_random(2);
    swap_bank(2);
    write_pilot(pilot_reference);
    ring_write(REG_CONTROL, 32'h0000_0031);

    // tag order while the FIFO is empty: a stray sample with no vector open is only discarded, a partial
    // vector cut by port 3 or by a new port 0 counts one tag error, and a new port 0 starts its vector
    send_vector(random_vector(), 1'b0, 12);
    send_stray(2'd2, 1'b0);
    send_idle(12);
    send_vector(random_vector(), 1'b0, 12);
    send_partial(2);
    send_stray(2'd3, 1'b0);
    send_idle(12);
    send_vector(random_vector(), 1'b0, 3);
    send_partial(3);
    send_vector(random_vector(), 1'b0, 12);
    send_partial(1);
    send_vector(random_vector(), 1'b0, 12);

    // 256 more, each a port-0 sample cut by the next, so that the 8-bit count wraps
    repeat (256)
      send_partial(1);
    send_vector(random_vector(), 1'b0, 12);
    drain_outputs();

    // saturated input, with a window whose vectors are partly dropped
    burst_first = sb.sent_x.size();
    sb.open_skip(SKIP_DROP);
    send_vectors(100);
    send_window(680, pilot_amplitude, 15);
    send_vectors(60);
    rx_drain();
    sb.close_skip();
    drain_outputs();

    world = sb.settled();
    note($sformatf("overflow: %0d of %0d vectors dropped", world.drops, sb.sent_x.size()));
    // From an idle block, the rules for the FIFO (four vectors), the correction start (fewer than two vectors
    // queued or in correction), the slots (8 cycles) and the crossings (3 or 4 edges) put the first drop of a
    // back-to-back burst at 1.6 ns on vector 13, 14 or 15 of the burst. One more vector held in the core
    // would move it to 18 or later.
    note($sformatf("overflow: first drop at burst vector %0d", world.first_drop - burst_first));
    if (world.first_drop - burst_first < 11 || world.first_drop - burst_first > 16)
      fail($sformatf("first drop at vector %0d of a burst from an idle block, expected 13 to 15",
                     world.first_drop - burst_first));
    if (world.drops == 0)
      fail("no vector was dropped with the input faster than the core");
    check_counters(world.drops, tag_errors_sent, 0);
    check_calibration();
    check_log(1);
    if (world.windows_done != 1)
      fail($sformatf("%0d windows completed in the model, expected 1", world.windows_done));
    show_latencies();

    // underflows past the wrap of their 8-bit count
    check_underflow_groups((underflow_runs / 256 + 1) * 256 + 1);
  endtask

  // ---------------------------------------------------------------------------
  // Calibration: convergence from 180 degrees, closes at every phase
  // ---------------------------------------------------------------------------

  // rst_cnv_n alone from 200 vectors into window A until 100 vectors into window B. The stop of the ingress
  // link aborts A and counts it, and B, whose opening the core never saw, must not open a window or join A.
  // A full window C then updates as usual.
  task automatic check_cnv_reset_in_window(int updates_before);
    logic [15:0] addresses[$];
    logic [31:0] values_before[$];
    logic [31:0] values_after[$];
    int          first;
    int          ignored_from;

    addresses = '{REG_CAL_STATUS, REG_COEF0, REG_COEF0 + 1, REG_COEF0 + 2, REG_COEF0 + 3};
    traffic_on = 1'b1;
    wait_vectors(20);
    ring_read_batch(addresses, values_before);
    traffic_stop();
    first = sb.sent_x.size();
    fork
      begin
        send_window(WINDOW_LENGTH, pilot_amplitude, 7);
        send_vectors(6);
        send_window(WINDOW_LENGTH, pilot_amplitude, 7);
      end
      begin
        while (sb.sent_x.size() < first + 200)
          @(negedge clk_cnv);
        #(cnv_period / 4.0);
        note($sformatf("rst_cnv_n asserted %0d vectors into a pilot window", sb.sent_x.size() - first));
        cnv_reset_assert();
        ignored_from = sb.sent_x.size() + 4;
        while (sb.sent_x.size() < first + WINDOW_LENGTH + 6 + 100)
          @(negedge clk_cnv);
        #(cnv_period / 4.0);
        rx_hold = 1'b1;
        sb.ignore_range(ignored_from, sb.sent_x.size() - 2);
        cnv_reset_release();
        note($sformatf("rst_cnv_n released %0d vectors into the next window",
                       sb.sent_x.size() - first - WINDOW_LENGTH - 6));
        after_release_cnv();
        rx_abandon_partial();
        sb.close_skip();
        rx_hold = 1'b0;
      end
    join
    traffic_on = 1'b1;
    wait_vectors(30);
    ring_read_batch(addresses, values_after);
    if (values_after[0][15:0] !== values_before[0][15:0]
        || values_after[0][31:16] !== values_before[0][31:16] + 16'd1)
      fail($sformatf("rst_cnv_n inside a window: CAL_STATUS %0d completed %0d aborted, before it %0d and %0d",
                     values_after[0][15:0], values_after[0][31:16], values_before[0][15:0], values_before[0][31:16]));
    for (int port = 0; port < 4; port++)
      if (values_after[port + 1] !== values_before[port + 1])
        fail($sformatf("rst_cnv_n inside a window: COEF%0d %s, before it %s", port, complex16(values_after[port + 1]),
                       complex16(values_before[port + 1])));
    check_calibration();

    traffic_stop();
    send_window(WINDOW_LENGTH, pilot_amplitude, 7);
    traffic_on = 1'b1;
    wait_vectors(30);
    check_calibration();
    check_log(updates_before + 1);
    traffic_stop();
    drain_outputs();
    check_counters(0, 0, -1);
  endtask

  // rst_core_n at minimum length 200 vectors into a window, with the input idle from then until the next window.
  // The reset drops the window and clears CAL_STATUS, and after it the previous flag counts as 0, so once
  // cal_enable is written again the next flagged vector opens a window although no vector with flag 0 came
  // between. That window updates as after power-up, and its log starts again at word 20 with count 1.
  task automatic check_core_reset_in_window();
    traffic_stop();
    send_window(200, pilot_amplitude, 7);
    rx_drain();
    note($sformatf("rst_core_n asserted 200 vectors into a pilot window, vector %0d", sb.sent_x.size()));
    reset_pulse(1'b1, 1'b0, 1'b0);
    check_core_reset_values();
    restart_banks();
    ring_write(REG_CONTROL, 32'h0000_0031);
    send_window(WINDOW_LENGTH, pilot_amplitude, 7);
    send_vectors(4);
    traffic_on = 1'b1;
    wait_vectors(30);
    check_calibration();
    check_log(1);
    traffic_stop();
    drain_outputs();
  endtask

  task automatic test_calibration();
    chem_world world;
    longint    error_i;
    longint    error_q;
    watchdog_ns = 150_000.0;
    power_up();
    read_id();
    traffic_on = 1'b1;
    write_bank_exposing(1);
    swap_bank(1);
    write_pilot(pilot_reference);

    // port 0 starts 180 degrees off, the others elsewhere
    ring_write(REG_COEF0, COEF_MINUS_ONE);
    ring_write(REG_COEF0 + 1, 32'h0c00_fc00);
    ring_write(REG_COEF0 + 3, 32'h1800_0400);
    ring_write(REG_CONTROL, 32'h0000_0031);
    wait_vectors(20);

    // twelve windows, the last vector and the one after the close each held back by a few cnv cycles, so
    // that the swap meets port_correct at each point of its four reads
    for (int window = 0; window < 12; window++) begin
      traffic_stop();
      send_window(WINDOW_LENGTH, pilot_amplitude, 7, window / 4);
      send_idle(window % 4);
      send_vectors(4);
      traffic_on = 1'b1;
      wait_vectors(30);
      check_calibration();
      check_log(window + 1);
      world = sb.settled();
      note($sformatf("window %0d, swap %0d cycles and %0d vectors after the close: COEF0 %s COEF1 %s COEF2 %s COEF3 %s",
                     window, latency_last, world.swap_vec[$] - world.close_vec[$], complex16(world.coef[31:0]),
                     complex16(world.coef[63:32]), complex16(world.coef[95:64]), complex16(world.coef[127:96])));
    end

    // a window cut short, then one that runs past 512 vectors
    traffic_stop();
    send_window(300, pilot_amplitude, 7);
    traffic_on = 1'b1;
    wait_vectors(20);
    traffic_stop();
    send_window(530, pilot_amplitude, 7);
    traffic_on = 1'b1;
    wait_vectors(30);
    check_calibration();
    check_log(13);
    traffic_stop();
    drain_outputs();

    world = sb.settled();
    if (world.windows_done != 13 || world.windows_aborted != 1)
      fail($sformatf("model counts %0d windows and %0d aborts, expected 13 and 1", world.windows_done,
                     world.windows_aborted));

    // port 0 has come round to 1.0
    error_i = sext(world.coef[31:16], 16) - 4096;
    error_q = sext(world.coef[15:0], 16);
    if (error_i > 82 || error_i < -82 || error_q > 82 || error_q < -82)
      fail($sformatf("port 0 ends at %s, not within 2%% of 1.0", complex16(world.coef[31:0])));
    check_counters(0, 0, 0);
    show_latencies();

    check_cnv_reset_in_window(13);
    world = sb.settled();
    if (world.windows_done != 14 || world.windows_aborted != 2)
      fail($sformatf("model counts %0d windows and %0d aborts at the end, expected 14 and 2", world.windows_done,
                     world.windows_aborted));

    check_core_reset_in_window();
    world = sb.settled();
    if (world.windows_done != 1 || world.windows_aborted != 0)
      fail($sformatf("model counts %0d windows and %0d aborts after the core reset, expected 1 and 0",
                     world.windows_done, world.windows_aborted));
  endtask

  // ---------------------------------------------------------------------------
  // Ring: register map, taps, swaps, refusals, packets
  // ---------------------------------------------------------------------------

  task automatic check_tap_write_after_ring_reset();
    logic [31:0] data;
    int          active;
    bit          pending;
    int          pending_bank;
    bit          valid;
    int          swaps;
    int          outputs_before;
    read_bank(active, pending, pending_bank, valid, swaps);
    if (active != 2 || pending)
      fail($sformatf("tap write after a ring reset: bank %0d active, pending %0d, expected bank 2", active, pending));
    traffic_on = 1'b1;
    wait_vectors(10);
    reset_pulse(1'b0, 1'b0, 1'b1);
    after_release_ring();
    outputs_before = sb.outputs;
    post_tap_write(0, 2, 3, STATUS_REFUSED);
    ring_flush();
    stage_tap(tap_word(random_coefs(), 5, 1'b1, 2'h0));
    post_tap_write(1, 2, 0, STATUS_REFUSED);
    ring_flush();
    ring_read(REG_NODE_STATUS, data);
    if (data[31:24] !== 8'd2 || data[9] !== 1'b0)
      fail($sformatf("NODE_STATUS %h after two tap writes with no bridge access since a ring reset, expected 2 refused and no view", data));
    wait_vectors(40);
    wait_bridge_ready();
    read_bank(active, pending, pending_bank, valid, swaps);
    if (active != 2)
      fail($sformatf("bank %0d active after a ring reset, expected 2", active));
    post_tap_write(1, 2, 0, STATUS_REFUSED);
    ring_flush();
    wait_vectors(30);
    if (sb.outputs - outputs_before < 60)
      fail($sformatf("only %0d outputs through bank 2 after the refused tap writes", sb.outputs - outputs_before));
  endtask

  // BANK read right behind an accepted BANK write. The read is launched 60 ns after the write, so with clk_core
  // at 8 ns and a slot running it can reach the core before the swap takes effect at the slot's end. A read
  // that shows the swap pending must give the written bank as the pending bank, any other read must show the
  // swap done, the node view must hold what the read returned, and a tap write to the written bank is refused.
  // Each try starts its four vectors one core cycle later against the write, so that over eight tries the
  // swap meets every cycle of the slot.
  task automatic check_bank_read_in_swap();
    logic [31:0] data;
    logic [31:0] view;
    int          first_active;
    int          active;
    bit          pending;
    int          pending_bank;
    bit          valid;
    int          swaps;
    int          goal;
    int          ticket;
    int          polls;
    int          reads_before;
    int          reads_late;
    packet_t     response;
    bit          cut;
    read_bank(first_active, pending, pending_bank, valid, swaps);
    reads_before = 0;
    reads_late   = 0;
    for (int offset = 0; offset < 8; offset++) begin
      read_bank(active, pending, pending_bank, valid, swaps);
      goal = -1;
      for (int bank = 0; bank < 4; bank++)
        if (goal < 0 && bank != active && sb.bank_known(bank))
          goal = bank;
      if (pending || goal < 0) begin
        fail($sformatf("BANK read in a swap: bank %0d active, pending %0d, and no other bank written", active,
                       pending));
        return;
      end

      fork
        begin
          ring_post(REG_BANK, goal);
          ring_send(make_packet(8'h00, CMD_READ, REG_BANK, 32'h0), ticket);
        end
        begin
          @(posedge ring_in_frame);
          #(offset * 8.0);
          send_vectors(4);
        end
      join
      ring_flush();
      ring_wait(ticket, response, cut);
      data = {response[4], response[5], response[6], response[7]};
      if (cut || response[8] !== STATUS_DONE) begin
        fail($sformatf("BANK read behind a swap to bank %0d: status %h", goal, cut ? 8'hff : response[8]));
        continue;
      end

      // For one core cycle after a swap the core still shows it pending, with the new bank already active and
      // the old count, although the three should change at one edge. Such a read is counted in the note below,
      // not failed.
      if (data[8] === 1'b1 && int'(data[5:4]) != goal)
        fail($sformatf("BANK %h with the swap to bank %0d pending: pending bank %0d", data, goal, data[5:4]));
      else if (data[8] === 1'b1 && int'(data[1:0]) == active && int'(data[31:16]) == swaps)
        reads_before++;
      else if (data[8] === 1'b1 && int'(data[1:0]) == goal && int'(data[31:16]) == swaps)
        reads_late++;
      else if (data[8] !== 1'b0 || int'(data[1:0]) != goal || int'(data[31:16]) != ((swaps + 1) & 16'hffff))
        fail($sformatf("BANK %h behind the swap from bank %0d to %0d after %0d swaps: neither before nor after it",
                       data, active, goal, swaps));

      // node view from the same response
      ring_read(REG_NODE_STATUS, view);
      if ((view & 32'h0000_0333) !== ((data & 32'h0000_0133) | 32'h0000_0200))
        fail($sformatf("NODE_STATUS %h after a BANK read of %h, expected the same banks in a valid view", view,
                       data));
      post_tap_write(0, goal, 0, STATUS_REFUSED);
      ring_flush();

      polls = 0;
      do begin
        read_bank(active, pending, pending_bank, valid, swaps);
        polls++;
      end while (pending && polls < 20);
      if (pending || active != goal)
        fail($sformatf("swap to bank %0d: BANK shows bank %0d active, pending %0d", goal, active, pending));
    end
    if (reads_before == 0)
      fail("BANK read in a swap: no read of 8 reached the core before the swap took effect");
    note($sformatf("BANK read right behind a BANK write: %0d of 8 before the swap, %0d in the cycle after it",
                   reads_before, reads_late));
    if (active != first_active)
      swap_bank(first_active);
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [7:0]  status;
    int          active;
    bit          pending;
    int          pending_bank;
    bit          valid;
    int          swaps;
    int          refused;
    int          dropped;
    int          ticket;
    int          target;
    packet_t     response;
    bit          cut;
    logic [7:0]  bad_commands[3];
    logic [15:0] bad_addresses[7];
    logic [15:0] read_only[4];
    logic [7:0]  hops[4];
    watchdog_ns = 100_000.0;
    power_up();
    read_id();

    // reset values
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0040, "CONTROL after reset");
    read_bank(active, pending, pending_bank, valid, swaps);
    if (pending || valid || swaps != 0)
      fail($sformatf("BANK after reset: pending %0d valid %0d swaps %0d", pending, valid, swaps));
    ring_expect_read(REG_CAL_STATUS, 32'hffff_ffff, 32'h0, "CAL_STATUS after reset");
    ring_expect_read(REG_DROPS, 32'hffff_ffff, 32'h0, "DROPS after reset");
    for (int port = 0; port < 4; port++)
      ring_expect_read(REG_COEF0 + port, 32'hffff_ffff, COEF_UNITY, "COEF after reset");
    ring_expect_read(REG_NODE_STATUS, 32'hffff_0333, {16'h0000, 6'h0, 1'b1, pending, 2'b00, pending_bank[1:0],
                     2'b00, active[1:0]}, "NODE_STATUS after reset");

    // read and write
    ring_write(REG_CONTROL, 32'h0000_0070);
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0070, "CONTROL");
    ring_write(REG_CONTROL, 32'h0000_0040);
    ring_write(REG_COEF0 + 2, 32'h0800_f800);
    ring_expect_read(REG_COEF0 + 2, 32'hffff_ffff, 32'h0800_f800, "COEF2");
    ring_write(REG_TAP_DATA0, 32'h1234_5678);
    ring_write(REG_TAP_DATA1, 32'h9abc_def0);
    ring_write(REG_TAP_DATA2, 32'hffff_ffff);
    ring_expect_read(REG_TAP_DATA0, 32'hffff_ffff, 32'h1234_5678, "TAP_DATA0");
    ring_expect_read(REG_TAP_DATA1, 32'hffff_ffff, 32'h9abc_def0, "TAP_DATA1");
    ring_expect_read(REG_TAP_DATA2, 32'hffff_ffff, 32'h0fff_ffff, "TAP_DATA2");

    // bad commands and addresses, writes to read-only registers
    bad_commands  = '{8'h00, 8'h03, 8'h81};
    bad_addresses = '{16'h0005, 16'h0006, 16'h0007, 16'h000c, 16'h00ff, 16'h0205, 16'hffff};
    read_only     = '{REG_ID, REG_CAL_STATUS, REG_DROPS, REG_NODE_STATUS};
    foreach (bad_commands[index]) begin
      ring_access(bad_commands[index], REG_ID, 32'h0, data, status);
      if (status !== STATUS_BAD)
        fail($sformatf("command %h: status %h, expected 04", bad_commands[index], status));
    end
    foreach (bad_addresses[index]) begin
      ring_access(CMD_READ, bad_addresses[index], 32'h0, data, status);
      if (status !== STATUS_BAD)
        fail($sformatf("read of %h: status %h, expected 04", bad_addresses[index], status));
      ring_access(CMD_WRITE, bad_addresses[index], 32'h0, data, status);
      if (status !== STATUS_BAD)
        fail($sformatf("write of %h: status %h, expected 04", bad_addresses[index], status));
    end
    foreach (read_only[index]) begin
      ring_access(CMD_WRITE, read_only[index], 32'hffff_ffff, data, status);
      if (status !== STATUS_BAD)
        fail($sformatf("write of read-only %h: status %h, expected 04", read_only[index], status));
    end
    ring_access(CMD_READ, REG_TAP_WRITE, 32'h0, data, status);
    if (status !== STATUS_BAD)
      fail($sformatf("read of TAP_WRITE: status %h, expected 04", status));
    read_id();

    // taps and a swap under traffic, with its completion polled
    traffic_on = 1'b1;
    read_bank(active, pending, pending_bank, valid, swaps);
    target = (active + 2) % 4;
    write_bank_random((active + 1) % 4);
    swap_bank((active + 1) % 4);
    write_bank_random(target);
    wait_vectors(40);

    // refused: tap writes to the active bank, a swap to the active bank
    read_bank(active, pending, pending_bank, valid, swaps);
    refused = 0;
    post_tap(0, active, 3, tap_word(random_coefs(), 9, 1'b0, 2'h0), STATUS_REFUSED);
    post_tap(1, active, 0, tap_word(random_coefs(), 9, 1'b1, 2'h0), STATUS_REFUSED);
    ring_flush();
    ring_write(REG_BANK, active, STATUS_REFUSED);
    refused += 3;

    // refused: a tap write to the bank that the node last saw pending
    ring_write(REG_BANK, target);
    post_tap(0, target, 2, tap_word(random_coefs(), 9, 1'b0, 2'h0), STATUS_REFUSED);
    ring_flush();
    refused++;
    ring_read(REG_NODE_STATUS, data);
    if (int'(data[31:24]) != refused)
      fail($sformatf("NODE_STATUS counts %0d refused writes, expected %0d", data[31:24], refused));
    read_bank(active, pending, pending_bank, valid, swaps);
    if (pending || active != target || swaps != 2)
      fail($sformatf("BANK after the second swap: active %0d pending %0d swaps %0d", active, pending, swaps));
    ring_read(REG_NODE_STATUS, data);
    if (data[8] !== 1'b0 || int'(data[1:0]) != active || data[9] !== 1'b1)
      fail($sformatf("NODE_STATUS %h with bank %0d active and no swap pending", data, active));
    wait_vectors(40);

    // calibration SRAM over the ring while a window prefetches its pilot
    write_pilot(pilot_reference);
    ring_write(REG_CONTROL, 32'h0000_0041);
    traffic_stop();
    fork
      send_window(WINDOW_LENGTH, pilot_amplitude, 15);
      begin
        for (int index = 0; index < 12; index++) begin
          ring_write(CAL_SRAM_BASE + 2 * (100 + index), {16'h5a00, 16'(index)});
          ring_write(CAL_SRAM_BASE + 2 * (100 + index) + 1, {16'ha500, 16'(index)});
          ring_expect_read(CAL_SRAM_BASE + 2 * (100 + index), 32'hffff_ffff, {16'h5a00, 16'(index)}, "cal SRAM low");
          ring_expect_read(CAL_SRAM_BASE + 2 * (100 + index) + 1, 32'hffff_ffff, {16'ha500, 16'(index)},
                           "cal SRAM high");
          ring_expect_read(CAL_SRAM_BASE + 2 * index, 32'hffff_ffff, sb.cal_mem[index][31:0], "pilot word");
        end
      end
    join
    traffic_on = 1'b1;
    wait_vectors(30);
    check_calibration();
    check_log(1);

    // packets for other nodes pass unchanged, and a write for another node does nothing here
    hops = '{8'h01, 8'h02, 8'h80, 8'hff};
    foreach (hops[index]) begin
      ring_access(CMD_WRITE, REG_CONTROL, 32'h0000_00f1, data, status, hops[index]);
      if (status !== STATUS_NONE)
        fail($sformatf("packet with hop %h came back with status %h", hops[index], status));
    end
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0041, "CONTROL after writes for other nodes");

    // runs that are not 9 bytes are dropped whole and counted, and a write in one is never done
    ring_read(REG_NODE_STATUS, data);
    dropped = int'(data[23:16]);
    ring_send_run(5, 8'h00);
    ring_send_run(8, 8'h00);
    ring_send_run(1, 8'h00);
    ring_send_run(10, 8'h00);
    ring_send_run(17, 8'h01);
    #(30 * ring_period);
    ring_read(REG_NODE_STATUS, data);
    if (int'(data[23:16]) != dropped + 5)
      fail($sformatf("NODE_STATUS counts %0d dropped packets, expected %0d", data[23:16], dropped + 5));
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0041, "CONTROL after short packets");

    // an 8-byte write run with frame low after it, once in each access slot
    ring_read(REG_NODE_STATUS, data);
    dropped = int'(data[23:16]);
    repeat (2) begin
      ring_send_run(8, 8'h00);
      #(20 * ring_period);
    end
    ring_read(REG_NODE_STATUS, data);
    if (int'(data[23:16]) != dropped + 2)
      fail($sformatf("NODE_STATUS counts %0d dropped packets, expected %0d", data[23:16], dropped + 2));
    ring_expect_read(REG_CONTROL, 32'hffff_ffff, 32'h0000_0041, "CONTROL after lone 8-byte runs");

    // A write answered late must still be taken. With clk_core at 8 ns the core answers a register access
    // 24 to 40 ns after the launch, so the result arrives in p+15 or p+16, before the deadline of p+18.
    traffic_stop();
    drain_outputs();
    core_period = 8.0;
    #(100.0);
    for (int index = 0; index < 4; index++) begin
      ring_write(REG_CONTROL, {24'h0, 4'(index + 4), 4'h1});
      ring_expect_read(REG_CONTROL, 32'hffff_ffff, {24'h0, 4'(index + 4), 4'h1}, "CONTROL with a slow clk_core");
    end
    check_bank_read_in_swap();
    ring_write(REG_CONTROL, 32'h0000_0041);
    core_period = 1.0;
    #(100.0);
    traffic_on = 1'b1;
    wait_vectors(10);

    // back-to-back packets with one idle byte
    for (int index = 0; index < 8; index++)
      ring_post(REG_TAP_DATA0, random32());
    ring_flush();

    // rst_ring_n at each cycle of a passing packet: downstream must never see a packet nobody sent
    for (int offset = 0; offset < 22; offset++) begin
      fork
        ring_send(make_packet(8'h01, CMD_WRITE, REG_CONTROL, 32'h0000_00a1), ticket);
        begin
          @(negedge clk_ring);
          repeat (offset)
            @(negedge clk_ring);
          #(ring_period / 4.0);
          reset_pulse(1'b0, 1'b0, 1'b1);
        end
      join
      ring_wait(ticket, response, cut);
      after_release_ring();

      // the node starts afresh: the tail of the cut packet is neither forwarded nor counted
      ring_read(REG_NODE_STATUS, data);
      if (data[31:16] !== 16'h0)
        fail($sformatf("NODE_STATUS %h after a ring reset %0d cycles into a packet", data, offset));
      wait_bridge_ready();
      ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0041, "CONTROL after a ring reset");
    end

    // a packet whose first byte comes in the first cycle after the release is ignored, the next one is not
    for (int round = 0; round < 3; round++) begin
      @(negedge clk_ring);
      #(round * 3.0);
      reset_pulse(1'b0, 1'b0, 1'b1);
      ring_first_run_cycle();
      ring_send(make_packet(8'h00, CMD_WRITE, REG_CONTROL, 32'h0000_00b1), ticket, 1'b1);
      ring_wait(ticket, response, cut);
      wait_bridge_ready();
      ring_access(CMD_READ, REG_CONTROL, 32'h0, data, status);
      if (status !== STATUS_DONE || data[7:0] !== 8'h41)
        fail($sformatf("access after the ignored one: status %h CONTROL %h", status, data));
    end

    // The core runs from bank 2 through a ring reset, and the first packet after it is a tap write to bank 2,
    // then one with a staged word: both refused with no bridge access since, and the traffic through bank 2
    // shows that nothing was written
    check_tap_write_after_ring_reset();

    // after a ring reset the node refuses tap writes until a core access has told it the banks
    reset_pulse(1'b0, 1'b0, 1'b1);
    after_release_ring();
    post_tap(0, (active + 1) % 4, 1, tap_word(random_coefs(), 9, 1'b0, 2'h0), STATUS_REFUSED);
    ring_flush();
    wait_bridge_ready();
    read_bank(active, pending, pending_bank, valid, swaps);
    post_tap(0, (active + 1) % 4, 1, tap_word(random_coefs(), 9, 1'b0, 2'h0));
    ring_flush();

    traffic_stop();
    drain_outputs();
    check_counters(0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets: each alone in traffic, together, and the first access after each
  // ---------------------------------------------------------------------------

  // Restart the data path after a core reset: a fresh swap to a bank whose taps the model knows
  task automatic restart_banks();
    int active;
    bit pending;
    int pending_bank;
    bit valid;
    int swaps;
    wait_bridge_ready();
    read_bank(active, pending, pending_bank, valid, swaps);
    if (pending || valid || swaps != 0)
      fail($sformatf("BANK after a core reset: pending %0d valid %0d swaps %0d", pending, valid, swaps));
    for (int bank = 0; bank < 4; bank++)
      if (bank != active && sb.bank_known(bank)) begin
        swap_bank(bank);
        return;
      end
    fail("no written bank to swap to after a core reset");
  endtask

  task automatic check_core_reset_values();
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    addresses = '{REG_CONTROL, REG_CAL_STATUS, REG_COEF0, REG_COEF0 + 1, REG_COEF0 + 2, REG_COEF0 + 3};
    wait_bridge_ready();
    ring_read_batch(addresses, values);
    if (values[0][7:0] !== 8'h40 || values[1] !== 32'h0)
      fail($sformatf("after a core reset CONTROL reads %h and CAL_STATUS %h", values[0], values[1]));
    for (int port = 0; port < 4; port++)
      if (values[port + 2] !== COEF_UNITY)
        fail($sformatf("after a core reset COEF%0d reads %h", port, values[port + 2]));
  endtask

  // Core reset alone: vectors whose port-0 sample comes during it are dropped and counted
  task automatic core_reset_alone(realtime length);
    logic [31:0] data;
    int          drops_before;
    int          port0_before;
    int          port0_during;
    int          delta;
    traffic_on = 1'b1;
    wait_vectors(2);
    ring_read(REG_DROPS, data);
    drops_before = int'(data[7:0]);
    wait_vectors(4 + random_below(8));
    #(random_below(100) / 10.0);
    port0_before = rx_port0_driven;
    reset_in_traffic(1'b1, 1'b0, 1'b0, length);
    port0_during = rx_port0_driven - port0_before;
    wait_vectors(10);
    wait_bridge_ready();
    ring_read(REG_DROPS, data);
    delta = (int'(data[7:0]) - drops_before) & 255;
    if (delta < port0_during - 1 || delta > port0_during + 1)
      fail($sformatf("a core reset of %0.1f ns met %0d vectors, DROPS counted %0d", length, port0_during, delta));
    check_core_reset_values();
    restart_banks();
    wait_vectors(30);
  endtask

  // cnv reset alone: vectors in flight may be lost, none may be half taken, and the counters restart
  task automatic cnv_reset_alone(realtime length);
    traffic_on = 1'b1;
    wait_vectors(4 + random_below(8));
    #(random_below(100) / 10.0);
    reset_in_traffic(1'b0, 1'b1, 1'b0, CORE_RESET_NS, length);
    wait_vectors(40);
    check_counters(0, 0, -1);
  endtask

  // The rest of a vector cut by a cnv reset arrives after the release, where no vector is open, so its samples
  // are discarded without a tag error
  task automatic cnv_reset_cutting_vector();
    traffic_stop();
    rx_drain();
    rx_push(random_sample(), 2'd0, 1'b0, 1'b1);
    rx_push(random_sample(), 2'd1, random_bit(), 1'b1);
    rx_drain();
    reset_pulse(1'b0, 1'b1, 1'b0);
    after_release_cnv();
    sb.close_skip();
    rx_push(random_sample(), 2'd2, random_bit(), 1'b1);
    rx_push(random_sample(), 2'd3, random_bit(), 1'b1);
    traffic_on = 1'b1;
    wait_vectors(20);
    check_counters(0, 0, -1);
  endtask

  // Earliest clear of the bridge link's lead after a port falls, and the ring side's release after it, counted
  // from the clear
  localparam int      BRIDGE_LEAD_FIRST_CLEAR_EDGES = 45;
  localparam realtime BRIDGE_RING_RELEASE_NS        = 21.0;

  // rst_core_n twice at minimum length, the second fall gap_ns after the first, with no traffic. The sweep of
  // gap_ns puts the second fall in the time in which the bridge link's first round releases and its acknowledge
  // falls. Every core reset stops and clears both sides of the bridge, and the second round may begin only once
  // the first one's acknowledge has been seen low. An ID read launched about 55 ns after the second fall, before
  // the earliest time at which that round can have released the ring side, must therefore be answered 03. Later
  // accesses must work, and a fresh write must stay, so that nothing of the probe is replayed.
  task automatic core_reset_twice(realtime gap_ns);
    realtime     first_fall;
    realtime     second_fall;
    realtime     launch;
    realtime     earliest_ready;
    logic [31:0] data;
    logic [7:0]  status;
    string       where;

    @(negedge clk_ring);
    first_fall  = $realtime + 0.3 + (gap_ns < 25.0 ? 25.0 - gap_ns : 0.0);
    second_fall = first_fall + gap_ns;
    fork
      begin
        #(first_fall - $realtime);
        reset_pulse(1'b1, 1'b0, 1'b0);
        #(second_fall - $realtime);
        reset_pulse(1'b1, 1'b0, 1'b0);
      end
      begin
        #(second_fall + 52.0 - (READ_LAUNCH_CYCLES + 1.5) * ring_period - $realtime);
        @(negedge clk_ring);
        launch = $realtime + ring_period + ring_period / 2.0 + READ_LAUNCH_CYCLES * ring_period;
        ring_access(CMD_READ, REG_ID, 32'h0, data, status);
      end
    join
    earliest_ready = second_fall + (BRIDGE_LEAD_FIRST_CLEAR_EDGES - 1) * core_period + BRIDGE_RING_RELEASE_NS;
    where = $sformatf("rst_core_n again %0.1f ns after a first fall, an ID read launched %0.1f ns after the second",
                      gap_ns, launch - second_fall);
    if (launch < earliest_ready && status !== STATUS_RESET)
      fail($sformatf("%s, before the ring side can be ready at %0.1f ns: status %h, expected 03", where,
                     earliest_ready - second_fall, status));
    else if (status !== STATUS_RESET && status !== STATUS_DONE)
      fail($sformatf("%s: status %h", where, status));

    // the second round starts only once the first one's acknowledge is low, so it may end later than usual
    wait_bridge_ready();
    #(BRIDGE_READY_NS);
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0040, $sformatf("CONTROL, %s", where));
    ring_write(REG_CONTROL, 32'h0000_0050);
    #(20 * ring_period);
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0050, $sformatf("CONTROL after a fresh write, %s", where));
  endtask

  // rst_core_n in traffic with the history full, then the fill count through 256 and 512 and the write
  // pointer's wrap at vector 512. Tap 0 of each engine, at delay 511, is alone on probe 1, so probe 1 must stay 0
  // up to vector 510 after the reset, while the address it reads still holds a vector from before the reset.
  // The other taps read delays about 0, 1, 255, 256 and 510 into probe 0, which the scoreboard checks.
  task automatic check_fill_after_core_reset();
    int delays[2][7];
    int bank;
    int active;
    bit pending;
    int pending_bank;
    bit valid;
    int swaps;
    int first;
    int mismatches;
    int live;
    int vec;
    int seen;
    delays = '{'{511, 255, 256, 0, 257, 1, 510}, '{511, 256, 255, 1, 254, 0, 257}};
    if (!outputs_judged("fill count after a core reset"))
      return;
    traffic_on = 1'b1;
    bank = free_bank();
    for (int engine = 0; engine < 2; engine++)
      for (int tap = 0; tap < sb.ntaps; tap++)
        post_tap(engine, bank, tap, tap_word(random_coefs(), delays[engine][tap], tap == 0, random_bits2()));
    ring_flush();
    wait_vectors(HISTORY_DEPTH + 16);
    if (sb.worlds[0].processed < HISTORY_DEPTH)
      fail($sformatf("fill count: %0d vectors written before the core reset, the history is not full",
                     sb.worlds[0].processed));
    #(random_below(80) / 10.0);
    reset_in_traffic(1'b1, 1'b0, 1'b0);
    traffic_stop();
    wait_bridge_ready();
    read_bank(active, pending, pending_bank, valid, swaps);
    if (pending || valid || swaps != 0)
      fail($sformatf("BANK after a core reset: pending %0d valid %0d swaps %0d", pending, valid, swaps));
    swap_bank(bank);
    drain_outputs();

    first      = next_pointer();
    mismatches = sb.mismatches;
    if (sb.worlds[0].processed >= HISTORY_DEPTH / 2 - 8)
      fail($sformatf("fill count: %0d vectors written after the core reset before the check", first));
    send_logged(HISTORY_DEPTH + 8 - first, "fill count after a core reset");

    // probe 1 is the delay-511 taps alone
    live = -1;
    seen = 0;
    for (int index = 0; index < tx_log_probe1.size(); index++) begin
      vec = first + index;
      if (vec < HISTORY_DEPTH - 1 && tx_log_probe1[index] !== 32'h0) begin
        if (live < 0)
          fail($sformatf("delay-511 taps live at vector %0d after the core reset, probe 1 %s, while address %0d still holds a vector from before the reset",
                         vec, complex16(tx_log_probe1[index]), (vec + 1) % HISTORY_DEPTH));
        live = vec;
      end
      if (vec == HISTORY_DEPTH - 1 && tx_log_probe1[index] === 32'h0)
        fail("delay-511 taps still masked at vector 511 after the core reset");
      if (vec inside {[HISTORY_DEPTH / 2 - 2 : HISTORY_DEPTH / 2 + 1], [HISTORY_DEPTH - 2 : HISTORY_DEPTH + 1]})
        seen++;
    end
    if (seen != 8)
      fail($sformatf("fill count: %0d of the outputs of vectors 254 to 257 and 510 to 513 after the core reset seen",
                     seen));
    if (sb.mismatches != mismatches)
      fail($sformatf("fill count: %0d outputs wrong from vector %0d after the core reset on", sb.mismatches - mismatches,
                     first));
    note($sformatf("fill count: vectors %0d to %0d after a core reset with the history full checked, through the wrap at %0d",
                   first, first + tx_log_probe1.size() - 1, HISTORY_DEPTH));
    traffic_on = 1'b1;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [7:0]  status;
    int          ticket;
    int          second;
    packet_t     response;
    bit          cut;
    watchdog_ns = 120_000.0;
    power_up();
    read_id();
    traffic_on = 1'b1;
    write_bank_random(1);
    write_bank_random(2);
    swap_bank(1);
    ring_write(REG_CONTROL, 32'h0000_0050);
    wait_vectors(20);

    // ring reset alone, cutting a packet; the data path and the core registers carry on, and a packet in the
    // first ring cycle after the reset is ignored
    fork
      ring_send(make_packet(8'h00, CMD_READ, REG_BANK, 32'h0), ticket);
      begin
        #(4 * ring_period);
        reset_pulse(1'b0, 1'b0, 1'b1, CORE_RESET_NS, CNV_RESET_NS, 8 * ring_period);
        ring_first_run_cycle();
        ring_send(make_packet(8'h00, CMD_WRITE, REG_CONTROL, 32'h0000_0071), second, 1'b1);
      end
    join
    ring_wait(ticket, response, cut);
    ring_wait(second, response, cut);
    wait_bridge_ready();
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0050, "CONTROL after a ring reset");
    wait_vectors(20);

    // transmit underflow count through a core reset and a cnv reset
    check_underflow_resets();

    // cnv reset alone, at minimum length and longer, and one that cuts a vector
    cnv_reset_alone(CNV_RESET_NS);
    cnv_reset_alone(CNV_RESET_NS + 37.0);
    cnv_reset_cutting_vector();

    // core reset alone, at minimum length and longer
    core_reset_alone(CORE_RESET_NS);
    core_reset_alone(CORE_RESET_NS + 53.0);

    // ring accesses while the core is in reset
    fork
      begin
        traffic_on = 1'b1;
        reset_in_traffic(1'b1, 1'b0, 1'b0, 600.0);
      end
      begin
        #(20.0);
        ring_access(CMD_READ, REG_ID, 32'h0, data, status);
        if (status !== STATUS_RESET)
          fail($sformatf("ID read during a core reset: status %h, expected 03", status));
        ring_access(CMD_WRITE, REG_COEF0, 32'h0400_0000, data, status);
        if (status !== STATUS_RESET)
          fail($sformatf("COEF0 write during a core reset: status %h, expected 03", status));
        ring_access(CMD_READ, CAL_SRAM_BASE + 2, 32'h0, data, status);
        if (status !== STATUS_RESET)
          fail($sformatf("cal SRAM read during a core reset: status %h, expected 03", status));
        post_tap(0, 3, 0, tap_word(random_coefs(), 9, 1'b0, 2'h0), STATUS_REFUSED);
        ring_flush();
        ring_expect_read(REG_TAP_DATA0, 32'hffff_ffff, tap_stage[31:0], "TAP_DATA0 during a core reset");
      end
    join
    wait_vectors(10);
    check_core_reset_values();
    restart_banks();

    // A ring access in the first ring cycle after a core reset ends is answered 03 only if it reaches the
    // bridge before the ring side is ready, and one that leaves the node at the ready time is served
    traffic_on = 1'b1;
    wait_vectors(10);
    fork
      reset_in_traffic(1'b1, 1'b0, 1'b0);
      begin
        realtime launch;
        @(posedge rst_core_n);
        @(negedge clk_ring);
        launch = $realtime + ring_period / 2.0 + READ_LAUNCH_CYCLES * ring_period;
        ring_access(CMD_READ, REG_ID, 32'h0, data, status);
        if (status !== STATUS_DONE && !(status === STATUS_RESET && launch < bridge_ready_time()))
          fail($sformatf("ID read in the first ring cycle after a core reset, launched %0.1f ns after the rise: status %h",
                         launch - core_rise_time, status));
        wait_bridge_ready();
        launch = $realtime;
        ring_access(CMD_READ, REG_ID, 32'h0, data, status);
        if (status !== STATUS_DONE)
          fail($sformatf("ID read sent %0.1f ns after a core reset rose: status %h", launch - core_rise_time, status));
      end
    join
    restart_banks();
    wait_vectors(20);

    // rst_core_n twice, the second fall swept over the first round's release
    traffic_stop();
    rx_drain();
    for (int step = 0; step < 21; step++)
      core_reset_twice(48.0 + 2.4 * step + random_below(10) / 10.0);
    restart_banks();

    // all three together, at minimum lengths, at random points
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1'b1;
      wait_vectors(10 + random_below(20));
      #(random_below(100) / 10.0);
      reset_in_traffic(1'b1, 1'b1, 1'b1);
      after_release_ring();
      wait_bridge_ready();
      read_id();

      // the receive side comes out first, and counts the vectors that find the FIFO still in reset
      check_counters(-1, -1, 0);
      check_core_reset_values();
      restart_banks();
      wait_vectors(30);
    end

    // the fill count and the write pointer after a core reset with the history full
    check_fill_after_core_reset();
    wait_vectors(20);

    traffic_stop();
    drain_outputs();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in each cycle of a transfer between clocks
  // ---------------------------------------------------------------------------

  localparam int RESET_CORE = 0;
  localparam int RESET_CNV  = 1;
  localparam int RESET_RING = 2;

  function automatic string reset_port(int kind);
    return kind == RESET_CORE ? "rst_core_n" : (kind == RESET_CNV ? "rst_cnv_n" : "rst_ring_n");
  endfunction

  // One reset alone, at its minimum length, in traffic. A packet in the first ring cycle after a ring reset
  // would be ignored, so the ring waits a few cycles.
  task automatic reset_alone(int kind);
    reset_in_traffic(kind == RESET_CORE, kind == RESET_CNV, kind == RESET_RING);
    if (kind == RESET_RING)
      after_release_ring();
  endtask

  // The reset starts delay_ns after byte 0 of a CONTROL write leaves for the node. The write must take effect
  // once or not at all, as its status says, and never be replayed later.
  task automatic reset_in_bridge_write(int kind, realtime delay_ns, int index);
    logic [31:0] control_before;
    logic [31:0] control_now;
    logic [31:0] value;
    int          ticket;
    packet_t     response;
    bit          cut;
    string       where;
    traffic_on = 1'b1;
    ring_read(REG_CONTROL, control_before);
    value = {24'h0, 4'(index % 8 + 8), 4'h0};
    where = $sformatf("%s %0.1f ns into a CONTROL write", reset_port(kind), delay_ns);
    fork
      ring_send(make_packet(8'h00, CMD_WRITE, REG_CONTROL, value), ticket);
      begin
        @(negedge clk_ring);
        #(delay_ns);
        reset_alone(kind);
      end
    join
    ring_wait(ticket, response, cut);
    after_release_ring();
    wait_bridge_ready();

    ring_read(REG_CONTROL, control_now);
    if (kind == RESET_CNV && (cut || response[8] !== STATUS_DONE || control_now[7:0] !== value[7:0]))
      fail($sformatf("%s: status %h, CONTROL %h after a write of %h", where, cut ? 8'hff : response[8], control_now,
                     value));
    else if (cut && control_now[7:0] !== value[7:0] && control_now[7:0] !== control_before[7:0]
             && !(kind == RESET_CORE && control_now[7:0] === 8'h40))
      fail($sformatf("%s: the packet was cut, CONTROL %h, neither the write %h nor the value before it %h", where,
                     control_now, value, control_before));
    else if (!cut && response[8] == STATUS_DONE && control_now[7:0] !== value[7:0]
             && !(kind == RESET_CORE && control_now[7:0] === 8'h40))
      fail($sformatf("%s: answered 01, CONTROL %h", where, control_now));
    else if (!cut && response[8] == STATUS_RESET
             && control_now[7:0] !== (kind == RESET_CORE ? 8'h40 : control_before[7:0]))
      fail($sformatf("%s: answered 03, CONTROL %h, before it %h", where, control_now, control_before));
    else if (!cut && response[8] != STATUS_DONE && response[8] != STATUS_RESET)
      fail($sformatf("%s: answered %h", where, response[8]));

    ring_write(REG_CONTROL, 32'h0000_0050);
    #(20 * ring_period);
    ring_expect_read(REG_CONTROL, 32'h0000_00f1, 32'h0000_0050, $sformatf("CONTROL after a fresh write, %s", where));
    if (kind == RESET_CORE)
      restart_banks();
  endtask

  // The reset starts in ring cycle p + offset of a TAP_WRITE packet for a bank that is not active, phase_ns
  // after the falling clk_ring edge; the write is done in p+11. The traffic runs through the active bank, so
  // every output shows that bank's taps unchanged. The entry written holds the new word if the write was
  // answered 01 and the old one if 02; after a cut answer it is written again.
  task automatic reset_in_tap_write(int kind, int offset, realtime phase_ns, int bank, int engine, int tap);
    logic [91:0] word;
    int          ticket;
    packet_t     response;
    bit          cut;
    int          active;
    bit          pending;
    int          pending_bank;
    bit          valid;
    int          swaps;
    string       where;
    traffic_on = 1'b1;
    read_bank(active, pending, pending_bank, valid, swaps);
    if (bank == active || pending)
      fail($sformatf("tap write sweep: bank %0d active and pending %0d before a write to bank %0d", active, pending,
                     bank));
    word = tap_word(random_coefs(), random_below(HISTORY_DEPTH), random_bit(), random_bits2());
    stage_tap(word);
    ring_flush();
    where = $sformatf("%s in cycle p+%0d + %0.1f ns of a tap write to bank %0d", reset_port(kind), offset, phase_ns,
                      bank);
    fork
      ring_send(make_packet(8'h00, CMD_WRITE, REG_TAP_WRITE, {23'h0, engine[0], 3'h0, bank[1:0], tap[2:0]}),
                ticket);
      begin
        @(negedge clk_ring);
        repeat (offset)
          @(negedge clk_ring);
        #(phase_ns);
        reset_alone(kind);
      end
    join
    ring_wait(ticket, response, cut);
    after_release_ring();
    wait_bridge_ready();
    if (kind == RESET_CORE)
      restart_banks();

    if (kind == RESET_CNV && (cut || response[8] !== STATUS_DONE))
      fail($sformatf("%s: status %h", where, cut ? 8'hff : response[8]));
    if (cut) begin
      read_bank(active, pending, pending_bank, valid, swaps);
      post_tap(engine, bank, tap, tap_word(random_coefs(), random_below(HISTORY_DEPTH), random_bit(), 2'h0));
      ring_flush();
    end else if (response[8] == STATUS_DONE) begin
      sb.write_tap(engine, bank, tap, word);
    end else if (response[8] != STATUS_REFUSED) begin
      fail($sformatf("%s: status %h", where, response[8]));
    end
    wait_vectors(6);
  endtask

  task automatic test_resets_transfers();
    int banks[3];
    watchdog_ns = 1_000_000.0;
    power_up();
    read_id();
    traffic_on = 1'b1;
    write_bank_random(1);
    swap_bank(1);
    write_bank_random(2);
    write_bank_random(3);
    write_bank_random(0);
    wait_vectors(20);

    // Ingress and egress FIFOs: each reset alone in every core cycle of the 40 ns from a vector's port-0
    // sample, over its write, publication and four reads. Pairs cross the egress FIFO every 8 ns, so the same
    // steps meet every core cycle of that crossing too.
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 40; step++) begin
        traffic_on = 1'b1;
        wait_vectors(8);
        @(negedge clk_cnv);
        while (!(rx_port_queue.size() > 0 && rx_port_queue[0] == 2'd0 && rx_valid_queue[0]))
          @(negedge clk_cnv);
        #(step * core_period + 0.25);
        reset_alone(kind);
        if (kind == RESET_CORE)
          restart_banks();
      end

      // runs ended by the core resets, or none since the last cnv reset
      check_counters(-1, -1, -1);
    end

    // Register bridge: each reset alone in every ring cycle of a write's passage, then rst_core_n and
    // rst_ring_n in every core cycle of the 30 ns after the write's launch edge, over the request, the core
    // access and the response
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 4; offset < 22; offset++)
        reset_in_bridge_write(kind, offset * ring_period + ring_period / 3.0, offset);
    for (int kind = 0; kind < 3; kind += 2)
      for (int step = 0; step < 30; step++)
        reset_in_bridge_write(kind, 10.5 * ring_period + step * core_period + 0.5, step);

    // Tap writes: each reset alone in every ring cycle of the packet, before and after the rising edge
    banks = '{2, 3, 0};
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 21; offset++)
        for (int phase = 0; phase < 2; phase++)
          reset_in_tap_write(kind, offset, (phase == 0 ? 0.25 : 0.75) * ring_period, banks[(offset + phase) % 3],
                             offset % 2, offset % sb.ntaps);

    // every bank through the outputs, with the history full, so that a write that reached the wrong entry shows
    wait_vectors(HISTORY_DEPTH + 10);
    swap_bank(2);
    wait_vectors(40);
    swap_bank(3);
    wait_vectors(40);
    swap_bank(0);
    wait_vectors(40);
    swap_bank(1);
    wait_vectors(40);

    traffic_stop();
    drain_outputs();
  endtask

  // ---------------------------------------------------------------------------
  // Capture: the fast clocks stopped with vectors in flight, then stepped
  // ---------------------------------------------------------------------------

  // clk_test stays low, so the design sees only the capture pulses; each scan_en fall must give the
  // converter side one or two clocks, the data must come out whole once func resumes
  task automatic test_capture();
    int  entries;
    int  total;
    bit  double_pulse;
    watchdog_ns = 40_000.0;
    clk_test_low = 1'b1;
    power_up();
    read_id();
    tx_by_change = 1'b1;
    traffic_on = 1'b1;
    write_bank_random(1);
    swap_bank(1);
    wait_vectors(40);

    for (int round = 0; round < 4; round++) begin
      // stop the fast clocks a few ns after the last sample
      traffic_stop();
      rx_drain();
      #(random_below(40) * 0.5);
      scan_en = 1'b1;
      #(30.0);
      @(negedge clk_ring);
      test_mode = 1'b1;
      #(30.0);

      // captures
      total = 0;
      for (int capture = 0; capture < 20; capture++) begin
        double_pulse      = random_bit();
        test_double_pulse = double_pulse;
        #(10.0);
        entries = tx_entries;
        scan_en = 1'b0;
        #(40.0);
        if (tx_entries - entries > int'(double_pulse) + 1)
          fail($sformatf("%0d transmit entries in one capture with double_pulse %0d", tx_entries - entries,
                         double_pulse));
        total += tx_entries - entries;
        scan_en = 1'b1;
        #(10.0);
      end
      if (total == 0)
        fail("no transmit entry in 20 captures with outputs pending");
      note($sformatf("round %0d: %0d transmit entries in 20 captures", round, total));

      // back to func: test_mode falls while scan_en is high
      @(negedge clk_ring);
      test_mode = 1'b0;
      #(30.0);
      scan_en = 1'b0;
      traffic_on = 1'b1;
      wait_vectors(30);
      ring_expect_read(REG_ID, 32'hffff_ff00, 32'h4348_0100, "ID after a capture");
    end

    traffic_stop();
    drain_outputs();
    check_counters(0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model case from tests/cases
  // ---------------------------------------------------------------------------

  // 1,100 vectors, so that the write pointer wraps twice and delays up to 511 reach the outputs
  localparam int CASE_VECTORS = 1100;
  localparam int CASE_OUTPUTS = 2 * CASE_VECTORS;

  logic [23:0]  case_input[0:4*CASE_VECTORS-1];
  logic [31:0]  case_coefs[0:3];
  logic [103:0] case_taps[0:27];
  logic [32:0]  case_expected[0:CASE_OUTPUTS-1];
  int           case_checked = 0;
  bit           case_active  = 1'b0;

  // The case's own expected outputs, beside the scoreboard
  always @(negedge clk_cnv)
    if (case_active && tx_checking && cnv_tx_valid === 1'b1 && case_checked < CASE_OUTPUTS) begin
      if ({cnv_tx_probe, cnv_tx_iq} !== case_expected[case_checked])
        fail($sformatf("case output %0d: %h, the model case gives %h", case_checked, {cnv_tx_probe, cnv_tx_iq},
                       case_expected[case_checked]));
      case_checked++;
    end

  task automatic test_model_case();
    logic [95:0] raw;
    watchdog_ns = 40_000.0;
    for (int index = 0; index < CASE_OUTPUTS; index++)
      case_expected[index] = 'x;
    $readmemh("tests/cases/h512_input.hex", case_input);
    $readmemh("tests/cases/h512_coefficients.hex", case_coefs);
    $readmemh("tests/cases/h512_taps.hex", case_taps);
    power_up();
    read_id();
    if (lanes == 4)
      $readmemh("tests/cases/h512_expected_lanes4.hex", case_expected);
    else
      $readmemh("tests/cases/h512_expected_lanes2.hex", case_expected);
    if ($isunknown(case_expected[CASE_OUTPUTS-1]) || $isunknown(case_input[4*CASE_VECTORS-1])
        || $isunknown(case_taps[27]))
      fail("the model case files are missing or short");

    // taps, coefficients and the swap, all landed before the first vector
    foreach (case_taps[index])
      post_tap(int'(case_taps[index][103:100]), int'(case_taps[index][99:96]), int'(case_taps[index][95:92]),
               case_taps[index][91:0]);
    ring_flush();
    for (int port = 0; port < 4; port++)
      ring_write(REG_COEF0 + port, case_coefs[port]);
    swap_bank(1);

    case_active = 1'b1;
    for (int index = 0; index < CASE_VECTORS; index++) begin
      for (int port = 0; port < 4; port++)
        raw[24*port +: 24] = case_input[4 * index + port];
      send_vector(raw, 1'b0, random_below(3));
    end
    drain_outputs();
    if (case_checked != CASE_OUTPUTS)
      fail($sformatf("%0d of the case's %0d outputs seen", case_checked, CASE_OUTPUTS));
  endtask

  // ---------------------------------------------------------------------------
  // Test mode: capture pulses, resets over one pulse, the ring on clk_test, shift
  // ---------------------------------------------------------------------------

  // Fast clocks stopped by scan_en, then test_mode raised while both ring clocks are low
  task automatic enter_test_mode();
    scan_en = 1'b1;
    #(30.0);
    @(negedge clk_ring);
    test_mode = 1'b1;
    #(30.0);
  endtask

  task automatic leave_test_mode();
    @(negedge clk_ring);
    test_mode = 1'b0;
    #(30.0);
    scan_en = 1'b0;
  endtask

  // One capture with clk_test held low: one or two pulses of each fast clock
  task automatic capture(bit double_pulse);
    test_double_pulse = double_pulse;
    #(10.0);
    scan_en = 1'b0;
    #(40.0);
    scan_en = 1'b1;
    #(10.0);
  endtask

  // clk_test in phase with clk_ring, so that the ring agents serve the node in test mode too
  task automatic clk_test_start();
    @(negedge clk_ring);
    #(1.0);
    clk_test_low = 1'b0;
  endtask

  task automatic clk_test_stop();
    @(negedge clk_ring);
    #(1.0);
    clk_test_low = 1'b1;
  endtask

  // The tester keeps clk_test low for 8 of its periods on each side of a scan_en edge
  localparam realtime TEST_QUIET_NS = 85.0;

  task automatic test_test_mode();
    int          entries;
    int          changes;
    int          ticket;
    logic [95:0] raw;
    logic [33:0] tx_before;
    logic [31:0] data;
    logic [7:0]  status;
    watchdog_ns  = 40_000.0;
    clk_test_low = 1'b1;
    power_up();
    read_id();
    tx_by_change = 1'b1;
    traffic_on = 1'b1;
    write_bank_random(1);
    swap_bank(1);
    wait_vectors(20);

    // A vector needs more than 30 core cycles from the FIFO to the transmit port, so with the egress FIFO
    // empty, 16 single-pulse captures cannot bring out an entry
    traffic_stop();
    drain_outputs();
    send_vector(random_vector(), 1'b0);
    rx_drain();
    enter_test_mode();
    entries = tx_entries;
    repeat (16)
      capture(1'b0);
    if (tx_entries != entries)
      fail($sformatf("%0d transmit entries in 16 single-pulse captures with one vector at the FIFO",
                     tx_entries - entries));
    leave_test_mode();

    // a pair alone after priming waits for the next one
    send_vector(random_vector(), 1'b0);
    drain_outputs();

    // rst_cnv_n over one capture pulse. The synchronizers are bypassed, so the converter side leaves reset
    // when the port rises, and a vector whose port-0 sample comes at the first pulse after the release is taken.
    enter_test_mode();
    cnv_reset_assert();
    capture(1'b0);
    cnv_reset_release();
    sb.close_skip();
    rx_manual = 1'b1;
    raw = random_vector();
    for (int pulse = 1; pulse <= 12; pulse++) begin
      cnv_rx_valid = 1'b0;
      cnv_rx_iq    = random_sample();
      cnv_rx_port  = 2'(random_below(4));
      cnv_rx_pilot = 1'b0;
      if (pulse <= 4) begin
        cnv_rx_valid = 1'b1;
        cnv_rx_port  = 2'(pulse - 1);
        cnv_rx_iq    = raw[24 * (pulse - 1) +: 24];
        if (pulse == 4)
          sb.add_vector(raw, 1'b0);
      end
      capture(1'b0);
    end
    cnv_rx_valid = 1'b0;
    rx_manual = 1'b0;
    leave_test_mode();
    send_vector(random_vector(), 1'b0);
    drain_outputs();
    check_counters(0, 0, 0);

    // The ring runs on clk_test in capture: a packet for another node passes, a ring-local register
    // is written and read. A ring reset comes first, so that the bridge's request toggle starts from 0
    // and the core access below raises it.
    reset_pulse(1'b0, 1'b0, 1'b1);
    after_release_ring();
    wait_bridge_ready();
    tap_stage = '0;
    enter_test_mode();
    scan_en = 1'b0;
    #(TEST_QUIET_NS);
    clk_test_start();
    ring_access(CMD_WRITE, REG_CONTROL, 32'h0000_00f1, data, status, 8'h01);
    if (status !== STATUS_NONE)
      fail($sformatf("packet for another node came back with status %h in test mode", status));
    ring_write(REG_TAP_DATA0, 32'h5a5a_0f0f);
    ring_expect_read(REG_TAP_DATA0, 32'hffff_ffff, 32'h5a5a_0f0f, "TAP_DATA0 in test mode");

    // A CONTROL write launched to the bridge, whose request then gets one core pulse and so reaches only the
    // first synchronizer stage. rst_ring_n then holds the bridge over one more core pulse, which must clear
    // the request on both sides: it must never be carried out.
    fork
      ring_send(make_packet(8'h00, CMD_WRITE, REG_CONTROL, 32'h0000_00e1), ticket);
      begin
        @(posedge ring_in_frame);
        repeat (14)
          @(negedge clk_ring);
        ring_cut_all();
      end
    join
    clk_test_stop();
    #(TEST_QUIET_NS);
    scan_en = 1'b1;
    #(TEST_QUIET_NS);
    scan_en = 1'b0;
    #(TEST_QUIET_NS);
    ring_reset_assert();
    tap_stage = '0;
    clk_test_start();
    repeat (3)
      @(negedge clk_ring);
    clk_test_stop();
    #(TEST_QUIET_NS);
    scan_en = 1'b1;
    capture(1'b0);
    ring_reset_release();
    capture(1'b0);
    capture(1'b1);
    leave_test_mode();
    after_release_ring();
    #(3 * ring_period);
    ring_access(CMD_READ, REG_CONTROL, 32'h0, data, status);
    if (status !== STATUS_DONE || data[7:0] !== 8'h40)
      fail($sformatf("after a bridge reset over one core pulse: CONTROL read status %h data %h, expected 01 and 40",
                     status, data));
    ring_expect_read(REG_TAP_DATA0, 32'hffff_ffff, 32'h0, "TAP_DATA0 after a ring reset in test mode");
    traffic_on = 1'b1;
    wait_vectors(20);

    // rst_core_n over one capture pulse: the generator passes the port, so the core registers clear at that
    // pulse. clk_test runs while the port is low, so that the ring side of the bridge clears with the core
    // side. Four pulses after the release flush the generator stages, so no func reset follows test_mode.
    traffic_stop();
    drain_outputs();
    ring_write(REG_CONTROL, 32'h0000_0050);
    enter_test_mode();
    test_double_pulse = 1'b0;
    #(TEST_QUIET_NS);
    core_reset_assert();
    scan_en = 1'b0;
    #(TEST_QUIET_NS);
    clk_test_start();
    repeat (3)
      @(negedge clk_ring);
    clk_test_stop();
    #(TEST_QUIET_NS);
    scan_en = 1'b1;
    #(TEST_QUIET_NS);
    core_reset_release();
    capture(1'b1);
    capture(1'b1);
    leave_test_mode();
    #(TEST_QUIET_NS);
    check_core_reset_values();
    restart_banks();
    traffic_on = 1'b1;
    wait_vectors(20);

    // Shift: every domain runs on clk_test, so the transmit outputs move with it. The state is the
    // chains' afterwards, so all resets follow and the data path starts again from a fresh bank.
    traffic_stop();
    rx_drain();
    enter_test_mode();
    tx_checking   = 1'b0;
    ring_checking = 1'b0;
    #(TEST_QUIET_NS);
    changes   = 0;
    tx_before = {cnv_tx_valid, cnv_tx_probe, cnv_tx_iq};
    clk_test_start();
    repeat (100) begin
      @(negedge clk_test);
      if ({cnv_tx_valid, cnv_tx_probe, cnv_tx_iq} !== tx_before)
        changes++;
      tx_before = {cnv_tx_valid, cnv_tx_probe, cnv_tx_iq};
    end
    clk_test_stop();
    if (changes == 0)
      fail("the transmit outputs did not move in 100 cycles of clk_test in shift");
    #(TEST_QUIET_NS);
    leave_test_mode();
    #(TEST_QUIET_NS);
    reset_pulse(1'b1, 1'b1, 1'b1, POWER_UP_RESET_NS, POWER_UP_RESET_NS, POWER_UP_RESET_NS);
    after_release_ring();
    sb.close_skip();
    for (int engine = 0; engine < 2; engine++)
      for (int bank = 0; bank < 4; bank++)
        for (int tap = 0; tap < 8; tap++)
          sb.tap_known[engine][bank][tap] = 0;
    after_release_cnv();
    wait_bridge_ready();
    tx_checking   = 1'b1;
    ring_checking = 1'b1;
    read_id();
    check_core_reset_values();
    traffic_on = 1'b1;
    write_bank_random(2);
    swap_bank(2);
    wait_vectors(30);
    traffic_stop();
    drain_outputs();
    check_counters(0, 0, 0);
  endtask
