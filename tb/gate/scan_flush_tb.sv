// Scan shift flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam real RING_OFFSET = 2.5;
  localparam int  GAP = 8;
  localparam int  BURST_BITS = 64;
  localparam int  PATTERN = 3 * GAP + 1 + BURST_BITS;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic history [CHAINS][$];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   measured [CHAINS];
  int   shifts;

  scan_flush_dut u_dut (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run both shift clocks, the ring clock a quarter period later
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Return bit t of a chain's input stream
  function automatic logic pattern_bit(int chain, int t);
    if (t == GAP) begin
      return 1'b1;
    end
    if (t >= 2 * GAP + 1 && t < 2 * GAP + 1 + BURST_BITS) begin
      return BURST[chain][t - 2 * GAP - 1];
    end
    return 1'b0;
  endfunction

  // Find where the pattern first comes out whole, which gives the length that the simulation sees
  function automatic int find_pattern(int chain);
    for (int start = 0; start + PATTERN <= history[chain].size(); start++) begin
      bit found;
      found = 1'b1;
      for (int t = 0; t < PATTERN && found; t++) begin
        found = (history[chain][start + t] ^ INVERTED[chain]) === pattern_bit(chain, t);
      end
      if (found) begin
        return start;
      end
    end
    return -1;
  endfunction

  // Count the outputs that differ from the stream expected after LENGTH shifts
  function automatic void compare(int chain);
    mismatches[chain] = 0;
    first_mismatch[chain] = -1;
    if (LENGTH[chain] < 0) begin
      return;
    end
    for (int k = LENGTH[chain]; k < history[chain].size(); k++) begin
      if (history[chain][k] !== (pattern_bit(chain, k - LENGTH[chain]) ^ INVERTED[chain])) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = k;
        end
        mismatches[chain]++;
      end
    end
  endfunction

  // Shift every chain of one clock, driving and sampling on the falling edge
  task automatic shift_domain(bit ring);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING[chain] == ring) begin
        history[chain].push_back(1'bx);
        scan_in[chain] = pattern_bit(chain, 0);
      end
    end
    for (int k = 1; k < shifts; k++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (RING[chain] == ring) begin
          history[chain].push_back(scan_out[chain]);
          scan_in[chain] = pattern_bit(chain, k);
        end
      end
    end
  endtask

  initial begin
    int longest;
    bit failed;

    // Size the run by the longest chain
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    shifts = longest + PATTERN;
    $display("flushing %0d chains, %0d shifts", CHAINS, shifts);

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Report every chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      compare(chain);
      measured[chain] = find_pattern(chain);
      chain_failed = LENGTH[chain] < 0 || mismatches[chain] != 0 || measured[chain] != LENGTH[chain];
      failed |= chain_failed;
      $display("chain %0d %s expected %0d measured %0d inverted %0d mismatches %0d first %0d %s",
               chain, RING[chain] ? "ring_clk" : "core_clk", LENGTH[chain], measured[chain],
               INVERTED[chain], mismatches[chain], first_mismatch[chain], chain_failed ? "FAIL" : "PASS");
    end
    if (failed) begin
      $error("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

endmodule
