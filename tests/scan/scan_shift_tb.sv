// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, lengths and inversions, written by the trace
  `include "chains.svh"

  function automatic int longest_chain();
    int longest = 1;
    for (int c = 0; c < CHAINS; c++) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PATTERN = LONGEST + 64;
  localparam int SHIFTS = PATTERN + LONGEST + 64;
  localparam int LAGS = SHIFTS - PATTERN + 1;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  bit                pattern [CHAINS][PATTERN];
  bit                stream [CHAINS][SHIFTS];

  scan_dut dut (
    .shift_clk (shift_clk),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift at 100 MHz
  always #5 shift_clk = ~shift_clk;

  // Build one pattern a chain
  // A lone one, a lone zero and two toggle runs come first, then bits from a
  // xorshift generator seeded by the chain number, so that no two chains
  // carry the same stream.
  task automatic build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      bit [31:0] state;
      state = 32'h9e37_79b9 * (c + 1);
      for (int k = 0; k < PATTERN; k++) begin
        if (k < 16) begin
          pattern[c][k] = (k == c % 16);
        end else if (k < 32) begin
          pattern[c][k] = (k != 16 + c % 16);
        end else if (k < 48) begin
          pattern[c][k] = k[0];
        end else if (k < 64) begin
          pattern[c][k] = k[1];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[c][k] = state[0];
        end
      end
    end
  endtask

  // Count mismatches of a chain's stream against its pattern at one lag
  function automatic int mismatches(int c, int lag, bit invert, int limit);
    int count = 0;
    for (int k = 0; k < PATTERN && count < limit; k++) begin
      if (stream[c][k + lag - 1] != (pattern[c][k] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  int failed = 0;

  initial begin
    $display("SCAN %0d chains, longest %0d flops, %0d-bit patterns, %0d shifts", CHAINS, LONGEST, PATTERN, SHIFTS);
    build_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end

    // Shift every chain, recording scan_out before each new bit
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        stream[c][t] = scan_out[c];
        scan_in[c] = t + 1 < PATTERN ? pattern[c][t + 1] : 1'b0;
      end
      if (t % 1000 == 999) begin
        $display("SCAN %0d shifts", t + 1);
      end
    end

    // Find the lag at which each chain returns its pattern, and compare it
    // with the traced length and inversion
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      bit found_invert;
      found = 0;
      found_invert = 1'b0;
      for (int lag = 1; lag <= LAGS && found == 0; lag++) begin
        for (int invert = 0; invert < 2 && found == 0; invert++) begin
          if (mismatches(c, lag, invert[0], 1) == 0) begin
            found = lag;
            found_invert = invert[0];
          end
        end
      end
      if (found == CHAIN_LENGTH[c] && found_invert == CHAIN_INVERTS[c]) begin
        $display("SCAN chain %0d: %0d flops, %0s, pattern returned intact", c, found, found_invert ? "inverted" : "true");
      end else begin
        failed++;
        $display("SCAN chain %0d: traced %0d flops %0s, %0d of %0d bits differ there; simulation %0s",
                 c, CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverted" : "true",
                 mismatches(c, CHAIN_LENGTH[c], CHAIN_INVERTS[c], PATTERN), PATTERN,
                 found == 0 ? "matches at no length" :
                 $sformatf("matches at %0d flops %0s", found, found_invert ? "inverted" : "true"));
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
