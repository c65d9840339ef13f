// =============================================================================
// scan_flush_tb.sv
// Scan flush through every chain of the chem netlist
// =============================================================================

module scan_flush_tb;

  localparam int      CHAINS    = 16;
  localparam realtime TEST_HALF = 5000.0;
  localparam realtime CORE_HALF = 500.0;
  localparam realtime CNV_HALF  = 1017.25;
  localparam realtime RING_HALF = 5000.0;

  logic        clk_core          = 1'b0;
  logic        clk_cnv           = 1'b0;
  logic        clk_ring          = 1'b0;
  logic        clk_test          = 1'b0;
  logic        rst_core_n        = 1'b1;
  logic        rst_cnv_n         = 1'b1;
  logic        rst_ring_n        = 1'b1;
  logic        test_mode         = 1'b1;
  logic        scan_en           = 1'b1;
  logic        test_double_pulse = 1'b0;
  logic [15:0] scan_in           = '0;
  logic [15:0] scan_out;
  logic [31:0] cnv_tx_iq;
  logic        cnv_tx_probe;
  logic        cnv_tx_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  chem u_chem (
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
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cnv_rx_iq         (24'd0),
    .cnv_rx_port       (2'd0),
    .cnv_rx_valid      (1'b0),
    .cnv_rx_pilot      (1'b0),
    .cnv_tx_iq         (cnv_tx_iq),
    .cnv_tx_probe      (cnv_tx_probe),
    .cnv_tx_valid      (cnv_tx_valid),
    .ring_in_data      (8'd0),
    .ring_in_frame     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame)
  );

  // ---------------------------------------------------------------------------
  // Clocks: the PLLs keep running through shift
  // ---------------------------------------------------------------------------

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CNV_HALF)  clk_cnv  = ~clk_cnv;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // ---------------------------------------------------------------------------
  // Chains as traced from the netlist: {inverted, length[15:0]}
  // ---------------------------------------------------------------------------

  logic [16:0] chain_table [CHAINS];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  int          longest;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Bits driven into each chain, by cycle
  bit   driven   [CHAINS][$];
  int   errors = 0;
  int   checked [CHAINS];
  int   wrong   [CHAINS];
  int   segment;
  int   cycles;
  logic [15:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain, int cycle);
    case (segment)
      0: return (cycle % 4) >= 2;
      1: return (cycle % 4) < 2;
      default: begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        return lfsr[chain][0];
      end
    endcase
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FLUSH FAIL no +chains=FILE");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(path, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $display("SCAN FLUSH FAIL no length for chain %0d in %s", chain, path);
        $finish;
      end
      length[chain]   = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      lfsr[chain]     = 16'hACE1 ^ 16'(chain * 16'h1357);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Three segments: 0011 repeated, its inverse, then a sequence that pins
    // the exact length and inversion of every chain
    cycles = longest + 16;
    #(TEST_HALF);
    for (segment = 0; segment < 3; segment++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          driven[chain].push_back(next_bit(chain, cycle));
          scan_in[chain] = driven[chain][$];
        end
        #(TEST_HALF);
        clk_test = 1'b1;
        #(TEST_HALF);
        clk_test = 1'b0;

        // After edge k the last flop holds the bit driven before edge k - length + 1
        for (int chain = 0; chain < CHAINS; chain++) begin
          int edges;
          edges = driven[chain].size();
          if (edges >= length[chain]) begin
            logic expected;
            expected = driven[chain][edges - length[chain]] ^ inverted[chain];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              errors++;
              wrong[chain]++;
              if (errors <= 20) begin
                $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], edges, expected);
              end
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted", checked[chain], wrong[chain]);
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS %0d chains, %0d shifts", CHAINS, 3 * cycles);
    end else begin
      $display("SCAN FLUSH FAIL %0d wrong bits", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100.0 * 1000.0 * 1000.0);
    $display("SCAN FLUSH FAIL watchdog");
    $finish;
  end

endmodule
