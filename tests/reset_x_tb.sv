// Four-state reset of a gate-level mcr: every control output known after both resets, with all inputs idle
`timescale 1ns / 1ps

module tb;

  `include "mcr_ports.svh"

  mcr dut (.*);

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 100;

  wire [7:0] eg_valid = {eg7_valid, eg6_valid, eg5_valid, eg4_valid, eg3_valid, eg2_valid, eg1_valid, eg0_valid};
  wire [7:0] eg_head = {eg7_head, eg6_head, eg5_head, eg4_head, eg3_head, eg2_head, eg1_head, eg0_head};
  wire [7:0] eg_tail = {eg7_tail, eg6_tail, eg5_tail, eg4_tail, eg3_tail, eg2_tail, eg1_tail, eg0_tail};
  wire [15:0] eg_vc = {eg7_vc, eg6_vc, eg5_vc, eg4_vc, eg3_vc, eg2_vc, eg1_vc, eg0_vc};
  wire [45:0] control = {in_credit, eg_valid, eg_head, eg_tail, eg_vc, ahb_hreadyout, ahb_hresp};
  wire [1023:0] eg_data = {eg7_data, eg6_data, eg5_data, eg4_data, eg3_data, eg2_data, eg1_data, eg0_data};
  wire [23:0] eg_len = {eg7_len, eg6_len, eg5_len, eg4_len, eg3_len, eg2_len, eg1_len, eg0_len};
  wire [63:0] eg_mask = {eg7_mask, eg6_mask, eg5_mask, eg4_mask, eg3_mask, eg2_mask, eg1_mask, eg0_mask};

  function automatic int unknown_bits(logic [1023:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) count++;
    return count;
  endfunction

  // Core clock at 941 ps, fabric clock at 2.5 ns with its own phase
  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  bit leave_x;
  int start_unknown;
  int failures;
  int credit_pulses;
  int valid_seen;
  int data_unknown;
  int ahb_unknown;
  int known_from = -1;
  int core_edges;

  always @(posedge clk) core_edges++;

  initial begin
    leave_x = $test$plusargs("x_in_valid");
    drive_idle();
    if (leave_x) in_valid = 1'bx;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;

    #0.1 start_unknown = unknown_bits(control, 46);
  end

  // Each reset held for exactly its minimum length
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  end

  // The first mid-cycle sample from which the control outputs stay known
  always @(negedge clk)
    if ($isunknown(control)) known_from = -1;
    else if (known_from < 0) known_from = core_edges;

  // Inside the core reset, from its eighth edge, the block must drive its links idle
  initial begin
    repeat (8) @(posedge clk);
    while (rst_n !== 1'b1) begin
      @(negedge clk);
      if (rst_n !== 1'b1 && ({in_credit, eg_valid, eg_head, eg_tail, eg_vc} !== '0)) begin
        failures++;
        if (failures <= 10)
          $error("clk edge %0d in reset: in_credit %b valid %b head %b tail %b vc %b",
                 core_edges, in_credit, eg_valid, eg_head, eg_tail, eg_vc);
      end
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({in_credit, eg_valid, eg_head, eg_tail, eg_vc})) begin
        failures++;
        if (failures <= 10)
          $error("cycle %0d after reset: in_credit %b valid %b head %b tail %b vc %b",
                 cycle, in_credit, eg_valid, eg_head, eg_tail, eg_vc);
      end
      if (eg_valid !== 8'h00) valid_seen++;
      if (in_credit !== 4'h0) credit_pulses += $countones(in_credit);
      data_unknown += unknown_bits(eg_data, 1024) + unknown_bits(eg_len, 24) + unknown_bits(eg_mask, 64);
    end
  end

  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    repeat (CHECK_CYCLES * 941 / 2500) begin
      @(negedge hclk);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        failures++;
        if (failures <= 10) $error("AHB-Lite after reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp);
      end
      ahb_unknown += unknown_bits(ahb_hrdata, 32);
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (CHECK_CYCLES + 2) @(posedge clk);
    if (valid_seen > 0) begin
      failures++;
      $error("eg<b>_valid not low in %0d cycles with no traffic", valid_seen);
    end
    if (start_unknown == 0) begin
      failures++;
      $error("no control output was unknown at the start, so the run did not begin from X");
    end
    $display("FIGURE unknown_control_bits_at_start %0d of 46", start_unknown);
    $display("FIGURE control_known_from_clk_edge %0d", known_from);
    $display("FIGURE in_credit_pulses %0d", credit_pulses);
    $display("FIGURE hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp);
    $display("FIGURE unknown_data_bit_samples eg %0d ahb_hrdata %0d", data_unknown, ahb_unknown);
    if (failures == 0)
      $display("RESET X PASS: links idle from edge 8 of the reset, 46 control bits known over %0d clk cycles after it, valid low, %0d of 46 unknown at start%s",
               CHECK_CYCLES, start_unknown, leave_x ? ", in_valid left X" : "");
    else
      $error("RESET X FAIL: %0d unknown or wrong samples%s", failures, leave_x ? ", in_valid left X" : "");
    $finish;
  end

endmodule
