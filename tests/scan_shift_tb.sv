// Scan shift through every chain of a gate-level mcr
`timescale 1ns / 1ps

module tb;

  `include "mcr_ports.svh"
  `include "chains.svh"

  mcr dut (.*);

  localparam real PERIOD_NS = 10.0;
  localparam int ALTERNATING = 64;
  localparam int WALKING = 16;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int PATTERN_BITS = (LONGEST + 64 > 640) ? LONGEST + 64 : 640;
  localparam int SEARCH = 2 * LONGEST + 64;
  localparam int CYCLES = PATTERN_BITS + SEARCH;

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  // Alternating bits, a one walking through zeros, a zero through ones, then a sequence of the chain's own.
  // Alternating bits alone would also fit a chain one flop longer and inverted, so the rest fixes the alignment.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ (16'h0101 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        int walk = bit_index - ALTERNATING;
        if (bit_index < ALTERNATING)
          pattern[chain][bit_index] = bit_index[0];
        else if (walk < WALKING * WALKING)
          pattern[chain][bit_index] = (walk % WALKING) == (walk / WALKING);
        else if (walk < 2 * WALKING * WALKING)
          pattern[chain][bit_index] = (walk % WALKING) != ((walk / WALKING) - WALKING);
        else begin
          pattern[chain][bit_index] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endtask

  function automatic bit aligned(int chain, int offset, bit inverted);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
      if (seen[chain][offset + bit_index] !== (pattern[chain][bit_index] ^ inverted)) return 0;
    return 1;
  endfunction

  initial begin
    automatic int failed = 0;
    automatic int flops = 0;

    drive_idle();
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    make_patterns();

    // Both resets in shift mode, then a few idle cycles
    repeat (4) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    repeat (12) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int found = 0;
      automatic int length = -1;
      automatic int inverts = -1;
      for (int offset = 0; offset + PATTERN_BITS <= CYCLES; offset++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (aligned(chain, offset, inverted)) begin
            found++;
            length = offset;
            inverts = inverted;
          end
      flops += length > 0 ? length : 0;
      if (found == 1 && length == CHAIN_LENGTH[chain] && inverts == CHAIN_INVERTS[chain])
        $display("CHAIN %0d clock %s traced %0d measured %0d inverts %0d PASS",
                 chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], length, inverts);
      else begin
        failed++;
        $error("CHAIN %0d clock %s traced %0d inverts %0d, measured %0d inverts %0d (%0d alignments) FAIL",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], length, inverts, found);
      end
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, longest %0d, %0d-bit pattern, %0d shift cycles",
               CHAINS, flops, LONGEST, PATTERN_BITS, CYCLES);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
