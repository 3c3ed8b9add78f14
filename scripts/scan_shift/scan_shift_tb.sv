// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Include the chain lengths, written for each netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 16;
  localparam int REPORT_EVERY = 500;
  localparam int WINDOW_LIMIT = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  // Both resets stay inactive for the whole shift, as the shift constraints assume
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Include the block, every other input tied low
  `include "scan_dut.svh"

  int longest;
  int window;
  int shifts;
  bit pattern [CHAINS][WINDOW_LIMIT];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int one_seen_at [CHAINS];
  int failed;

  // Shift a walking one, then alternating bits, then a pseudo-random sequence of the chain's own
  function automatic bit input_bit(int chain, int shift);
    int phase;
    int step;
    phase = shift / window;
    step = shift % window;
    if (shift >= 3 * window)
      return 1'b0;
    if (phase == 0)
      return step == walking_position(chain);
    if (phase == 1)
      return step[0];
    return pattern[chain][step];
  endfunction

  // Give each chain its own walking-one position, so that a chain swap shows
  function automatic int walking_position(int chain);
    return 4 + 3 * chain;
  endfunction

  // Fill the pseudo-random part from an LFSR seeded by the chain number
  task automatic fill_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int step = 0; step < window; step++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][step] = lfsr[0];
      end
    end
  endtask

  // Toggle both clocks on one tester edge, 20 ns into each cycle
  always begin
    #(PERIOD_NS / 2);
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
    window = longest + MARGIN;
    if (window > WINDOW_LIMIT)
      $fatal(1, "scan: chains of %0d flip-flops exceed the pattern table", longest);
    shifts = 3 * window + longest;
    fill_patterns();
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      one_seen_at[chain] = -1;
    end
    $display("scan: %0d chains, longest %0d, %0d shifts of %0.0f ns in shift mode",
             CHAINS, longest, shifts, PERIOD_NS);

    for (int shift = 0; shift < shifts; shift++) begin
      // Apply the next bit while the clocks are low
      #5;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = input_bit(chain, shift);

      // Strobe the outputs 5 ns before the rising edge
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        check_output(chain, shift);

      #25;
      if (shift > 0 && shift % REPORT_EVERY == 0)
        $display("scan: shift %0d of %0d", shift, shifts);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan: chain %0d PASS length %0d", chain, chain_length(chain));
      end else begin
        failed++;
        $display("scan: chain %0d FAIL length %0d: %0d mismatches from shift %0d, first one out at shift %0d (expected %0d, -1 for none)",
                 chain, chain_length(chain), mismatches[chain], first_mismatch[chain],
                 one_seen_at[chain], chain_length(chain) + walking_position(chain));
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  // Compare one output with the bit shifted in a chain's length earlier
  task automatic check_output(int chain, int shift);
    logic observed;
    logic expected;
    observed = scan_out[chain];
    if (observed === 1'b1 && one_seen_at[chain] < 0 && shift < window + chain_length(chain))
      one_seen_at[chain] = shift;
    if (shift < chain_length(chain))
      return;
    expected = input_bit(chain, shift - chain_length(chain));
    if (observed !== expected) begin
      if (mismatches[chain] == 0) begin
        first_mismatch[chain] = shift;
        $display("scan: chain %0d first mismatch at shift %0d: expected %b, got %b",
                 chain, shift, expected, observed);
      end
      mismatches[chain]++;
    end
  endtask

endmodule
