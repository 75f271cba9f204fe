`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 12;
  parameter int MIN_COMPARED = 128;     // bits that must match after the chain has filled

  // PINS
  logic              scan_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional clocks are held low so that the clock muxes pass scan_clk alone,
  // and both reset pins are released: in test mode they bypass the synchronizers.
  pluvialis_rts dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .phy_clk    (1'b0),
    .phy_rst_n  (1'b1),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  // Each chain gets its own pseudo-random stream, so a chain that comes out at
  // another chain's pin is told apart from one that is merely broken.
  int cycles = 4096;
  real half_period_ns = 5.0;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // MATCHING
  // Finds the lag at which the output repeats a stream, inverted or not. The
  // lag is the chain length, since a bit is sampled before the edge that
  // would shift the same cycle's input.
  function automatic int find_lag(int chain, int source, output bit inverted);
    for (int lag = 0; lag + MIN_COMPARED <= cycles; lag++) begin
      bit matched;
      matched = 1'b1;
      if ($isunknown(observed[chain][lag])) begin
        continue;
      end
      inverted = observed[chain][lag] ^ pattern[source][0];
      for (int t = lag; t < cycles; t++) begin
        if ($isunknown(observed[chain][t]) || (observed[chain][t] ^ inverted) != pattern[source][t - lag]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return lag;
      end
    end
    return -1;
  endfunction

  // SHIFT
  initial begin
    int failures;
    failures = 0;
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        state = next_state(state);
        pattern[chain][t] = state[0];
      end
    end

    #(4 * half_period_ns);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      #(half_period_ns / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
      end
      #(half_period_ns / 2);
      scan_clk = 1'b1;
      #(half_period_ns);
      scan_clk = 1'b0;
    end

    // VERDICT PER CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int lag;
      lag = find_lag(chain, chain, inverted);
      if (lag > 0) begin
        $display("SCAN chain %0d length %0d inverted %0d", chain, lag, inverted);
        continue;
      end
      failures++;
      if (lag == 0) begin
        $display("SCAN chain %0d BROKEN: scan_out[%0d] follows scan_in[%0d] with no flop between", chain, chain, chain);
        continue;
      end
      for (int other = 0; other < CHAINS; other++) begin
        if (other != chain) begin
          lag = find_lag(chain, other, inverted);
          if (lag >= 0) begin
            $display("SCAN chain %0d MISORDERED: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d cycles",
                     chain, chain, other, lag);
            break;
          end
        end
      end
      if (lag < 0) begin
        int unknown;
        unknown = 0;
        for (int t = cycles - MIN_COMPARED; t < cycles; t++) begin
          unknown += $isunknown(observed[chain][t]);
        end
        $display("SCAN chain %0d BROKEN: no shifted pattern at scan_out[%0d], %0d of the last %0d bits unknown",
                 chain, chain, unknown, MIN_COMPARED);
      end
    end

    if (failures != 0) begin
      $error("SCAN %0d of %0d chains failed", failures, CHAINS);
    end
    $display("SCAN DONE chains %0d cycles %0d", CHAINS, cycles);
    $finish;
  end

endmodule
