`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real SCAN_PERIOD = 5.0;        // 200 MHz shift
  localparam int  MISMATCHES_SHOWN = 8;     // per chain
  localparam int  LENGTH_MAX  = 100000;
  localparam int  HISTORY     = 2 * LENGTH_MAX + 64;

  logic              scan_clock = 1'b0;
  logic [CHAINS-1:0] scan_in_bits = '0;
  wire  [CHAINS-1:0] scan_out_bits;

  // DESIGN UNDER TEST
  // Every clock port takes the scan clock, the resets stay released and
  // test_mode bypasses the reset synchronizers.
  kcal dut (
    .core_clk      (scan_clock),
    .core_rst_n    (1'b1),
    .n_frame       (),
    .n_valid       (),
    .s_lane0_clk   (scan_clock),
    .s_lane0_frame (1'b0),
    .s_lane0_rst_n (1'b1),
    .s_lane1_clk   (scan_clock),
    .s_lane1_frame (1'b0),
    .s_lane1_rst_n (1'b1),
    .s_lane2_clk   (scan_clock),
    .s_lane2_frame (1'b0),
    .s_lane2_rst_n (1'b1),
    .s_lane3_clk   (scan_clock),
    .s_lane3_frame (1'b0),
    .s_lane3_rst_n (1'b1),
    .s_tone_en     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .w_ack         (),
    .w_clk         (scan_clock),
    .w_err         (),
    .w_req         (1'b0),
    .w_rst_n       (1'b1),
    .w_write       (1'b0),
    .n_data        (),
    .s_lane0_data  (48'd0),
    .s_lane0_trim  (),
    .s_lane1_data  (48'd0),
    .s_lane1_trim  (),
    .s_lane2_data  (48'd0),
    .s_lane2_trim  (),
    .s_lane3_data  (48'd0),
    .s_lane3_trim  (),
    .scan_in       (scan_in_bits),
    .scan_out      (scan_out_bits),
    .w_addr        (16'd0),
    .w_rdata       (),
    .w_wdata       (32'd0)
  );

  // CHAIN TABLE
  // One line per chain: length, then inversion count, in hex.
  logic [31:0] chain_table [2*CHAINS];
  int          lengths     [CHAINS];
  bit          inverted    [CHAINS];
  int          longest;

  // PATTERN
  // Each chain first gets 0011 repeated over the longest chain, then a
  // maximal-length 31-bit LFSR sequence with its own seed, for the longest
  // chain plus 64 cycles. scan_out must repeat the stream, delayed by the
  // chain length and inverted for an odd number of inversions.
  bit          history     [CHAINS][HISTORY];
  logic [30:0] lfsr        [CHAINS];
  int          compared    [CHAINS];
  int          mismatches  [CHAINS];

  function automatic bit stream_bit(int chain, int cycle);
    logic [30:0] state;
    if (cycle < longest) begin
      return 1'((cycle + chain) >> 1);
    end
    state = lfsr[chain];
    lfsr[chain] = {state[29:0], state[30] ^ state[27]};
    return state[30];
  endfunction

  initial begin
    string table_file;
    int    stream_length;
    int    total;
    int    failed_chains;
    bit    expected;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN FAIL: no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = int'(chain_table[2*chain]);
      inverted[chain] = chain_table[2*chain+1][0];
      if (lengths[chain] <= 0 || lengths[chain] > LENGTH_MAX) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d in %s", chain, lengths[chain], table_file);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      lfsr[chain] = 31'h2545_f491 ^ (31'(chain + 1) * 31'h0001_9e37);
    end
    stream_length = 2 * longest + 64;
    total = stream_length + longest;

    // SHIFT
    // scan_out is sampled and scan_in driven with the clock low, so after
    // cycle edges the output of a chain of length L shows stream bit cycle - L.
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - lengths[chain];
        if (index >= 0 && index < stream_length) begin
          expected = history[chain][index] ^ inverted[chain];
          compared[chain]++;
          if (scan_out_bits[chain] !== expected) begin
            if (mismatches[chain] < MISMATCHES_SHOWN) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: expected %b, scan_out %b", chain, cycle, expected,
                scan_out_bits[chain]);
            end
            mismatches[chain]++;
          end
        end
        if (cycle < stream_length) begin
          history[chain][cycle] = stream_bit(chain, cycle);
          scan_in_bits[chain] = history[chain][cycle];
        end else begin
          scan_in_bits[chain] = 1'b0;
        end
      end
      #(SCAN_PERIOD / 2) scan_clock = 1'b1;
      #(SCAN_PERIOD / 2) scan_clock = 1'b0;
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d length %5d inversions %s compared %5d mismatches %0d", chain, lengths[chain],
        inverted[chain] ? "odd " : "even", compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] != stream_length) failed_chains++;
    end
    $display("FIGURE scan_cycles %0d", total);
    if (failed_chains > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
