// =============================================================================
// chem_tb_pkg.sv
// Reference model and scoreboard of the chem testbench
// =============================================================================

package chem_tb_pkg;

  // ===========================================================================
  // Ring packets and the register map
  // ===========================================================================

  localparam logic [7:0] CMD_READ      = 8'h01;
  localparam logic [7:0] CMD_WRITE     = 8'h02;

  localparam logic [7:0] STATUS_NONE    = 8'h00;
  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [7:0] STATUS_RESET   = 8'h03;
  localparam logic [7:0] STATUS_BAD     = 8'h04;

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0001;
  localparam logic [15:0] REG_BANK        = 16'h0002;
  localparam logic [15:0] REG_CAL_STATUS  = 16'h0003;
  localparam logic [15:0] REG_DROPS       = 16'h0004;
  localparam logic [15:0] REG_COEF0       = 16'h0008;
  localparam logic [15:0] CAL_SRAM_BASE   = 16'h0100;
  localparam logic [15:0] REG_TAP_DATA0   = 16'h0200;
  localparam logic [15:0] REG_TAP_DATA1   = 16'h0201;
  localparam logic [15:0] REG_TAP_DATA2   = 16'h0202;
  localparam logic [15:0] REG_TAP_WRITE   = 16'h0203;
  localparam logic [15:0] REG_NODE_STATUS = 16'h0204;

  localparam logic [31:0] COEF_UNITY = 32'h1000_0000;
  localparam int          STEP_RESET = 4;

  // ===========================================================================
  // Data path sizes
  // ===========================================================================

  localparam int HISTORY_DEPTH = 512;
  localparam int WINDOW_LENGTH = 512;
  localparam int PILOT_WORDS   = 16;
  localparam int REF_WORD      = 16;
  localparam int LOG_FIRST     = 20;
  localparam int LOG_LAST      = 127;

  // Skip regions: vectors that may be dropped at ingress, or lost after the core took them
  localparam int SKIP_NONE = 0;
  localparam int SKIP_DROP = 1;
  localparam int SKIP_LOST = 2;

  // Vectors sent whole while the receive side was surely in reset, which never reach the core
  localparam int SKIP_IGNORED = 3;

  // A swap or coefficient event waits at most this many vectors of the pending window
  localparam int CAL_SWAP_VECTORS = 4;
  localparam int MOST_WORLDS      = 64;
  localparam int MOST_SKIPS       = 48;
  localparam int MOST_REPORTS     = 12;

  // ===========================================================================
  // Number formats
  // ===========================================================================

  function automatic longint sext(longint value, int bits);
    longint span;
    span  = longint'(1) << bits;
    value = value & (span - 1);
    if (value >= (span >>> 1))
      value = value - span;
    return value;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic logic [31:0] pair16(longint re, longint im);
    logic [15:0] high;
    logic [15:0] low;
    high = re[15:0];
    low  = im[15:0];
    return {high, low};
  endfunction

  function automatic logic [23:0] pair12(longint re, longint im);
    logic [11:0] high;
    logic [11:0] low;
    high = re[11:0];
    low  = im[11:0];
    return {high, low};
  endfunction

  function automatic string complex16(logic [31:0] word);
    return $sformatf("(%0d,%0d)", sext(word[31:16], 16), sext(word[15:0], 16));
  endfunction

  // ===========================================================================
  // Port correction
  // ===========================================================================

  function automatic logic [23:0] correct_sample(logic [31:0] coef, logic [23:0] sample);
    longint ci;
    longint cq;
    longint xi;
    longint xq;
    longint yi;
    longint yq;
    ci = sext(coef[31:16], 16);
    cq = sext(coef[15:0], 16);
    xi = sext(sample[23:12], 12);
    xq = sext(sample[11:0], 12);
    yi = ci * xi - cq * xq;
    yq = ci * xq + cq * xi;
    yi = sat((yi + 2048) >>> 12, 12);
    yq = sat((yq + 2048) >>> 12, 12);
    return pair12(yi, yq);
  endfunction

  function automatic logic [95:0] correct_vector(logic [127:0] coef, logic [95:0] raw);
    logic [95:0] corrected;
    for (int port = 0; port < 4; port++)
      corrected[24*port +: 24] = correct_sample(coef[32*port +: 32], raw[24*port +: 24]);
    return corrected;
  endfunction

  // ===========================================================================
  // Tap words, lanes and egress
  // ===========================================================================

  // Delay bit 8 is tap word bit 89, between the probe and the two reserved bits
  function automatic logic [91:0] tap_word(logic [79:0] coefs, int delay, bit probe, logic [1:0] reserved);
    logic [8:0] delay_bits;
    delay_bits = delay[8:0];
    return {reserved, delay_bits[8], probe, delay_bits[7:0], coefs};
  endfunction

  function automatic int tap_delay(logic [91:0] word);
    return int'({word[89], word[87:80]});
  endfunction

  function automatic bit tap_probe(logic [91:0] word);
    return word[88];
  endfunction

  // Sum of the four port products of one cluster-tap, halved with floor
  function automatic void lane_sum(logic [95:0] vector, logic [91:0] word, output longint re, output longint im);
    longint xi;
    longint xq;
    longint ci;
    longint cq;
    re = 0;
    im = 0;
    for (int port = 0; port < 4; port++) begin
      xi = sext(vector[24*port+12 +: 12], 12);
      xq = sext(vector[24*port +: 12], 12);
      ci = sext(word[20*port+10 +: 10], 10);
      cq = sext(word[20*port +: 10], 10);
      re += xi * ci - xq * cq;
      im += xi * cq + xq * ci;
    end
    re = re >>> 1;
    im = im >>> 1;
  endfunction

  function automatic logic [15:0] egress_round(longint total);
    longint value;
    value = sat((total + 128) >>> 8, 16);
    return value[15:0];
  endfunction

  // ===========================================================================
  // Calibration law
  // ===========================================================================

  function automatic int leading_one(longint value);
    int index;
    index = 0;
    for (int bit_index = 0; bit_index < 62; bit_index++)
      if (value[bit_index])
        index = bit_index;
    return index;
  endfunction

  // Chip k is two bits of pilot word k/32: bit 0 negates I, bit 1 negates Q
  function automatic void chip_term(longint a, longint b, logic [1:0] chip, output longint re, output longint im);
    longint sign_i;
    longint sign_q;
    sign_i = chip[0] ? -1 : 1;
    sign_q = chip[1] ? -1 : 1;
    re = a * sign_i + b * sign_q;
    im = b * sign_i - a * sign_q;
  endfunction

  // Normalization shift k = max(0, L - 14) of a raw correlation
  function automatic int norm_shift(longint raw_re, longint raw_im);
    longint largest;
    int     shift;
    largest = (raw_re < 0 ? -raw_re : raw_re);
    if ((raw_im < 0 ? -raw_im : raw_im) > largest)
      largest = (raw_im < 0 ? -raw_im : raw_im);
    shift = leading_one(largest) - 14;
    return shift < 0 ? 0 : shift;
  endfunction

  function automatic logic [31:0] update_coef(logic [31:0] coef, longint raw_re, longint raw_im,
                                              longint cor_re, longint cor_im, logic [31:0] reference, int step);
    longint error_re;
    longint error_im;
    int     shift;
    longint product_re;
    longint product_im;
    longint delta_re;
    longint delta_im;

    error_re = (sext(reference[31:16], 16) <<< 6) - cor_re;
    error_im = (sext(reference[15:0], 16) <<< 6) - cor_im;

    // normalization
    shift    = norm_shift(raw_re, raw_im);
    raw_re   = raw_re >>> shift;
    raw_im   = raw_im >>> shift;
    error_re = sat(error_re >>> shift, 16);
    error_im = sat(error_im >>> shift, 16);

    // step
    product_re = error_re * raw_re + error_im * raw_im;
    product_im = error_im * raw_re - error_re * raw_im;
    delta_re   = product_re >>> (16 + step);
    delta_im   = product_im >>> (16 + step);
    return pair16(sat(sext(coef[31:16], 16) + delta_re, 16), sat(sext(coef[15:0], 16) + delta_im, 16));
  endfunction

  // ===========================================================================
  // One hypothesis of the core's state
  // ===========================================================================

  // The bench cannot see when a crossing lands, so it keeps every state that the outputs so far allow
  class chem_world;
    logic [95:0]  hist[$];
    int           hist_id[$];
    int           fill;
    int           next_vec;
    int           processed;
    int           bank;
    int           bank_next;
    int           swaps;
    logic [127:0] coef;

    // coefficient changes not yet applied
    logic [127:0] event_coef[$];
    logic [3:0]   event_mask[$];
    int           event_lo[$];
    int           event_hi[$];
    bit           event_processed[$];

    // calibration
    bit           prev_pilot;
    int           window_state;
    int           chip_index;
    longint       raw_re[4];
    longint       raw_im[4];
    longint       cor_re[4];
    longint       cor_im[4];
    int           windows_done;
    int           windows_aborted;
    logic [127:0] last_update;
    int           last_shift[4];
    int           close_vec[$];
    int           swap_vec[$];

    // vectors that never reached the history, or whose outputs were lost
    int           drops;
    int           lost;
    bit           dropping;
    int           first_drop;

    // last vector taken into the history
    int           last_vec;

    function new();
      fill            = 0;
      next_vec        = 0;
      processed       = 0;
      bank            = -1;
      bank_next       = -1;
      swaps           = 0;
      coef            = {4{COEF_UNITY}};
      prev_pilot      = 0;
      window_state    = 0;
      chip_index      = 0;
      windows_done    = 0;
      windows_aborted = 0;
      last_update     = '0;
      drops           = 0;
      lost            = 0;
      dropping        = 0;
      first_drop      = -1;
      last_vec        = -1;
      for (int port = 0; port < 4; port++) begin
        raw_re[port] = 0;
        raw_im[port] = 0;
        cor_re[port] = 0;
        cor_im[port] = 0;
        last_shift[port] = 0;
      end
    endfunction

    function chem_world copy();
      chem_world twin;
      twin                 = new();
      twin.hist            = hist;
      twin.hist_id         = hist_id;
      twin.fill            = fill;
      twin.next_vec        = next_vec;
      twin.processed       = processed;
      twin.bank            = bank;
      twin.bank_next       = bank_next;
      twin.swaps           = swaps;
      twin.coef            = coef;
      twin.event_coef      = event_coef;
      twin.event_mask      = event_mask;
      twin.event_lo        = event_lo;
      twin.event_hi        = event_hi;
      twin.event_processed = event_processed;
      twin.prev_pilot      = prev_pilot;
      twin.window_state    = window_state;
      twin.chip_index      = chip_index;
      twin.raw_re          = raw_re;
      twin.raw_im          = raw_im;
      twin.cor_re          = cor_re;
      twin.cor_im          = cor_im;
      twin.windows_done    = windows_done;
      twin.windows_aborted = windows_aborted;
      twin.last_update     = last_update;
      twin.last_shift      = last_shift;
      twin.close_vec       = close_vec;
      twin.swap_vec        = swap_vec;
      twin.drops           = drops;
      twin.lost            = lost;
      twin.dropping        = dropping;
      twin.first_drop      = first_drop;
      twin.last_vec        = last_vec;
      return twin;
    endfunction

    function bit same(chem_world other);
      if (next_vec != other.next_vec || fill != other.fill || bank != other.bank || bank_next != other.bank_next)
        return 0;
      if (coef !== other.coef || event_lo.size() != other.event_lo.size() || drops != other.drops)
        return 0;
      if (window_state != other.window_state || chip_index != other.chip_index || dropping != other.dropping)
        return 0;
      if (event_lo.size() > 0 && (event_coef[0] !== other.event_coef[0] || event_lo[0] != other.event_lo[0]))
        return 0;
      if (hist.size() != other.hist.size())
        return 0;
      for (int index = 0; index < hist.size(); index++)
        if (hist[index] !== other.hist[index] || hist_id[index] != other.hist_id[index])
          return 0;
      for (int port = 0; port < 4; port++)
        if (cor_re[port] != other.cor_re[port] || cor_im[port] != other.cor_im[port])
          return 0;
      return 1;
    endfunction
  endclass

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  class chem_scoreboard;

    // vectors as sent, in order
    logic [95:0] sent_x[$];
    bit          sent_pilot[$];
    realtime     sent_time[$];

    // index ranges of sent vectors that may be skipped, with their kind
    int          skip_lo[$];
    int          skip_hi[$];
    int          skip_kind[$];

    // what the bench wrote into the tap and calibration memories
    logic [91:0] tap_mem[2][4][8];
    bit          tap_known[2][4][8];
    logic [63:0] cal_mem[128];
    bit          cal_known[128];
    logic [31:0] cal_stage;

    // registers as written over the ring
    bit          cal_enable;
    int          cal_step;
    int          ntaps;

    // bank swap requested and not yet seen in every hypothesis
    int          swap_bank;
    int          swap_outputs_left;

    // first vector after each stop of the ingress link by rst_cnv_n
    int          link_stop_vec[$];

    // first vector sent after each reset in traffic, which the design takes whatever it did before
    int          resume_vec[$];

    chem_world   worlds[$];

    // outputs
    int          outputs;
    realtime     first_output_time;
    realtime     last_output_time;
    int          mismatches;
    int          errors;
    int          reports;

    function new();
      chem_world fresh;
      fresh = new();
      worlds.push_back(fresh);
      cal_enable        = 0;
      cal_step          = STEP_RESET;
      ntaps             = 7;
      swap_bank         = -1;
      swap_outputs_left = 0;
      outputs           = 0;
      first_output_time = 0;
      last_output_time  = 0;
      mismatches        = 0;
      errors            = 0;
      reports           = 0;
      for (int engine = 0; engine < 2; engine++)
        for (int bank = 0; bank < 4; bank++)
          for (int tap = 0; tap < 8; tap++) begin
            tap_mem[engine][bank][tap]   = '0;
            tap_known[engine][bank][tap] = 0;
          end
      cal_stage = '0;
      for (int word = 0; word < 128; word++) begin
        cal_mem[word]   = '0;
        cal_known[word] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      if (reports < 4 * MOST_REPORTS)
        $display("ERROR %0.1f ns: %s", $realtime, text);
      reports++;
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus and register side
    // -------------------------------------------------------------------------

    function void add_vector(logic [95:0] raw, bit pilot);
      sent_x.push_back(raw);
      sent_pilot.push_back(pilot);
      sent_time.push_back($realtime);
    endfunction

    function int skip_of(int vec);
      int kind;
      kind = SKIP_NONE;
      for (int index = 0; index < skip_lo.size(); index++)
        if (vec >= skip_lo[index] && vec <= skip_hi[index]) begin
          if (skip_kind[index] == SKIP_IGNORED)
            return SKIP_IGNORED;
          if (kind == SKIP_NONE)
            kind = skip_kind[index];
        end
      return kind;
    endfunction

    function void ignore_range(int lo, int hi);
      skip_lo.push_back(lo);
      skip_hi.push_back(hi);
      skip_kind.push_back(SKIP_IGNORED);
    endfunction

    // Open a region from the oldest vector without an output; close_skip ends it at the last vector sent
    function void open_skip(int kind);
      skip_lo.push_back(oldest_pending());
      skip_hi.push_back(32'h7fff_ffff);
      skip_kind.push_back(kind);
    endfunction

    function void close_skip();
      if (skip_hi.size() > 0 && skip_hi[skip_hi.size() - 1] == 32'h7fff_ffff)
        skip_hi[skip_hi.size() - 1] = sent_x.size() - 1;
    endfunction

    function int oldest_pending();
      int oldest;
      oldest = sent_x.size();
      foreach (worlds[index])
        if (worlds[index].next_vec < oldest)
          oldest = worlds[index].next_vec;
      return oldest;
    endfunction

    function void write_tap(int engine, int bank, int tap, logic [91:0] word);
      tap_mem[engine][bank][tap]   = word;
      tap_known[engine][bank][tap] = 1;
    endfunction

    function bit bank_known(int bank);
      for (int engine = 0; engine < 2; engine++)
        for (int tap = 0; tap < ntaps; tap++)
          if (!tap_known[engine][bank][tap])
            return 0;
      return 1;
    endfunction

    // A low half is staged, and the high half writes both
    function void write_cal(int word, bit high, logic [31:0] value);
      if (high) begin
        cal_mem[word]   = {value, cal_stage};
        cal_known[word] = 1;
      end else begin
        cal_stage = value;
      end
    endfunction

    // A bank swap accepted by the core is taken by the first slot that reads taps after it
    function void bank_swap(int bank, int outputs_allowed);
      if (!bank_known(bank))
        error($sformatf("bench: swap to bank %0d whose taps it did not write", bank));
      swap_bank         = bank;
      swap_outputs_left = outputs_allowed;
      foreach (worlds[index])
        worlds[index].bank_next = bank;
    endfunction

    // A ring write of COEFp lands at a vector boundary between lo and hi (sent indices)
    function void coef_write(int port, logic [31:0] value, int lo, int hi);
      foreach (worlds[index]) begin
        logic [127:0] merged;
        logic [3:0]   mask;
        merged = '0;
        merged[32*port +: 32] = value;
        mask = 4'b0001 << port;
        worlds[index].event_coef.push_back(merged);
        worlds[index].event_mask.push_back(mask);
        worlds[index].event_lo.push_back(lo);
        worlds[index].event_hi.push_back(hi);
        worlds[index].event_processed.push_back(0);
      end
    endfunction

    // The core's state returns to reset: history, fill, coefficients, bank, calibration
    function void core_reset(int first_vec);
      chem_world fresh;
      fresh          = new();
      fresh.next_vec = first_vec;
      fresh.last_vec = first_vec - 1;
      worlds.delete();
      worlds.push_back(fresh);
      cal_enable        = 0;
      cal_step          = STEP_RESET;
      swap_bank         = -1;
      swap_outputs_left = 0;
    endfunction

    // rst_cnv_n stops the ingress link with the core running. Vectors before first_vec reached the core
    // before the stop or were lost, and those from first_vec on come after it.
    function void link_stop(int first_vec);
      link_stop_vec.push_back(first_vec);
    endfunction

    function void set_next_vec(int first_vec);
      foreach (worlds[index])
        worlds[index].next_vec = first_vec;
    endfunction

    // -------------------------------------------------------------------------
    // Model of one vector through the core
    // -------------------------------------------------------------------------

    function logic [1:0] pilot_chip(int index);
      logic [63:0] word;
      word = cal_mem[index / 32];
      return word[2 * (index % 32) +: 2];
    endfunction

    function void apply_event(chem_world world, int vec);
      for (int port = 0; port < 4; port++)
        if (world.event_mask[0][port])
          world.coef[32*port +: 32] = world.event_coef[0][32*port +: 32];
      if (world.event_processed[0])
        world.swap_vec.push_back(vec);
      world.event_coef.pop_front();
      world.event_mask.pop_front();
      world.event_lo.pop_front();
      world.event_hi.pop_front();
      world.event_processed.pop_front();
    endfunction

    function void correlate(chem_world world, logic [95:0] raw, logic [95:0] corrected, bit pilot, int vec);
      longint re;
      longint im;
      logic [1:0] chip;
      logic [127:0] updated;

      if (world.window_state == 1 && !pilot) begin
        world.window_state = 0;
        world.windows_aborted++;
      end else if (world.window_state == 2 && !pilot) begin
        world.window_state = 0;
      end else if (world.window_state == 0 && pilot && !world.prev_pilot && cal_enable) begin
        world.window_state = 1;
        world.chip_index   = 0;
        for (int port = 0; port < 4; port++) begin
          world.raw_re[port] = 0;
          world.raw_im[port] = 0;
          world.cor_re[port] = 0;
          world.cor_im[port] = 0;
        end
      end
      world.prev_pilot = pilot;
      if (world.window_state != 1)
        return;

      // accumulate
      if (!cal_known[world.chip_index / 32])
        error($sformatf("bench: a window uses pilot word %0d, which it did not write", world.chip_index / 32));
      chip = pilot_chip(world.chip_index);
      for (int port = 0; port < 4; port++) begin
        chip_term(sext(raw[24*port+12 +: 12], 12), sext(raw[24*port +: 12], 12), chip, re, im);
        world.raw_re[port] += re;
        world.raw_im[port] += im;
        chip_term(sext(corrected[24*port+12 +: 12], 12), sext(corrected[24*port +: 12], 12), chip, re, im);
        world.cor_re[port] += re;
        world.cor_im[port] += im;
      end
      world.chip_index++;
      if (world.chip_index < WINDOW_LENGTH)
        return;

      // close and update
      for (int port = 0; port < 4; port++)
        if (!cal_known[REF_WORD + port])
          error($sformatf("bench: an update uses reference word %0d, which it did not write", REF_WORD + port));
      world.window_state = 2;
      world.windows_done++;
      for (int port = 0; port < 4; port++)
        world.last_shift[port] = norm_shift(world.raw_re[port], world.raw_im[port]);
      for (int port = 0; port < 4; port++)
        updated[32*port +: 32] = update_coef(world.coef[32*port +: 32], world.raw_re[port], world.raw_im[port],
                                             world.cor_re[port], world.cor_im[port], cal_mem[REF_WORD + port][31:0],
                                             cal_step);
      world.last_update = updated;
      world.close_vec.push_back(vec);
      world.event_coef.push_back(updated);
      world.event_mask.push_back(4'b1111);
      world.event_lo.push_back(-(world.processed + 1));
      world.event_hi.push_back(-(world.processed + CAL_SWAP_VECTORS));
      world.event_processed.push_back(1);
    endfunction

    // Position of a vector against the head event: 0 before it may land, 1 inside its window, 2 past it
    function int event_phase(chem_world world, int vec);
      int position;
      int lo;
      int hi;
      if (world.event_lo.size() == 0)
        return 0;

      // calibration events count processed vectors, ring writes count sent ones (stored negated)
      if (world.event_lo[0] < 0) begin
        position = world.processed;
        lo = -world.event_lo[0];
        hi = -world.event_hi[0];
      end else begin
        position = vec;
        lo = world.event_lo[0];
        hi = world.event_hi[0];
      end
      if (position < lo)
        return 0;
      if (position >= hi)
        return 2;
      return 1;
    endfunction

    // A link stop aborts an open window, and no window opens again before a flag of 0 has been seen
    function void link_stopped(chem_world world);
      if (world.window_state == 1)
        world.windows_aborted++;
      world.window_state = 0;
      world.prev_pilot   = 1;
    endfunction

    function void process(chem_world world, int vec);
      logic [95:0] corrected;
      foreach (link_stop_vec[index])
        if (link_stop_vec[index] > world.last_vec && link_stop_vec[index] <= vec)
          link_stopped(world);
      world.last_vec = vec;
      corrected = correct_vector(world.coef, sent_x[vec]);
      correlate(world, sent_x[vec], corrected, sent_pilot[vec], vec);
      world.hist.push_back(corrected);
      world.hist_id.push_back(vec);
      if (world.hist.size() > HISTORY_DEPTH) begin
        void'(world.hist.pop_front());
        void'(world.hist_id.pop_front());
      end
      if (world.fill < HISTORY_DEPTH)
        world.fill++;
      world.processed++;
      if (skip_of(vec) == SKIP_NONE)
        world.dropping = 0;
    endfunction

    // Every way in which the core can take vector vec, one world each: the events due are applied, and of
    // those that may land now a leading run of any length
    function void process_variants(chem_world world, int vec, ref chem_world variants[$]);
      chem_world base;
      chem_world taken;
      base = world.copy();
      while (event_phase(base, vec) == 2)
        apply_event(base, vec);
      forever begin
        taken = base.copy();
        process(taken, vec);
        variants.push_back(taken);
        if (event_phase(base, vec) != 1)
          break;
        apply_event(base, vec);
        while (event_phase(base, vec) == 2)
          apply_event(base, vec);
      end
    endfunction

    function void expected_pair(chem_world world, output logic [31:0] probe0, output logic [31:0] probe1);
      longint acc_re[2];
      longint acc_im[2];
      longint re;
      longint im;
      logic [91:0] word;
      int delay;
      int probe;

      if (world.bank < 0) begin
        probe0 = '0;
        probe1 = '0;
        return;
      end
      acc_re[0] = 0;
      acc_re[1] = 0;
      acc_im[0] = 0;
      acc_im[1] = 0;
      for (int engine = 0; engine < 2; engine++)
        for (int tap = 0; tap < ntaps; tap++) begin
          word  = tap_mem[engine][world.bank][tap];
          delay = tap_delay(word);
          if (delay < world.fill) begin
            lane_sum(world.hist[world.hist.size() - 1 - delay], word, re, im);
            probe = tap_probe(word);
            acc_re[probe] += re;
            acc_im[probe] += im;
          end
        end
      probe0 = {egress_round(acc_re[0]), egress_round(acc_im[0])};
      probe1 = {egress_round(acc_re[1]), egress_round(acc_im[1])};
    endfunction

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    // Worlds in which this pair is the output of the vector after exactly target skipped ones
    function void extend(chem_world world, logic [31:0] probe0, logic [31:0] probe1, int depth, int target,
                         ref chem_world found[$]);
      chem_world variants[$];
      chem_world dropped;
      chem_world options[$];
      logic [31:0] expect0;
      logic [31:0] expect1;
      int vec;
      int kind;

      while (world.next_vec < sent_x.size() && skip_of(world.next_vec) == SKIP_IGNORED)
        world.next_vec++;
      vec = world.next_vec;
      if (vec >= sent_x.size())
        return;
      foreach (resume_vec[index])
        if (resume_vec[index] == vec)
          world.dropping = 0;

      // the pair belongs to vec
      if (depth == target) begin
        process_variants(world, vec, variants);
        foreach (variants[index]) begin
          options.delete();
          if (variants[index].bank_next < 0 || swap_outputs_left > 0)
            options.push_back(variants[index]);
          if (variants[index].bank_next >= 0) begin
            chem_world swapped;
            swapped           = variants[index].copy();
            swapped.bank      = swapped.bank_next;
            swapped.bank_next = -1;
            swapped.swaps++;
            options.push_back(swapped);
          end
          foreach (options[choice]) begin
            expected_pair(options[choice], expect0, expect1);
            if (expect0 === probe0 && expect1 === probe1) begin
              options[choice].next_vec = vec + 1;
              found.push_back(options[choice]);
            end
          end
        end
        return;
      end

      // or vec never reached the history, or its pair was lost
      kind = skip_of(vec);
      if (kind == SKIP_NONE)
        return;
      dropped          = world.copy();
      dropped.next_vec = vec + 1;
      dropped.drops++;
      dropped.dropping = 1;
      if (dropped.first_drop < 0)
        dropped.first_drop = vec;
      extend(dropped, probe0, probe1, depth + 1, target, found);
      if (kind == SKIP_LOST && !world.dropping) begin
        process_variants(world, vec, variants);
        foreach (variants[index]) begin
          variants[index].next_vec = vec + 1;
          variants[index].lost++;
          extend(variants[index], probe0, probe1, depth + 1, target, found);
        end
      end
    endfunction

    function void output_pair(logic [31:0] probe0, logic [31:0] probe1);
      chem_world found[$];
      chem_world kept[$];
      chem_world world;
      logic [31:0] expect0;
      logic [31:0] expect1;
      bit duplicate;

      if (outputs == 0)
        first_output_time = $realtime;
      last_output_time = $realtime;
      outputs++;

      // after many mismatches the run has failed, so only keep count
      world = worlds[0];
      if (mismatches >= MOST_REPORTS) begin
        if (mismatches == MOST_REPORTS)
          error("outputs no longer checked after this many mismatches");
        mismatches = MOST_REPORTS + 1;
        world.next_vec++;
        return;
      end

      // fast path: one world and nothing undecided
      if (worlds.size() == 1 && world.bank_next < 0 && world.next_vec < sent_x.size()
          && skip_of(world.next_vec) == SKIP_NONE && event_phase(world, world.next_vec) == 0) begin
        process(world, world.next_vec);
        expected_pair(world, expect0, expect1);
        if (expect0 !== probe0 || expect1 !== probe1)
          mismatch(world.next_vec, expect0, expect1, probe0, probe1);
        world.next_vec++;
        return;
      end

      // fewest skipped vectors first
      for (int target = 0; target <= MOST_SKIPS && found.size() == 0; target++)
        foreach (worlds[index])
          extend(worlds[index], probe0, probe1, 0, target, found);
      if (swap_outputs_left > 0)
        swap_outputs_left--;

      // drop duplicates
      foreach (found[index]) begin
        duplicate = 0;
        foreach (kept[other])
          if (!duplicate && found[index].same(kept[other]))
            duplicate = 1;
        if (!duplicate)
          kept.push_back(found[index]);
      end
      if (kept.size() > MOST_WORLDS) begin
        error($sformatf("bench: %0d hypotheses of the core state remain, the outputs cannot tell them apart",
                        kept.size()));
        while (kept.size() > MOST_WORLDS)
          void'(kept.pop_back());
      end
      if (kept.size() > 0) begin
        worlds = kept;
        return;
      end

      // no hypothesis explains the pair: report against the plainest one and go on from it
      world = worlds[0].copy();
      if (world.next_vec >= sent_x.size()) begin
        error($sformatf("output pair %0d (%h %h) with no vector left to explain it", outputs, probe0, probe1));
        return;
      end
      if (event_phase(world, world.next_vec) == 2)
        apply_event(world, world.next_vec);
      if (world.bank_next >= 0 && swap_outputs_left == 0) begin
        world.bank      = world.bank_next;
        world.bank_next = -1;
      end
      process(world, world.next_vec);
      expected_pair(world, expect0, expect1);
      mismatch(world.next_vec, expect0, expect1, probe0, probe1);
      world.next_vec++;
      worlds.delete();
      worlds.push_back(world);
    endfunction

    function void mismatch(int vec, logic [31:0] expect0, logic [31:0] expect1, logic [31:0] probe0,
                           logic [31:0] probe1);
      mismatches++;
      error($sformatf("output of vector %0d (sent at %0.1f ns): expected probe 0 %s probe 1 %s, seen %s %s%s",
                      vec, sent_time[vec], complex16(expect0), complex16(expect1), complex16(probe0),
                      complex16(probe1), worlds.size() > 1 ? $sformatf(" (%0d hypotheses)", worlds.size()) : ""));
    endfunction

    // -------------------------------------------------------------------------
    // End of traffic
    // -------------------------------------------------------------------------

    // Vectors still without an output once the traffic has drained must all be skippable
    function void settle_tail();
      chem_world kept[$];
      foreach (worlds[index]) begin
        chem_world world;
        bit ok;
        world = worlds[index].copy();
        ok = 1;
        while (world.next_vec < sent_x.size() && ok) begin
          if (skip_of(world.next_vec) == SKIP_NONE) begin
            ok = 0;
          end else begin
            world.next_vec++;
            world.drops++;
          end
        end
        if (ok)
          kept.push_back(world);
      end
      if (kept.size() == 0) begin
        error($sformatf("%0d vectors sent but not seen at the output (first: vector %0d, sent at %0.1f ns)",
                        sent_x.size() - worlds[0].next_vec, worlds[0].next_vec, sent_time[worlds[0].next_vec]));
        worlds[0].next_vec = sent_x.size();
        return;
      end
      worlds = kept;
    endfunction

    function bit drained();
      foreach (worlds[index])
        if (worlds[index].next_vec < sent_x.size())
          return 0;
      return 1;
    endfunction

    // Hypotheses must agree once the outputs have spoken
    function chem_world settled();
      return worlds[0];
    endfunction
  endclass

endpackage
