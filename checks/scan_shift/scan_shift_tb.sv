// ============================================================================
// scan_shift_tb.sv : shifts a known stream through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS       = 10.0;
  localparam int  MARKER_BITS     = 8;
  localparam int  REPORTED_ERRORS = 4;

  // ==========================================================================
  // Stimulus stream
  // ==========================================================================
  // Every chain first takes zeros until all chains hold them, then a marker of
  // ones, a pseudo-random sequence of its own longer than the longest chain,
  // and zeros again until the last bit has left.

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int LONGEST      = longest_chain();
  localparam int FLUSH_BITS   = LONGEST + 16;
  localparam int PATTERN_BITS = MARKER_BITS + LONGEST + 64;
  localparam int TOTAL_CYCLES = FLUSH_BITS + PATTERN_BITS + LONGEST + 16;

  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int position = 0; position < PATTERN_BITS; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position] = position < MARKER_BITS ? 1'b1 : state[31];
      end
    end
  end

  function automatic bit stream_bit(int chain, int cycle);
    int position = cycle - FLUSH_BITS;
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[chain][position];
  endfunction

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic           clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic [23:0]    scan_in = '0;
  logic [23:0]    scan_out;
  logic           ray_ready;
  logic           req_valid;
  logic [23:0]    req_addr;
  logic           line_credit;
  logic           pair_valid;
  logic [1087:0]  pair_data;
  logic           ring_out_valid;
  logic [7:0]     ring_out_data;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  node_fetcher dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ray_valid      (1'b0),
    .ray_data       ('0),
    .ray_ready      (ray_ready),
    .req_valid      (req_valid),
    .req_addr       (req_addr),
    .req_ready      (1'b0),
    .line_valid     (1'b0),
    .line_data      ('0),
    .line_credit    (line_credit),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_ready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Inputs change and outputs are sampled on the falling edge. The bit driven
  // at falling edge n is due at scan_out on falling edge n + length.

  int mismatches   [CHAINS];
  int unknowns     [CHAINS];
  int marker_cycle [CHAINS];

  initial begin
    automatic int failed_chains = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]   = 0;
      unknowns[chain]     = 0;
      marker_cycle[chain] = -1;
    end

    for (int cycle = 0; cycle < TOTAL_CYCLES; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic observed = scan_out[chain];
        automatic logic expected;

        if (cycle < CHAIN_LENGTH[chain]) begin
          continue;
        end
        expected = stream_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];

        if (cycle >= FLUSH_BITS && marker_cycle[chain] < 0 && observed === ~CHAIN_INVERTS[chain]) begin
          marker_cycle[chain] = cycle;
        end

        if ($isunknown(observed)) begin
          unknowns[chain]++;
        end else if (observed !== expected) begin
          mismatches[chain]++;
        end
        if ((observed !== expected) && mismatches[chain] + unknowns[chain] <= REPORTED_ERRORS) begin
          $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int arrival = marker_cycle[chain] < 0 ? -1 : marker_cycle[chain] - FLUSH_BITS;
      automatic bit passed  = mismatches[chain] == 0 && unknowns[chain] == 0 && arrival == CHAIN_LENGTH[chain];
      $display("chain %2d  length %4d  %s  marker after %4d  mismatches %4d  unknown %4d  %s",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true    ",
               arrival, mismatches[chain], unknowns[chain], passed ? "pass" : "FAIL");
      if (!passed) begin
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, TOTAL_CYCLES);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (TOTAL_CYCLES + 100));
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
